// Signature table updater
module sig_update
  import tonatiuh_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // block rows from rec_ingress
  input  logic         block_done,
  input  logic [6:0]   block_index,
  input  logic [511:0] row_buffer,
  input  logic         wr_valid,
  input  logic         wr_first,
  input  logic [63:0]  wr_data,
  output logic         upd_busy,
  output logic [2:0]   upd_hold,

  // neighbour reads through luma_arb
  output logic         upd_read,
  output logic [3:0]   upd_left_block,
  output logic [5:0]   upd_left_row,
  output logic [3:0]   upd_above_block,
  output logic [5:0]   upd_above_row,
  input  logic [55:0]  upd_left_rdata,
  input  logic [63:0]  upd_above_rdata,

  // table writes to search_ctl
  output logic         tw_valid,
  output logic [31:0]  tw_addr,
  output logic [511:0] tw_data,

  // map bit to recon_map
  output logic         map_set,
  output logic [6:0]   map_set_block
);

  // Edges from the last row at the port to the map bit, and the limit on it
  localparam int LATENCY = 18;
  localparam int LATENCY_LIMIT = 24;
  localparam logic [4:0] LAST_PHASE = 5'(LATENCY - 2);

  logic [4:0]  phase;
  logic        write_first;
  logic        write_second;
  logic        map_pending;
  logic [6:0]  tile_block;
  logic [2:0]  read_step;
  logic [2:0]  row_index;
  logic [1:0]  pair_index;
  logic [63:0] low_row;
  logic [63:0] high_row;
  logic [63:0] rm_source;
  logic [63:0] cm_source;

  logic [10:0] column_sum [8];
  logic [10:0] window_sum [8];
  logic [7:0]  pixel [15];
  logic [8:0]  pair_sum [14];
  logic [9:0]  quad_sum [12];
  logic [9:0]  quad_sum_q [12];
  logic [10:0] row_sum [8];

  logic        octet_odd;
  logic [7:0]  rm_first_in [2][2];
  logic [7:0]  rm_second_in [2][2];
  logic [7:0]  cm_first_in [2][2];
  logic [7:0]  cm_second_in [2][2];
  logic [63:0] rm_first [2][2];
  logic [71:0] rm_second [2][2];
  logic [71:0] cm_first [2][2];
  logic [79:0] cm_second [2][2];

  // Step through an update from the edge after the last row
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 5'd0;
      map_pending <= 1'b0;
    end else begin
      if (block_done) begin
        phase <= 5'd1;
      end else if (phase == 5'd0 || phase == LAST_PHASE) begin
        phase <= 5'd0;
      end else begin
        phase <= phase + 5'd1;
      end
      map_pending <= phase == LAST_PHASE;
    end
  end

  assign upd_busy = phase != 5'd0 || map_pending;

  // Hold a first row off the banks until the neighbour reads are done, at
  // this edge and at the next two
  assign upd_hold[0] = phase != 5'd0 && phase <= 5'd10;
  assign upd_hold[1] = phase != 5'd0 && phase <= 5'd9;
  assign upd_hold[2] = phase != 5'd0 && phase <= 5'd8;

  // Latch the tile position while rec_ingress still holds it
  always_ff @(posedge clk) begin
    if (phase == 5'd1) begin
      tile_block <= block_index;
    end
  end

  // Read left and upper neighbours in phases 3 to 10
  assign upd_read = phase >= 5'd3 && phase <= 5'd10;
  assign read_step = 3'(phase - 5'd3);
  assign upd_left_block = {tile_block[6], tile_block[2:0]} - 4'd1;
  assign upd_left_row = {tile_block[5:3], read_step};
  assign upd_above_block = {tile_block[6], tile_block[2:0]};
  assign upd_above_row = {tile_block[5:3], 3'd0} - 6'd1 - 6'(read_step);

  // Select block rows for the two sums. The row sums take rows 0 to 7 and
  // the column windows rows 7 to 1 in the same phases, so the two rows are
  // always a pair (r, 7 - r) and are read as one.
  assign row_index = 3'(phase + 5'd2);
  assign pair_index = row_index[1:0] ^ {2{row_index[2]}};
  assign low_row = row_buffer[64 * {1'b0, pair_index} +: 64];
  assign high_row = row_buffer[64 * {1'b1, ~pair_index} +: 64];
  assign rm_source = row_index[2] ? high_row : low_row;
  assign cm_source = row_index[2] ? low_row : high_row;

  // Sum block columns as rows arrive, starting at 4 so that every
  // column mean below rounds by truncation
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      for (int column = 0; column < 8; column++) begin
        column_sum[column] <= (wr_first ? 11'd4 : column_sum[column]) + 11'(wr_data[8 * column +: 8]);
      end
    end
  end

  // Slide the column windows up by one row in each of phases 6 to 12
  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      if (phase == 5'd5) begin
        window_sum[column] <= column_sum[column];
      end else if (phase >= 5'd6 && phase <= 5'd12) begin
        window_sum[column] <= window_sum[column]
                            + 11'(upd_above_rdata[8 * column +: 8])
                            - 11'(cm_source[8 * column +: 8]);
      end
    end
  end

  // Add row pixels in pairs and quads, phases 6 to 13
  always_comb begin
    for (int column = 0; column < 7; column++) begin
      pixel[column] = upd_left_rdata[8 * column +: 8];
    end
    for (int column = 0; column < 8; column++) begin
      pixel[7 + column] = rm_source[8 * column +: 8];
    end
    for (int index = 0; index < 14; index++) begin
      pair_sum[index] = 9'(pixel[index]) + 9'(pixel[index + 1]);
    end
    for (int index = 0; index < 12; index++) begin
      quad_sum[index] = 10'(pair_sum[index]) + 10'(pair_sum[index + 2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 12; index++) begin
      quad_sum_q[index] <= quad_sum[index];
    end
  end

  // Finish the row sums a cycle later, phases 7 to 14
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      row_sum[column] = 11'(quad_sum_q[column]) + 11'(quad_sum_q[column + 4]) + 11'd4;
    end
  end

  // Feed each table lane with the column that its macro takes. S0 and S2
  // take the column pair whose sum with the row octet is even.
  assign octet_odd = tile_block[3];

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      for (int half = 0; half < 2; half++) begin
        rm_first_in[macro][half] = row_sum[{1'b0, macro[0] ^ octet_odd, half[0]}][10:3];
        rm_second_in[macro][half] = row_sum[{1'b1, macro[0] ^ octet_odd, half[0]}][10:3];
        cm_first_in[macro][half] = window_sum[{1'b0, macro[0] ^ octet_odd, half[0]}][10:3];
        cm_second_in[macro][half] = window_sum[{1'b1, macro[0] ^ octet_odd, half[0]}][10:3];
      end
    end
  end

  // Shift the means into one byte chain per lane, column and write cycle.
  // The chains run every cycle and need no load enable, because their
  // lengths are set so that each holds its word in its own write cycle:
  // row means enter in phases 7 to 14 (row 0 first), column means in
  // phases 6 to 13 (row 7 first), and the writes are in phases 15 and 16.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      for (int half = 0; half < 2; half++) begin
        rm_first[macro][half] <= {rm_first_in[macro][half], rm_first[macro][half][63:8]};
        rm_second[macro][half] <= {rm_second_in[macro][half], rm_second[macro][half][71:8]};
        cm_first[macro][half] <= {cm_first[macro][half][63:0], cm_first_in[macro][half]};
        cm_second[macro][half] <= {cm_second[macro][half][71:0], cm_second_in[macro][half]};
      end
    end
  end

  // Write column pairs 0 and 1, then 2 and 3
  assign write_first = phase == LAST_PHASE - 5'd1;
  assign write_second = phase == LAST_PHASE;
  assign tw_valid = write_first || write_second;

  assign tw_addr[7:0] = {tile_block[6], tile_block[2:0], write_second, octet_odd, tile_block[5:4]};
  assign tw_addr[15:8] = {tile_block[6], tile_block[2:0], write_second, ~octet_odd, tile_block[5:4]};
  assign tw_addr[23:16] = tw_addr[7:0];
  assign tw_addr[31:24] = tw_addr[15:8];

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      if (write_second) begin
        tw_data[128 * macro +: 128] = {rm_second[macro][1][63:0], rm_second[macro][0][63:0]};
        tw_data[256 + 128 * macro +: 128] = {cm_second[macro][1][79:16], cm_second[macro][0][79:16]};
      end else begin
        tw_data[128 * macro +: 128] = {rm_first[macro][1], rm_first[macro][0]};
        tw_data[256 + 128 * macro +: 128] = {cm_first[macro][1][71:8], cm_first[macro][0][71:8]};
      end
    end
  end

  assign map_set = map_pending;
  assign map_set_block = tile_block;

  // A block that ends while an update is short of its table writes would
  // cut that update off, and its map bit would come later than the limit
  assert property (@(posedge clk) disable iff (rst)
    LATENCY <= LATENCY_LIMIT && !(block_done && phase != 5'd0 && phase < LAST_PHASE));

endmodule
