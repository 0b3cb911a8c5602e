// Power-virus activity probe
module activity_probe #(
  parameter int LANES = 8,
  parameter int SKIP = 16
) (
  input  logic             clk,
  input  logic             vec_fire,
  input  logic             column_valid,
  input  logic [5:0]       column_dx,
  input  logic [LANES-1:0] lane_active,
  input  logic [7:0]       bank_access,
  input  logic [3:0]       table_access,
  input  logic             palette_move,
  input  logic [3:0]       palette_fresh,
  input  logic [15:0]      palette_slot
);

  localparam int CANDIDATES = 48;
  localparam int COUNTERS = LANES + 8 + 4 + 2;

  longint count [COUNTERS];
  longint start_count [COUNTERS];
  longint end_count [COUNTERS];
  longint cycles = 0;
  longint start_cycle = 0;
  longint end_cycle = 0;
  int results = 0;
  string names [COUNTERS];
  logic [COUNTERS-1:0] busy;

  initial begin
    for (int k = 0; k < LANES; k++) names[k] = $sformatf("lane_%0d", k);
    for (int b = 0; b < 8; b++) names[LANES + b] = $sformatf("bank_%0d", b);
    for (int t = 0; t < 4; t++) names[LANES + 8 + t] = $sformatf("table_%0d", t);
    names[LANES + 12] = "palette_clock";
    names[LANES + 13] = "palette_write";
    for (int i = 0; i < COUNTERS; i++) count[i] = 0;
  end

  // Mark the units busy in this cycle
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      busy[k] = lane_active[k] && column_valid && column_dx < 6'(CANDIDATES);
    end
    busy[LANES +: 8] = bank_access;
    busy[LANES + 8 +: 4] = table_access;
    busy[LANES + 12] = palette_move;
    busy[LANES + 13] = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (palette_move && palette_fresh[k] && palette_slot[4 * k +: 4] < 4'd8) busy[LANES + 13] = 1'b1;
    end
  end

  // Count, and keep the counts at the vectors that bound the window
  always @(posedge clk) begin
    cycles++;
    for (int i = 0; i < COUNTERS; i++) count[i] += longint'(busy[i]);
    if (vec_fire) begin
      results++;
      if (results == SKIP + 1) begin
        start_cycle = cycles;
        for (int i = 0; i < COUNTERS; i++) start_count[i] = count[i];
      end
      end_cycle = cycles;
      for (int i = 0; i < COUNTERS; i++) end_count[i] = count[i];
    end
  end

  // Report the window from the first vector after the skipped ones to the last, and the whole run
  final begin
    $display("ACTIVITY results %0d %0d", results - SKIP - 1, results);
    $display("ACTIVITY cycles %0d %0d", end_cycle - start_cycle, cycles);
    for (int i = 0; i < COUNTERS; i++)
      $display("ACTIVITY %s %0d %0d", names[i], end_count[i] - start_count[i], count[i]);
  end

endmodule

bind tonatiuh_ibc activity_probe #(
  .LANES (LANES)
) u_activity_probe (
  .clk           (clk),
  .vec_fire      (vec_valid && vec_ready),
  .column_valid  (u_match_array.column_valid),
  .column_dx     (u_match_array.column_dx),
  .lane_active   (u_match_array.active),
  .bank_access   ({u_bank_7.ce_q, u_bank_6.ce_q, u_bank_5.ce_q, u_bank_4.ce_q,
                   u_bank_3.ce_q, u_bank_2.ce_q, u_bank_1.ce_q, u_bank_0.ce_q} & {8{!test_mode}}),
  .table_access  ({u_table_3.ce_q, u_table_2.ce_q, u_table_1.ce_q, u_table_0.ce_q} & {4{!test_mode}}),
  .palette_move  (u_palette.move),
  .palette_fresh (u_palette.fresh),
  .palette_slot  ({u_palette.slot[3], u_palette.slot[2], u_palette.slot[1], u_palette.slot[0]})
);
