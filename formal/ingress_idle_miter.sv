// Source ingress against its mutant, beside the reconstruction side
module ingress_idle_miter
  import tonatiuh_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            src_valid,
  input  logic [95:0]     src_data,
  input  logic            src_sof,
  input  frame_cfg_t      cfg,
  input  logic            mbist_hold,
  input  logic            ing_ready,
  input  logic            rec_valid,
  input  logic [63:0]     rec_data,
  input  logic            rec_sof,
  input  logic [1:0]      slot_busy,
  input  slot_tag_t [1:0] map_tag,
  input  logic [55:0]     upd_left_rdata,
  input  logic [63:0]     upd_above_rdata
);

  // source side
  logic        src_ready [2];
  logic        ingress_idle [2];
  logic        ing_valid [2];
  logic [95:0] ing_data [2];
  logic [3:0]  ing_beat [2];
  blk_pos_t    ing_pos [2];

  // reconstruction side
  logic           rec_ready;
  logic           rec_idle;
  logic [31:0]    rec_count;
  logic           retag;
  slot_tag_t      retag_tag;
  logic           wr_valid;
  logic           wr_first;
  logic [3:0]     wr_block;
  logic [5:0]     wr_row;
  logic [63:0]    wr_data;
  logic           block_done;
  logic [6:0]     block_index;
  logic [511:0]   row_buffer;
  logic           upd_busy;
  logic [2:0]     upd_hold;
  logic           upd_read;
  logic [3:0]     upd_left_block;
  logic [5:0]     upd_left_row;
  logic [3:0]     upd_above_block;
  logic [5:0]     upd_above_row;
  logic           tw_valid;
  logic [31:0]    tw_addr;
  logic [511:0]   tw_data;
  logic           map_set;
  logic [6:0]     map_set_block;

  src_ingress u_original (
    .clk          (clk),
    .rst          (rst),
    .src_valid    (src_valid),
    .src_ready    (src_ready[0]),
    .src_data     (src_data),
    .src_sof      (src_sof),
    .cfg          (cfg),
    .mbist_hold   (mbist_hold),
    .ingress_idle (ingress_idle[0]),
    .ing_valid    (ing_valid[0]),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data[0]),
    .ing_beat     (ing_beat[0]),
    .ing_pos      (ing_pos[0])
  );

  src_ingress_mutant u_mutant (
    .clk          (clk),
    .rst          (rst),
    .src_valid    (src_valid),
    .src_ready    (src_ready[1]),
    .src_data     (src_data),
    .src_sof      (src_sof),
    .cfg          (cfg),
    .mbist_hold   (mbist_hold),
    .ingress_idle (ingress_idle[1]),
    .ing_valid    (ing_valid[1]),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data[1]),
    .ing_beat     (ing_beat[1]),
    .ing_pos      (ing_pos[1])
  );

  rec_ingress u_rec_ingress (
    .clk         (clk),
    .rst         (rst),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_sof     (rec_sof),
    .cfg         (cfg),
    .mbist_hold  (mbist_hold),
    .rec_idle    (rec_idle),
    .rec_count   (rec_count),
    .slot_busy   (slot_busy),
    .map_tag     (map_tag),
    .retag       (retag),
    .retag_tag   (retag_tag),
    .wr_valid    (wr_valid),
    .wr_first    (wr_first),
    .wr_block    (wr_block),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .block_done  (block_done),
    .block_index (block_index),
    .row_buffer  (row_buffer),
    .upd_busy    (upd_busy),
    .upd_hold    (upd_hold)
  );

  sig_update u_sig_update (
    .clk             (clk),
    .rst             (rst),
    .block_done      (block_done),
    .block_index     (block_index),
    .row_buffer      (row_buffer),
    .wr_valid        (wr_valid),
    .wr_first        (wr_first),
    .wr_data         (wr_data),
    .upd_busy        (upd_busy),
    .upd_hold        (upd_hold),
    .upd_read        (upd_read),
    .upd_left_block  (upd_left_block),
    .upd_left_row    (upd_left_row),
    .upd_above_block (upd_above_block),
    .upd_above_row   (upd_above_row),
    .upd_left_rdata  (upd_left_rdata),
    .upd_above_rdata (upd_above_rdata),
    .tw_valid        (tw_valid),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .map_set         (map_set),
    .map_set_block   (map_set_block)
  );

  // Compare the outputs in every cycle. ingress_idle reaches only the
  // engine's idle term, src_idle && search_idle && rec_idle (memory test
  // start and STATUS busy), through sig_gen's src_idle, so it is compared
  // inside that term. mbist_hold is left free, which covers every order of
  // requests and test ends.
  always_comb begin
    assert (src_ready[0] == src_ready[1]);
    assert (ing_valid[0] == ing_valid[1]);
    assert (ing_data[0] == ing_data[1]);
    assert (ing_beat[0] == ing_beat[1]);
    assert (ing_pos[0] == ing_pos[1]);
    assert ((ingress_idle[0] && rec_idle) == (ingress_idle[1] && rec_idle));
  end

endmodule
