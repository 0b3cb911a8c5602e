// Best-four merge
module best_merge #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // end of the search
  input  logic                 start,
  input  logic                 text,

  // lane heads
  input  logic [LANES-1:0]     head_valid,
  input  logic [LANES*12-1:0]  head_score,
  input  logic [LANES-1:0]     head_pass,
  input  logic [LANES*6-1:0]   head_dx,
  output logic [LANES-1:0]     pop,

  // survivors
  output logic                 survivor_valid,
  input  logic                 survivor_ready,
  output logic [3:0]           survivor_found,
  output logic [31:0]          survivor_dy,
  output logic [31:0]          survivor_dx
);

  // Heads are compared in groups of three, then the group winners among
  // themselves, to keep one round within a cycle.
  localparam int GROUP = 3;
  localparam int GROUPS = (LANES + GROUP - 1) / GROUP;
  localparam int SLOTS = GROUPS * GROUP;
  localparam int KEY = 14;

  logic             pending;
  logic             merging;
  logic [1:0]       round;
  logic             text_q;
  logic [KEY-1:0]   keys [SLOTS];
  logic [SLOTS-1:0] local_win;
  logic [KEY-1:0]   group_keys [GROUPS];
  logic [GROUPS-1:0] group_win;
  logic [LANES-1:0] win;
  logic             winner_valid;
  logic [3:0]       winner_lane;
  logic             winner_pass;
  logic [5:0]       winner_dx;
  logic             found [4];
  logic [7:0]       dy_q [4];
  logic [5:0]       dx_q [4];

  // Order heads by score, then pass, then lane, and put empty heads last.
  // Pass 0 rows lie above pass 1 rows and the lanes go down the rows, so
  // this is the scan order.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      keys[k] = '1;
      if (k < LANES) begin
        keys[k] = {!head_valid[k], head_score[12 * k +: 12], head_pass[k]};
      end
    end
  end

  // Pick the lowest key of each group, ties to the lower lane
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int a = 0; a < GROUP; a++) begin
        local_win[GROUP * g + a] = 1'b1;
        for (int b = 0; b < GROUP; b++) begin
          if (b < a) begin
            local_win[GROUP * g + a] &= keys[GROUP * g + a] < keys[GROUP * g + b];
          end
          if (b > a) begin
            local_win[GROUP * g + a] &= keys[GROUP * g + a] <= keys[GROUP * g + b];
          end
        end
      end
      group_keys[g] = '0;
      for (int a = 0; a < GROUP; a++) begin
        group_keys[g] |= local_win[GROUP * g + a] ? keys[GROUP * g + a] : '0;
      end
    end
  end

  // Pick the lowest group, ties to the lower group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_win[g] = 1'b1;
      for (int h = 0; h < GROUPS; h++) begin
        if (h < g) begin
          group_win[g] &= group_keys[g] < group_keys[h];
        end
        if (h > g) begin
          group_win[g] &= group_keys[g] <= group_keys[h];
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      win[k] = group_win[k / GROUP] && local_win[k];
    end
  end

  // Select the winning head
  always_comb begin
    winner_valid = 1'b0;
    winner_lane = '0;
    winner_pass = 1'b0;
    winner_dx = '0;
    for (int k = 0; k < LANES; k++) begin
      winner_valid |= win[k] && head_valid[k];
      winner_lane |= win[k] ? 4'(k) : 4'd0;
      winner_pass |= win[k] && head_pass[k];
      winner_dx |= win[k] ? head_dx[6 * k +: 6] : 6'd0;
    end
  end

  // Run four rounds once the survivor register is free
  assign merging = pending && !survivor_valid;
  assign pop = merging ? win & head_valid : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      round <= '0;
      survivor_valid <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end
      if (merging) begin
        round <= round + 2'd1;
        if (round == 2'd3) begin
          pending <= 1'b0;
          survivor_valid <= 1'b1;
        end
      end
      if (survivor_valid && survivor_ready) begin
        survivor_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      text_q <= text;
    end
    if (merging) begin
      found[round] <= winner_valid;
      dy_q[round] <= 8'(winner_lane) + row_offset(text_q, winner_pass);
      dx_q[round] <= winner_dx;
    end
  end

  // Turn the column into an offset
  // The row offset is fixed while merging, because the next search can end,
  // and set text_q, while these survivors still wait for sad_check.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      survivor_found[r] = found[r];
      survivor_dy[8 * r +: 8] = dy_q[r];
      survivor_dx[8 * r +: 8] = 8'(dx_q[r]) - 8'd48;
    end
  end

  function automatic logic [7:0] row_offset(logic text_block, logic pass);
    if (!text_block) begin
      return -8'sd4;
    end
    if (pass) begin
      return 8'(8 - LANES);
    end
    return 8'(8 - 2 * LANES);
  endfunction

  // A search ends only after the previous merge has begun
  assert property (@(posedge clk) disable iff (rst) !start || !pending);

endmodule
