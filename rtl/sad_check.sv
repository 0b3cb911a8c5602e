// Survivor SAD check
module sad_check
  import tonatiuh_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // survivors and their block
  input  logic         survivor_valid,
  output logic         survivor_ready,
  input  logic [3:0]   survivor_found,
  input  logic [31:0]  survivor_dy,
  input  logic [31:0]  survivor_dx,
  input  logic         merge_text,
  input  blk_pos_t     merge_pos,
  input  logic         merge_buf,

  // luma rows from luma_arb
  output logic         sad_req,
  output logic [6:0]   sad_x,
  output logic [5:0]   sad_y,
  input  logic         sad_gnt,
  input  logic         sad_rvalid,
  input  logic [63:0]  sad_rdata,

  // source luma from sig_gen
  output logic         src_buf_sel,
  output logic [2:0]   src_row,
  input  logic [63:0]  src_luma,
  output logic         buf_release,
  output logic         buf_release_idx,

  // result to vec_egress
  output logic         res_valid,
  input  logic         res_ready,
  output result_t      res_data,

  // CTU of the block held
  output slot_tag_t    sad_ctu
);

  logic         gated_clk;
  logic         busy;
  logic         take;
  logic         text;
  blk_pos_t     pos;
  logic         source_buf;
  logic [7:0]   dy [4];
  logic [7:0]   dx [4];
  logic [5:0]   row_count;
  logic [5:0]   request_index;
  logic [5:0]   return_index;
  logic         return_last;
  logic [5:0]   next_index;
  logic [1:0]   next_survivor;

  // pipeline
  logic         fetch_valid;
  logic [2:0]   fetch_row;
  logic [1:0]   fetch_survivor;
  logic         fetch_last;
  logic [63:0]  reference_row;
  logic [63:0]  source_row;
  logic         pair_valid;
  logic [2:0]   pair_row;
  logic [1:0]   pair_survivor;
  logic         pair_last;
  logic [8:0]   pair_sums [4];
  logic         row_valid;
  logic [2:0]   row_index;
  logic [1:0]   row_survivor;
  logic         row_last;
  logic [10:0]  row_sad;
  logic         done_valid;
  logic [1:0]   done_survivor;
  logic         done_last;
  logic [13:0]  sad_sum;

  // winner
  logic [29:0]  candidate_key;
  logic [29:0]  best_key;
  logic [29:0]  winner_key;

  // Gate the clock while no block is held
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | survivor_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Take the survivors and hand back the result
  assign survivor_ready = !busy;
  assign take = survivor_valid && !busy;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (res_valid && res_ready) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      text <= merge_text;
      pos <= merge_pos;
      source_buf <= merge_buf;
      row_count <= {3'(survivor_found[0]) + 3'(survivor_found[1]) + 3'(survivor_found[2]) + 3'(survivor_found[3]), 3'b000};
      for (int s = 0; s < 4; s++) begin
        dy[s] <= survivor_dy[8 * s +: 8];
        dx[s] <= survivor_dx[8 * s +: 8];
      end
    end
  end

  assign sad_ctu = {busy, pos.parity, pos.ctu_y, pos.ctu_x};

  // Request eight rows of each survivor, from registers
  assign next_index = request_index + 6'd1;
  assign next_survivor = next_index[4:3];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sad_req <= 1'b0;
    end else if (take) begin
      sad_req <= survivor_found[0];
    end else if (sad_req && sad_gnt && next_index == row_count) begin
      sad_req <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      request_index <= '0;
      sad_x <= {merge_pos.ctu_x[0], merge_pos.blk_x, 3'b000} + survivor_dx[6:0];
      sad_y <= {merge_pos.blk_y, 3'b000} + survivor_dy[5:0];
    end else if (sad_req && sad_gnt) begin
      request_index <= next_index;
      sad_x <= {pos.ctu_x[0], pos.blk_x, 3'b000} + dx[next_survivor][6:0];
      sad_y <= {pos.blk_y, 3'b000} + dy[next_survivor][5:0] + 6'(next_index[2:0]);
    end
  end

  // Pair each returned row with its source row
  assign src_buf_sel = source_buf;
  assign src_row = return_index[2:0];
  assign return_last = return_index + 6'd1 == row_count;

  always_ff @(posedge gated_clk) begin
    if (take) begin
      return_index <= '0;
    end else if (sad_rvalid) begin
      return_index <= return_index + 6'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      pair_valid <= 1'b0;
      row_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      fetch_valid <= sad_rvalid;
      pair_valid <= fetch_valid;
      row_valid <= pair_valid;
      done_valid <= row_valid && row_index == 3'd7;
    end
  end

  always_ff @(posedge gated_clk) begin
    reference_row <= sad_rdata;
    source_row <= src_luma;
    fetch_row <= return_index[2:0];
    fetch_survivor <= return_index[4:3];
    fetch_last <= return_last;
  end

  // Add absolute differences in pairs, then across the row
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_sums[i] <= 9'(absolute_difference(reference_row[16 * i +: 8], source_row[16 * i +: 8]))
                    + 9'(absolute_difference(reference_row[16 * i + 8 +: 8], source_row[16 * i + 8 +: 8]));
    end
    pair_row <= fetch_row;
    pair_survivor <= fetch_survivor;
    pair_last <= fetch_last;
  end

  always_ff @(posedge gated_clk) begin
    row_sad <= 11'(pair_sums[0]) + 11'(pair_sums[1]) + 11'(pair_sums[2]) + 11'(pair_sums[3]);
    row_index <= pair_row;
    row_survivor <= pair_survivor;
    row_last <= pair_last;
  end

  // Accumulate the eight rows of a survivor
  always_ff @(posedge gated_clk) begin
    if (row_valid) begin
      sad_sum <= (row_index == 3'd0 ? 14'd0 : sad_sum) + 14'(row_sad);
      done_survivor <= row_survivor;
      done_last <= row_last;
    end
  end

  // Keep the lowest SAD. Inverting the sign bits of dy and dx lets the same
  // unsigned compare give ties to the first survivor in scan order.
  assign candidate_key = {sad_sum, !dy[done_survivor][7], dy[done_survivor][6:0], !dx[done_survivor][7], dx[done_survivor][6:0]};
  assign winner_key = done_survivor == 2'd0 || candidate_key < best_key ? candidate_key : best_key;

  always_ff @(posedge gated_clk) begin
    if (done_valid) begin
      best_key <= winner_key;
    end
  end

  // Free the source buffer after its last row is read
  assign buf_release_idx = source_buf;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      buf_release <= 1'b0;
    end else begin
      buf_release <= (take && survivor_found[0] == 1'b0) || (sad_rvalid && return_last);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if ((take && survivor_found[0] == 1'b0) || (done_valid && done_last)) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      res_data.found <= 1'b0;
      res_data.text <= merge_text;
      res_data.sad <= '0;
      res_data.dy <= '0;
      res_data.dx <= '0;
    end else if (done_valid && done_last) begin
      res_data.found <= 1'b1;
      res_data.text <= text;
      res_data.sad <= winner_key[29:16];
      res_data.dy <= {!winner_key[15], winner_key[14:8]};
      res_data.dx <= {!winner_key[7], winner_key[6:0]};
    end
  end

  function automatic logic [7:0] absolute_difference(logic [7:0] a, logic [7:0] b);
    return a > b ? a - b : b - a;
  endfunction

  // Rows return only for requests made
  assert property (@(posedge clk) disable iff (rst) !sad_rvalid || (busy && return_index != request_index));

endmodule
