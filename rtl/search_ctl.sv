// Search control
module search_ctl
  import tonatiuh_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst,

  // block from sig_gen
  input  logic                     blk_valid,
  output logic                     blk_ready,
  input  logic [127:0]             blk_sig,
  input  logic                     blk_text,
  input  blk_pos_t                 blk_pos,
  input  logic                     blk_buf,

  // reconstructed-block map
  input  logic [127:0]             map_bits,
  input  slot_tag_t [1:0]          map_tag,

  // table writes from sig_update
  input  logic                     tw_valid,
  input  logic [31:0]              tw_addr,
  input  logic [511:0]             tw_data,

  // table wrappers
  output logic [3:0]               tbl_ce,
  output logic [3:0]               tbl_we,
  output logic [31:0]              tbl_addr,
  output logic [511:0]             tbl_wdata,
  input  logic [511:0]             tbl_rdata,

  // columns to match_array
  output logic                     column_valid,
  output logic [(LANES+7)*8-1:0]   column_rm,
  output logic [LANES*8-1:0]       column_cm,
  output logic                     column_first,
  output logic                     column_last,
  output logic                     column_text,
  output logic                     column_pass,
  output logic [5:0]               column_dx,
  output logic [LANES-1:0]         column_visible,
  output logic [127:0]             search_sig,

  // merge stage and sad_check
  input  logic                     survivor_valid,
  input  logic                     survivor_ready,
  output logic                     merge_text,
  output blk_pos_t                 merge_pos,
  output logic                     merge_buf,
  input  slot_tag_t                sad_ctu,

  // slot use and idle
  output logic [1:0]               slot_busy,
  output logic                     search_idle
);

  localparam int RM_ROWS = LANES + 7;
  localparam int LAST_PAIR = 27;
  localparam int FILL_COLUMNS = 7;
  localparam int GRAPHICS_LANES = 8;

  typedef enum logic [1:0] {
    EMPTY,
    START,
    READ,
    DONE
  } state_t;

  state_t            state;
  logic [127:0]      pending_sig;
  logic              pending_text;
  blk_pos_t          pending_pos;
  logic              pending_buf;
  logic              merge_valid;
  logic              read_first;
  logic              read_pass;
  logic [4:0]        read_pair;
  logic              read_phase;
  logic              reading;
  logic              read_go;
  logic              read_last;
  logic              to_merge;
  logic              survivor_take;
  logic [15:0]       map_copy [8];
  logic              current_slot;
  logic              current_ok;
  logic              left_ok;

  // read addressing
  logic signed [7:0] read_row;
  logic signed [7:0] read_cm_row;
  logic [2:0]        rm_octet;
  logic [2:0]        cm_octet;
  logic [5:0]        pair_column;
  logic              rm_swap;
  logic              cm_swap;
  logic [2:0]        rm_first;
  logic [2:0]        cm_first;
  logic [3:0]        rm_need;
  logic [3:0]        cm_need;
  logic [3:0]        read_ce;
  logic [31:0]       read_addr;

  // candidate visibility
  logic              emit;
  logic [5:0]        column;
  logic              candidate;
  logic [6:0]        left_edge;
  logic [3:0]        block_left;
  logic [3:0]        block_right;
  logic [7:0]        column_ok;
  logic signed [4:0] block_top;
  logic [3:0]        rows_ok;
  logic [LANES-1:0]  visible;

  // blocks in flight
  slot_tag_t         offered_ctu;
  slot_tag_t         pending_ctu;
  slot_tag_t         merge_ctu;

  // read tokens
  logic              token1_valid;
  logic              token1_phase;
  logic              token1_rm_swap;
  logic              token1_cm_swap;
  logic              token1_text;
  logic              token1_pass;
  logic              token1_emit;
  logic              token1_first;
  logic              token1_last;
  logic [5:0]        token1_dx;
  logic [LANES-1:0]  token1_visible;
  logic              token2_valid;
  logic              token2_phase;
  logic              token2_rm_swap;
  logic              token2_cm_swap;
  logic              token2_text;
  logic              token2_pass;
  logic              token2_emit;
  logic              token2_first;
  logic              token2_last;
  logic [5:0]        token2_dx;
  logic [LANES-1:0]  token2_visible;

  // read alignment
  logic [127:0]      rm_low;
  logic [127:0]      rm_high;
  logic [127:0]      cm_low;
  logic [127:0]      cm_high;
  logic [127:0]      held_rm_low;
  logic [127:0]      held_rm_high;
  logic [127:0]      held_cm_low;
  logic [127:0]      held_cm_high;
  logic [63:0]       odd_rm_low;
  logic [63:0]       odd_rm_high;
  logic [63:0]       odd_cm_low;
  logic [63:0]       odd_cm_high;
  logic [255:0]      rm_stack;
  logic [255:0]      cm_stack;
  logic signed [7:0] token2_row;
  logic [2:0]        rm_shift;
  logic [2:0]        cm_shift;

  // Take a block, read both passes, then hand it to the merge stage
  assign blk_ready = state == EMPTY;
  assign reading = state == READ;
  assign read_go = reading && !tw_valid;
  assign read_last = read_phase && read_pair == 5'(LAST_PAIR) && (read_pass || !pending_text);
  assign survivor_take = survivor_valid && survivor_ready;
  assign to_merge = ((read_go && read_last) || state == DONE) && (!merge_valid || survivor_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= EMPTY;
      merge_valid <= 1'b0;
    end else begin
      case (state)
        EMPTY: begin
          if (blk_valid) begin
            state <= START;
          end
        end
        START: begin
          state <= READ;
        end
        READ: begin
          if (read_go && read_last && to_merge) begin
            state <= EMPTY;
          end else if (read_go && read_last) begin
            state <= DONE;
          end
        end
        default: begin
          if (to_merge) begin
            state <= EMPTY;
          end
        end
      endcase
      if (to_merge) begin
        merge_valid <= 1'b1;
      end else if (survivor_take) begin
        merge_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk_valid && blk_ready) begin
      pending_sig <= blk_sig;
      pending_text <= blk_text;
      pending_pos <= blk_pos;
      pending_buf <= blk_buf;
    end
    if (to_merge) begin
      merge_text <= pending_text;
      merge_pos <= pending_pos;
      merge_buf <= pending_buf;
    end
  end

  // Step through pairs A then B, 28 pairs a pass
  always_ff @(posedge clk) begin
    read_first <= state == START;
    if (state == START) begin
      read_pass <= 1'b0;
      read_pair <= '0;
      read_phase <= 1'b0;
    end else if (read_go) begin
      read_phase <= !read_phase;
      if (read_phase) begin
        read_pair <= read_pair + 5'd1;
        if (read_pair == 5'(LAST_PAIR)) begin
          read_pair <= '0;
          read_pass <= 1'b1;
        end
      end
    end
  end

  // Copy the map and the signature as the first read is presented.
  // A table write in this cycle delays the read but not the copy, so the
  // visibility bound holds.
  assign current_slot = pending_pos.ctu_x[0];
  assign current_ok = map_tag[current_slot] == {1'b1, pending_pos.parity, pending_pos.ctu_y, pending_pos.ctu_x};
  assign left_ok = pending_pos.ctu_x != '0
                && map_tag[!current_slot] == {1'b1, pending_pos.parity, pending_pos.ctu_y, pending_pos.ctu_x - 6'd1};

  always_ff @(posedge clk) begin
    if (reading && read_first) begin
      search_sig <= pending_sig;
      for (int r = 0; r < 8; r++) begin
        map_copy[r][7:0] <= left_ok ? map_bits[64 * (!current_slot) + 8 * r +: 8] : '0;
        map_copy[r][15:8] <= current_ok ? map_bits[64 * current_slot + 8 * r +: 8] : '0;
      end
    end
  end

  // Find the octets and macros of this read
  assign read_row = first_row(pending_text, read_pass);
  assign read_cm_row = read_row + 8'sd7;
  assign rm_octet = pending_pos.blk_y + 3'(read_row >>> 3);
  assign cm_octet = pending_pos.blk_y + 3'(read_cm_row >>> 3);
  assign pair_column = {pending_pos.ctu_x[0], pending_pos.blk_x, 2'b00} - 6'd24 + 6'(read_pair);
  assign rm_swap = rm_octet[0] ^ pair_column[0];
  assign cm_swap = cm_octet[0] ^ pair_column[0];
  assign rm_first = rm_octet + {1'b0, read_phase, 1'b0};
  assign cm_first = cm_octet + {1'b0, read_phase, 1'b0};

  // Skip octets that no lane uses
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rm_need[i] = 8 * i <= int'(read_row[2:0]) + RM_ROWS - 1;
      cm_need[i] = 8 * i <= int'(read_cm_row[2:0]) + LANES - 1;
    end
  end

  always_comb begin
    read_ce[0] = rm_need[{read_phase, rm_swap}];
    read_ce[1] = rm_need[{read_phase, !rm_swap}];
    read_ce[2] = cm_need[{read_phase, cm_swap}];
    read_ce[3] = cm_need[{read_phase, !cm_swap}];
    read_addr[7:0] = {pair_column, rm_swap ? rm_first[2:1] + 2'(rm_first[0]) : rm_first[2:1]};
    read_addr[15:8] = {pair_column, rm_swap ? rm_first[2:1] : rm_first[2:1] + 2'(rm_first[0])};
    read_addr[23:16] = {pair_column, cm_swap ? cm_first[2:1] + 2'(cm_first[0]) : cm_first[2:1]};
    read_addr[31:24] = {pair_column, cm_swap ? cm_first[2:1] : cm_first[2:1] + 2'(cm_first[0])};
  end

  // Give table writes the macros and hold the read
  assign tbl_ce = tw_valid ? 4'hf : (reading ? read_ce : 4'h0);
  assign tbl_we = {4{tw_valid}};
  assign tbl_addr = tw_valid ? tw_addr : read_addr;
  assign tbl_wdata = tw_data;

  // Mark the column that this read completes and its visible lanes
  assign emit = read_phase || read_pair != '0;
  assign column = {read_pair, 1'b0} - 6'(!read_phase);
  assign candidate = emit && column >= 6'(FILL_COLUMNS);

  // Column 0 lies 55 pixels left of the block, and the map copy holds the
  // left CTU in its first 64 pixel columns
  assign left_edge = {1'b0, pending_pos.blk_x, 3'b000} + 7'(column) + 7'(64 - 55);
  assign block_left = left_edge[6:3];
  assign block_right = 4'((left_edge + 7'd7) >> 3);
  assign block_top = 5'(pending_pos.blk_y) + 5'(read_row >>> 3);

  // Check the one to four blocks under each lane's candidate. The rows
  // above and below the CTU row read as zeros, so a lane reaching past it
  // is never visible.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      column_ok[r] = map_copy[r][block_left] && map_copy[r][block_right];
    end
    rows_ok = 4'({3'b000, column_ok, 3'b000} >> 5'(block_top + 5'sd3));
    for (int k = 0; k < LANES; k++) begin
      visible[k] = candidate
                && rows_ok[(int'(read_row[2:0]) + k) >> 3]
                && rows_ok[(int'(read_row[2:0]) + k + 7) >> 3]
                && (pending_text || k < GRAPHICS_LANES);
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (rst) begin
      token1_valid <= 1'b0;
      token2_valid <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      token1_valid <= read_go;
      token2_valid <= token1_valid;
      column_valid <= token2_valid && token2_emit;
    end
  end

  always_ff @(posedge clk) begin
    token1_phase <= read_phase;
    token1_rm_swap <= rm_swap;
    token1_cm_swap <= cm_swap;
    token1_text <= pending_text;
    token1_pass <= read_pass;
    token1_emit <= emit;
    token1_first <= candidate && column == 6'(FILL_COLUMNS) && !read_pass;
    token1_last <= read_last;
    token1_dx <= column - 6'(FILL_COLUMNS);
    token1_visible <= visible;
    token2_phase <= token1_phase;
    token2_rm_swap <= token1_rm_swap;
    token2_cm_swap <= token1_cm_swap;
    token2_text <= token1_text;
    token2_pass <= token1_pass;
    token2_emit <= token1_emit;
    token2_first <= token1_first;
    token2_last <= token1_last;
    token2_dx <= token1_dx;
    token2_visible <= token1_visible;
  end

  // Put the octets back in row order
  assign rm_low = token2_rm_swap ? tbl_rdata[255:128] : tbl_rdata[127:0];
  assign rm_high = token2_rm_swap ? tbl_rdata[127:0] : tbl_rdata[255:128];
  assign cm_low = token2_cm_swap ? tbl_rdata[511:384] : tbl_rdata[383:256];
  assign cm_high = token2_cm_swap ? tbl_rdata[383:256] : tbl_rdata[511:384];

  // Hold read A for both columns of the pair and read B for the odd one
  always_ff @(posedge clk) begin
    if (token2_valid && !token2_phase) begin
      held_rm_low <= rm_low;
      held_rm_high <= rm_high;
      held_cm_low <= cm_low;
      held_cm_high <= cm_high;
    end
    if (token2_valid && token2_phase) begin
      odd_rm_low <= rm_low[127:64];
      odd_rm_high <= rm_high[127:64];
      odd_cm_low <= cm_low[127:64];
      odd_cm_high <= cm_high[127:64];
    end
  end

  // Stack the column's 32 rows
  always_comb begin
    if (token2_phase) begin
      rm_stack = {rm_high[63:0], rm_low[63:0], held_rm_high[63:0], held_rm_low[63:0]};
      cm_stack = {cm_high[63:0], cm_low[63:0], held_cm_high[63:0], held_cm_low[63:0]};
    end else begin
      rm_stack = {odd_rm_high, odd_rm_low, held_rm_high[127:64], held_rm_low[127:64]};
      cm_stack = {odd_cm_high, odd_cm_low, held_cm_high[127:64], held_cm_low[127:64]};
    end
  end

  assign token2_row = first_row(token2_text, token2_pass);
  assign rm_shift = token2_row[2:0];
  assign cm_shift = 3'(token2_row + 8'sd7);

  // Register the rows of the lanes, lane 0 first
  always_ff @(posedge clk) begin
    column_rm <= rm_stack[8 * rm_shift +: RM_ROWS * 8];
    column_cm <= cm_stack[8 * cm_shift +: LANES * 8];
    column_first <= token2_first;
    column_last <= token2_last;
    column_text <= token2_text;
    column_pass <= token2_pass;
    column_dx <= token2_dx;
    column_visible <= token2_visible;
  end

  // Report the slots that blocks in flight use
  assign offered_ctu = {blk_valid, blk_pos.parity, blk_pos.ctu_y, blk_pos.ctu_x};
  assign pending_ctu = {state != EMPTY, pending_pos.parity, pending_pos.ctu_y, pending_pos.ctu_x};
  assign merge_ctu = {merge_valid, merge_pos.parity, merge_pos.ctu_y, merge_pos.ctu_x};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_busy[s] = uses_slot(map_tag[s], offered_ctu)
                  || uses_slot(map_tag[s], pending_ctu)
                  || uses_slot(map_tag[s], merge_ctu)
                  || uses_slot(map_tag[s], sad_ctu);
    end
  end

  assign search_idle = state == EMPTY && !merge_valid && !sad_ctu.valid;

  // Row of lane 0 relative to the block
  function automatic logic signed [7:0] first_row(logic text, logic pass);
    if (!text) begin
      return -8'sd4;
    end
    if (pass) begin
      return 8'(8 - LANES);
    end
    return 8'(8 - 2 * LANES);
  endfunction

  // A held block uses its own CTU and the left one
  function automatic logic uses_slot(slot_tag_t tag, slot_tag_t block);
    logic same_row;
    same_row = tag.valid && block.valid && tag.parity == block.parity && tag.ctu_y == block.ctu_y;
    return same_row && (tag.ctu_x == block.ctu_x || (block.ctu_x != '0 && tag.ctu_x == block.ctu_x - 6'd1));
  endfunction

  // Updates write two cycles in a row
  assert property (@(posedge clk) disable iff (rst) !($past(tw_valid) && !$past(tw_valid, 2)) || tw_valid);
  assert property (@(posedge clk) disable iff (rst) !($past(tw_valid) && $past(tw_valid, 2)) || !tw_valid);

endmodule
