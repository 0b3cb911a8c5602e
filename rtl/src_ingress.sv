// Source port and block position
module src_ingress
  import tonatiuh_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // source port
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [95:0] src_data,
  input  logic        src_sof,

  // frame registers and memory test
  input  frame_cfg_t  cfg,
  input  logic        mbist_hold,
  output logic        ingress_idle,

  // beats to palette and sig_gen
  output logic        ing_valid,
  input  logic        ing_ready,
  output logic [95:0] ing_data,
  output logic [3:0]  ing_beat,
  output blk_pos_t    ing_pos
);

  // Port registers
  logic        port_valid;
  logic [95:0] port_data;
  logic        port_sof;
  logic        ready_sampled;
  logic        beat_in;

  always_ff @(posedge clk) begin
    port_valid <= src_valid;
    port_data <= src_data;
    port_sof <= src_sof;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_sampled <= 1'b0;
    else
      ready_sampled <= src_ready;
  end

  assign beat_in = port_valid && ready_sampled;

  // Skid buffer, bypassed while empty
  logic [96:0] skid [2];
  logic [1:0]  skid_count;
  logic        skid_head;
  logic        skid_push;
  logic        skid_pop;
  logic        ing_sof;
  logic        move;

  assign ing_valid = beat_in || (skid_count != 2'd0);
  assign {ing_sof, ing_data} = (skid_count != 2'd0) ? skid[skid_head] : {port_sof, port_data};
  assign move = ing_valid && ing_ready;
  assign skid_pop = move && (skid_count != 2'd0);
  assign skid_push = beat_in && ((skid_count != 2'd0) || !move);

  always_ff @(posedge clk) begin
    if (skid_push)
      skid[skid_head ^ skid_count[0]] <= {port_sof, port_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      skid_head <= skid_head ^ skid_pop;
    end
  end

  // Ready for the next edge
  // A beat may already be on its way at this edge, so the room check counts
  // src_ready itself, and a memory test closes the port one beat early when
  // that beat could end the block.
  logic [3:0] port_beat;
  logic [3:0] port_beat_next;
  logic [1:0] occupancy;
  logic       boundary;
  logic       ready_next;

  assign port_beat_next = port_beat + {3'd0, beat_in};
  assign occupancy = skid_count + {1'b0, beat_in} - {1'b0, move};
  assign boundary = (port_beat_next == 4'd0) || (src_ready && port_beat_next == 4'd15);
  assign ready_next = ({1'b0, occupancy} + {2'd0, src_ready} <= 3'd1) && !(mbist_hold && boundary);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_beat <= 4'd0;
      src_ready <= 1'b0;
    end else begin
      port_beat <= port_beat_next;
      src_ready <= ready_next;
    end
  end

  // Count an open port as busy only under a memory test request, where a
  // beat arriving at the start edge would be lost to the test
  assign ingress_idle = !(src_ready && mbist_hold) && !beat_in && (skid_count == 2'd0) && (port_beat == 4'd0);

  // Beat index on the block side
  always_ff @(posedge clk) begin
    if (rst)
      ing_beat <= 4'd0;
    else if (move)
      ing_beat <= ing_beat + 4'd1;
  end

  // Block position
  blk_pos_t   position;
  blk_pos_t   next_position;
  blk_pos_t   start_position;
  logic       start_pending;
  logic       next_wrap;
  logic       frame_start;
  logic       block_start;
  logic [6:0] width_ctus;
  logic [8:0] height_blocks;

  assign block_start = move && (ing_beat == 4'd0);
  assign frame_start = ing_sof || start_pending || next_wrap;

  always_comb begin
    start_position = '0;
    start_position.parity = !position.parity;
    start_position.ctu_y = cfg.start_ctu_row;
  end

  always_comb begin
    if (ing_beat != 4'd0)
      ing_pos = position;
    else if (frame_start)
      ing_pos = start_position;
    else
      ing_pos = next_position;
  end

  always_ff @(posedge clk) begin
    if (block_start)
      position <= ing_pos;
    if (rst)
      position.parity <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      start_pending <= 1'b1;
    else if (block_start)
      start_pending <= 1'b0;
  end

  // Sample the frame size at each frame start
  always_ff @(posedge clk) begin
    if (block_start && frame_start) begin
      width_ctus <= cfg.width_ctus;
      height_blocks <= cfg.height_blocks;
    end
  end

  // Find the next position in two registered steps
  // The position holds for at least 16 cycles, so the result is ready long
  // before the next block starts.
  logic [7:0] row_inside;
  logic       last_column;
  logic       last_row;
  logic [6:0] ctu_rows;

  assign ctu_rows = {1'b0, height_blocks[8:3]} + {6'd0, height_blocks[2:0] != 3'd0};

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      row_inside[row] <= (position.ctu_y < height_blocks[8:3]) ||
                         (position.ctu_y == height_blocks[8:3] && 3'(row) < height_blocks[2:0]);
    end
    last_column <= ({1'b0, position.ctu_x} + 7'd1 == width_ctus);
    last_row <= ({1'b0, position.ctu_y} + 7'd1 >= ctu_rows);
  end

  // Mark the later blocks of this CTU that lie inside the frame
  logic [5:0]  index;
  logic [63:0] later;
  logic [7:0]  group_any;
  logic [2:0]  group;
  logic [2:0]  member;
  logic [7:0]  group_bits;
  logic [5:0]  found_index;

  assign index = {position.blk_y[2], position.blk_x[2], position.blk_y[1],
                  position.blk_x[1], position.blk_y[0], position.blk_x[0]};

  always_comb begin
    for (int block = 0; block < 64; block++) begin
      later[block] = (6'(block) > index) && row_inside[{block[5], block[3], block[1]}];
    end
  end

  // Pick the first of them, group first, then within the group
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |later[8 * g +: 8];
    end
    group = 3'd7;
    for (int g = 6; g >= 0; g--) begin
      if (group_any[g])
        group = 3'(g);
    end
    group_bits = later[8 * group +: 8];
    member = 3'd7;
    for (int m = 6; m >= 0; m--) begin
      if (group_bits[m])
        member = 3'(m);
    end
  end

  assign found_index = {group, member};

  always_ff @(posedge clk) begin
    next_position.parity <= position.parity;
    next_wrap <= 1'b0;
    if (|group_any) begin
      next_position.ctu_y <= position.ctu_y;
      next_position.ctu_x <= position.ctu_x;
      next_position.blk_y <= {found_index[5], found_index[3], found_index[1]};
      next_position.blk_x <= {found_index[4], found_index[2], found_index[0]};
    end else begin
      next_position.blk_y <= 3'd0;
      next_position.blk_x <= 3'd0;
      if (!last_column) begin
        next_position.ctu_y <= position.ctu_y;
        next_position.ctu_x <= position.ctu_x + 6'd1;
      end else begin
        next_position.ctu_y <= position.ctu_y + 6'd1;
        next_position.ctu_x <= 6'd0;
        next_wrap <= last_row;
      end
    end
  end

endmodule
