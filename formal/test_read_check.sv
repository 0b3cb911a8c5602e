// No memory test access meets a search read
module test_read_check
  import tonatiuh_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            src_valid,
  input  logic [95:0]     src_data,
  input  logic            src_sof,
  input  frame_cfg_t      cfg,
  input  logic            pal_valid,
  input  logic            pal_text,
  input  logic            src_buf_sel,
  input  logic [2:0]      src_row,
  input  logic            release_request,
  input  logic            buf_release_idx,
  input  logic [127:0]    map_bits,
  input  slot_tag_t [1:0] map_tag,
  input  logic            tw_valid,
  input  logic [31:0]     tw_addr,
  input  logic [511:0]    tw_data,
  input  logic [511:0]    tbl_rdata,
  input  logic [255:0]    bank_rdata,
  input  logic            survivor_valid,
  input  logic            survivor_ready,
  input  slot_tag_t       sad_ctu,
  input  logic            mbist_start,
  input  logic            mbist_req,
  input  logic            rec_idle
);

  localparam int LANES = 8;

  // source port
  logic                   src_ready;
  logic                   ingress_idle;
  logic                   ing_valid;
  logic                   ing_ready;
  logic [95:0]            ing_data;
  logic [3:0]             ing_beat;
  blk_pos_t               ing_pos;
  logic                   src_idle;

  // blocks
  logic                   blk_valid;
  logic                   blk_ready;
  logic [127:0]           blk_sig;
  logic                   blk_text;
  blk_pos_t               blk_pos;
  logic                   blk_buf;
  logic [63:0]            src_luma;
  logic                   buf_release;
  logic                   holding;

  // search
  logic [3:0]             tbl_ce;
  logic [3:0]             tbl_we;
  logic [31:0]            tbl_addr;
  logic [511:0]           tbl_wdata;
  logic                   column_valid;
  logic [(LANES+7)*8-1:0] column_rm;
  logic [LANES*8-1:0]     column_cm;
  logic                   column_first;
  logic                   column_last;
  logic                   column_text;
  logic                   column_pass;
  logic [5:0]             column_dx;
  logic [LANES-1:0]       column_visible;
  logic [127:0]           search_sig;
  logic                   merge_text;
  blk_pos_t               merge_pos;
  logic                   merge_buf;
  logic [1:0]             slot_busy;
  logic                   search_idle;

  // memory test
  logic                   mbist_hold;
  logic                   map_clear;
  logic                   bist_sel;
  logic                   bist_ce;
  logic                   bist_we;
  logic [7:0]             bist_addr;
  logic                   bist_wdata;
  logic                   mbist_done;
  logic                   mbist_fail;
  logic [11:0]            mbist_result;

  src_ingress u_src_ingress (
    .clk          (clk),
    .rst          (rst),
    .src_valid    (src_valid),
    .src_ready    (src_ready),
    .src_data     (src_data),
    .src_sof      (src_sof),
    .cfg          (cfg),
    .mbist_hold   (mbist_hold),
    .ingress_idle (ingress_idle),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data),
    .ing_beat     (ing_beat),
    .ing_pos      (ing_pos)
  );

  // Release only a buffer whose block has left sig_gen, which
  // source_path_check proves
  assign holding = (u_sig_gen.filling && u_sig_gen.fill_buf == buf_release_idx)
                || (u_sig_gen.pending && u_sig_gen.pending_buf == buf_release_idx)
                || (blk_valid && blk_buf == buf_release_idx);
  assign buf_release = release_request && !holding;

  sig_gen u_sig_gen (
    .clk             (clk),
    .rst             (rst),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_data        (ing_data),
    .ing_beat        (ing_beat),
    .ing_pos         (ing_pos),
    .ingress_idle    (ingress_idle),
    .src_idle        (src_idle),
    .pal_valid       (pal_valid),
    .pal_text        (pal_text),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_sig         (blk_sig),
    .blk_text        (blk_text),
    .blk_pos         (blk_pos),
    .blk_buf         (blk_buf),
    .src_buf_sel     (src_buf_sel),
    .src_row         (src_row),
    .src_luma        (src_luma),
    .buf_release     (buf_release),
    .buf_release_idx (buf_release_idx)
  );

  search_ctl #(
    .LANES (LANES)
  ) u_search_ctl (
    .clk            (clk),
    .rst            (rst),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_sig        (blk_sig),
    .blk_text       (blk_text),
    .blk_pos        (blk_pos),
    .blk_buf        (blk_buf),
    .map_bits       (map_bits),
    .map_tag        (map_tag),
    .tw_valid       (tw_valid),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .tbl_ce         (tbl_ce),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata      (tbl_rdata),
    .column_valid   (column_valid),
    .column_rm      (column_rm),
    .column_cm      (column_cm),
    .column_first   (column_first),
    .column_last    (column_last),
    .column_text    (column_text),
    .column_pass    (column_pass),
    .column_dx      (column_dx),
    .column_visible (column_visible),
    .search_sig     (search_sig),
    .survivor_valid (survivor_valid),
    .survivor_ready (survivor_ready),
    .merge_text     (merge_text),
    .merge_pos      (merge_pos),
    .merge_buf      (merge_buf),
    .sad_ctu        (sad_ctu),
    .slot_busy      (slot_busy),
    .search_idle    (search_idle)
  );

  mbist u_mbist (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .mbist_start  (mbist_start),
    .mbist_req    (mbist_req),
    .mbist_hold   (mbist_hold),
    .src_idle     (src_idle),
    .search_idle  (search_idle),
    .rec_idle     (rec_idle),
    .map_clear    (map_clear),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bank_rdata   (bank_rdata),
    .tbl_rdata    (tbl_rdata),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_result (mbist_result)
  );

  always_comb begin
    assert (!(bist_sel && u_search_ctl.read_go));
  end

endmodule
