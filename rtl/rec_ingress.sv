// Reconstruction ingress
module rec_ingress
  import tonatiuh_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // reconstruction port
  input  logic             rec_valid,
  output logic             rec_ready,
  input  logic [63:0]      rec_data,
  input  logic             rec_sof,

  // configuration, memory test and status
  input  frame_cfg_t       cfg,
  input  logic             mbist_hold,
  output logic             rec_idle,
  output logic [31:0]      rec_count,

  // slot use and retag
  input  logic [1:0]       slot_busy,
  input  slot_tag_t [1:0]  map_tag,
  output logic             retag,
  output slot_tag_t        retag_tag,

  // bank writes to luma_arb
  output logic             wr_valid,
  output logic             wr_first,
  output logic [3:0]       wr_block,
  output logic [5:0]       wr_row,
  output logic [63:0]      wr_data,

  // block rows to sig_update
  output logic             block_done,
  output logic [6:0]       block_index,
  output logic [511:0]     row_buffer,
  input  logic             upd_busy,
  input  logic [2:0]       upd_hold
);

  logic        port_valid;
  logic [63:0] port_data;
  logic        port_sof;
  logic        ready_was;
  logic        accepted;
  logic [2:0]  accept_row;
  logic        first_in;
  logic        first_in_q;

  logic [63:0] skid_data [2];
  logic [1:0]  skid_count;
  logic        skid_pop;
  logic        skid_push;
  logic [2:0]  write_row;

  logic [6:0]  width_q;
  logic [8:0]  height_q;
  blk_pos_t    next_pos;
  logic        next_wrap;
  logic        frame_start;
  blk_pos_t    start_pos;
  blk_pos_t    new_pos;
  blk_pos_t    accept_pos;
  slot_tag_t   pending_tag;
  logic        retag_needed;
  logic [6:0]  write_index;

  logic [5:0]  zscan_index;
  logic [8:0]  rows_left;
  logic [6:0]  step_one;
  logic [4:0]  step_four;
  logic [2:0]  step_sixteen;
  logic [5:0]  index_next;
  logic        ctu_next;
  logic        last_column;
  logic        last_ctu_row;
  logic [6:0]  ctu_row_next;

  logic [1:0]  held;
  logic [2:0]  next_row;
  logic        first_clear;
  logic        second_sure;
  logic [1:0]  writes_ahead;
  logic [2:0]  accept_index;
  logic        boundary_next;
  logic        ready_next;

  // Register the port with no logic in front of the flops
  always_ff @(posedge clk) begin
    port_valid <= rec_valid;
    port_data <= rec_data;
    port_sof <= rec_sof;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_was <= 1'b0;
    end else begin
      ready_was <= rec_ready;
    end
  end

  assign accepted = port_valid & ready_was;

  // Count rows as they are accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_row <= 3'd0;
      first_in_q <= 1'b0;
      rec_count <= 32'd0;
    end else begin
      accept_row <= accept_row + 3'(accepted);
      first_in_q <= first_in;
      rec_count <= rec_count + 32'(block_done);
    end
  end

  assign first_in = accepted & (accept_row == 3'd0);
  assign block_done = accepted & (accept_row == 3'd7);

  // Place a new block, at the frame start when flagged or after the last block
  assign frame_start = port_sof | next_wrap;
  assign start_pos = {~accept_pos.parity, cfg.start_ctu_row, 12'd0};
  assign new_pos = frame_start ? start_pos : next_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_pos <= '0;
    end else if (first_in) begin
      accept_pos <= new_pos;
    end
  end

  always_ff @(posedge clk) begin
    if (first_in & frame_start) begin
      width_q <= cfg.width_ctus;
      height_q <= cfg.height_blocks;
    end
  end

  // Find the next block in coding order, skipping rows below the frame.
  // The next block is the first of index + 1, the next multiple of 4 and
  // the next multiple of 16 that lies in the frame, else the next CTU.
  assign zscan_index = {accept_pos.blk_y[2], accept_pos.blk_x[2],
                        accept_pos.blk_y[1], accept_pos.blk_x[1],
                        accept_pos.blk_y[0], accept_pos.blk_x[0]};
  assign rows_left = height_q - {accept_pos.ctu_y, 3'd0};
  assign step_one = {1'b0, zscan_index} + 7'd1;
  assign step_four = {1'b0, zscan_index[5:2]} + 5'd1;
  assign step_sixteen = {1'b0, zscan_index[5:4]} + 3'd1;

  always_comb begin
    ctu_next = 1'b0;
    index_next = 6'd0;
    if (!step_one[6] && 9'({step_one[5], step_one[3], step_one[1]}) < rows_left) begin
      index_next = step_one[5:0];
    end else if (!step_four[4] && 9'({step_four[3], step_four[1], 1'b0}) < rows_left) begin
      index_next = {step_four[3:0], 2'd0};
    end else if (!step_sixteen[2] && 9'({step_sixteen[1], 2'd0}) < rows_left) begin
      index_next = {step_sixteen[1:0], 4'd0};
    end else begin
      ctu_next = 1'b1;
    end
  end

  assign last_column = {1'b0, accept_pos.ctu_x} + 7'd1 == width_q;
  assign ctu_row_next = {1'b0, accept_pos.ctu_y} + 7'd1;
  assign last_ctu_row = {ctu_row_next, 3'd0} >= {1'b0, height_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_wrap <= 1'b1;
    end else if (first_in_q) begin
      next_wrap <= ctu_next & last_column & last_ctu_row;
    end
  end

  always_ff @(posedge clk) begin
    if (first_in_q) begin
      next_pos.parity <= accept_pos.parity;
      next_pos.blk_y <= {index_next[5], index_next[3], index_next[1]};
      next_pos.blk_x <= {index_next[4], index_next[2], index_next[0]};
      if (!ctu_next) begin
        next_pos.ctu_x <= accept_pos.ctu_x;
        next_pos.ctu_y <= accept_pos.ctu_y;
      end else if (last_column) begin
        next_pos.ctu_x <= 6'd0;
        next_pos.ctu_y <= accept_pos.ctu_y + 6'd1;
      end else begin
        next_pos.ctu_x <= accept_pos.ctu_x + 6'd1;
        next_pos.ctu_y <= accept_pos.ctu_y;
      end
    end
  end

  // Compare the waiting block with its slot, while its first row is still
  // in the port register as well
  always_comb begin
    pending_tag.valid = 1'b1;
    if (first_in) begin
      {pending_tag.parity, pending_tag.ctu_y, pending_tag.ctu_x} = {new_pos.parity, new_pos.ctu_y, new_pos.ctu_x};
    end else begin
      {pending_tag.parity, pending_tag.ctu_y, pending_tag.ctu_x} = {accept_pos.parity, accept_pos.ctu_y, accept_pos.ctu_x};
    end
  end

  assign retag_needed = map_tag[pending_tag.ctu_x[0]] != pending_tag;

  // Write the oldest row. A first row goes from the skid buffer only, once
  // its slot holds its CTU and the previous update has read its neighbours.
  assign first_clear = ~retag_needed & ~upd_hold[0];
  assign wr_valid = (skid_count != 2'd0 || accepted)
                 && (write_row != 3'd0 || (skid_count != 2'd0 && first_clear));
  assign wr_first = write_row == 3'd0;
  assign wr_data = skid_count != 2'd0 ? skid_data[0] : port_data;
  assign write_index = wr_first ? {accept_pos.ctu_x[0], accept_pos.blk_y, accept_pos.blk_x} : block_index;
  assign wr_block = {write_index[6], write_index[2:0]};
  assign wr_row = {write_index[5:3], write_row};

  // Retag in a cycle of its own, when no search uses the old CTU and no
  // update runs
  assign retag = skid_count != 2'd0 && write_row == 3'd0 && retag_needed
              && !slot_busy[accept_pos.ctu_x[0]] && !upd_busy;
  assign retag_tag = pending_tag;

  // Move rows through the skid buffer
  assign skid_pop = wr_valid & (skid_count != 2'd0);
  assign skid_push = accepted & ~(wr_valid & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      write_row <= 3'd0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      write_row <= write_row + 3'(wr_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_data[0] <= skid_data[1];
    end
    if (skid_push && skid_count - 2'(skid_pop) == 2'd0) begin
      skid_data[0] <= port_data;
    end
    if (skid_push && skid_count - 2'(skid_pop) == 2'd1) begin
      skid_data[1] <= port_data;
    end
  end

  // Keep the block rows and their position for the updater
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (wr_valid && write_row == 3'(r)) begin
        row_buffer[64 * r +: 64] <= wr_data;
      end
    end
    if (wr_valid & wr_first) begin
      block_index <= write_index;
    end
  end

  // Raise ready only if a row accepted at the edge after next still fits,
  // counting only the writes of the next two edges that are certain. A
  // first row that waits for a retag counts as never written.
  assign held = 2'(skid_count) + 2'(accepted) - 2'(wr_valid);
  assign next_row = write_row + 3'(wr_valid);
  assign second_sure = held >= 2'd2 && (next_row != 3'd7 || (~retag_needed & ~upd_hold[2]));

  always_comb begin
    if (held == 2'd0) begin
      writes_ahead = 2'd0;
    end else if (next_row != 3'd0) begin
      writes_ahead = 2'd1 + 2'(second_sure);
    end else if (retag_needed) begin
      writes_ahead = 2'd0;
    end else if (!upd_hold[1]) begin
      writes_ahead = 2'd1 + 2'(held >= 2'd2);
    end else begin
      writes_ahead = 2'(!upd_hold[2]);
    end
  end

  // Stop at a block boundary while a memory test waits or runs
  assign accept_index = accept_row + 3'(accepted);
  assign boundary_next = accept_index == 3'd0 || (rec_ready && accept_index == 3'd7);

  assign ready_next = 3'(held) + 3'(rec_ready) <= 3'd1 + 3'(writes_ahead)
                   && !(mbist_hold && boundary_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= ready_next;
    end
  end

  assign rec_idle = accept_row == 3'd0 && !accepted && !upd_busy && !(rec_ready && mbist_hold);

  // The skid buffer never overflows
  assert property (@(posedge clk) disable iff (rst) !(skid_push && !skid_pop && skid_count == 2'd2));

endmodule
