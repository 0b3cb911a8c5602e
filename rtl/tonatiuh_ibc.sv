// tonatiuh-ibc top
module tonatiuh_ibc #(
  parameter int LANES = 8
) (
  // clocks and resets
  input  logic        clk,
  input  logic        ctl_clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,

  // source pixels
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [95:0] src_data,
  input  logic        src_sof,

  // vector out
  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [31:0] vec_data,

  // reconstructed luma
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  input  logic        rec_sof,

  // AXI4-Lite, control clock
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  import tonatiuh_pkg::*;

  // Resets
  logic rst;
  logic ctl_rst;

  reset_pipe u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  reset_pipe u_ctl_reset (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .rst   (ctl_rst)
  );

  // Control registers
  frame_cfg_t   cfg;
  logic         mbist_req;
  logic         mbist_hold;
  logic         src_idle;
  logic         search_idle;
  logic         rec_idle;
  logic [11:0]  mbist_result;
  logic [31:0]  vec_count;
  logic [31:0]  rec_count;

  axil_regs #(
    .LANES (LANES)
  ) u_axil_regs (
    .ctl_clk        (ctl_clk),
    .ctl_rst        (ctl_rst),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .cfg            (cfg),
    .mbist_req      (mbist_req),
    .src_idle       (src_idle),
    .search_idle    (search_idle),
    .rec_idle       (rec_idle),
    .mbist_hold     (mbist_hold),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_result   (mbist_result),
    .vec_count      (vec_count),
    .rec_count      (rec_count)
  );

  // Source path
  logic         ingress_idle;
  logic         ing_valid;
  logic         ing_ready;
  logic [95:0]  ing_data;
  logic [3:0]   ing_beat;
  blk_pos_t     ing_pos;
  logic         pal_valid;
  logic         pal_text;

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

  palette u_palette (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .ing_valid (ing_valid),
    .ing_ready (ing_ready),
    .ing_data  (ing_data),
    .ing_beat  (ing_beat),
    .pal_valid (pal_valid),
    .pal_text  (pal_text)
  );

  logic         blk_valid;
  logic         blk_ready;
  logic [127:0] blk_sig;
  logic         blk_text;
  blk_pos_t     blk_pos;
  logic         blk_buf;
  logic         src_buf_sel;
  logic [2:0]   src_row;
  logic [63:0]  src_luma;
  logic         buf_release;
  logic         buf_release_idx;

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

  // Search
  logic [127:0]           map_bits;
  slot_tag_t [1:0]        map_tag;
  logic                   tw_valid;
  logic [31:0]            tw_addr;
  logic [511:0]           tw_data;
  logic [3:0]             tbl_ce;
  logic [3:0]             tbl_we;
  logic [31:0]            tbl_addr;
  logic [511:0]           tbl_wdata;
  logic [511:0]           tbl_rdata;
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
  logic                   survivor_valid;
  logic                   survivor_ready;
  logic [3:0]             survivor_found;
  logic [31:0]            survivor_dy;
  logic [31:0]            survivor_dx;
  logic                   merge_text;
  blk_pos_t               merge_pos;
  logic                   merge_buf;
  slot_tag_t              sad_ctu;
  logic [1:0]             slot_busy;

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

  match_array #(
    .LANES (LANES)
  ) u_match_array (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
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
    .survivor_found (survivor_found),
    .survivor_dy    (survivor_dy),
    .survivor_dx    (survivor_dx)
  );

  // SAD check and vector out
  logic         sad_req;
  logic [6:0]   sad_x;
  logic [5:0]   sad_y;
  logic         sad_gnt;
  logic         sad_rvalid;
  logic [63:0]  sad_rdata;
  logic         res_valid;
  logic         res_ready;
  result_t      res_data;

  sad_check u_sad_check (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .survivor_valid  (survivor_valid),
    .survivor_ready  (survivor_ready),
    .survivor_found  (survivor_found),
    .survivor_dy     (survivor_dy),
    .survivor_dx     (survivor_dx),
    .merge_text      (merge_text),
    .merge_pos       (merge_pos),
    .merge_buf       (merge_buf),
    .sad_req         (sad_req),
    .sad_x           (sad_x),
    .sad_y           (sad_y),
    .sad_gnt         (sad_gnt),
    .sad_rvalid      (sad_rvalid),
    .sad_rdata       (sad_rdata),
    .src_buf_sel     (src_buf_sel),
    .src_row         (src_row),
    .src_luma        (src_luma),
    .buf_release     (buf_release),
    .buf_release_idx (buf_release_idx),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .sad_ctu         (sad_ctu)
  );

  vec_egress u_vec_egress (
    .clk       (clk),
    .rst       (rst),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data),
    .vec_count (vec_count)
  );

  // Reconstruction path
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
  logic [55:0]    upd_left_rdata;
  logic [63:0]    upd_above_rdata;
  logic           map_set;
  logic [6:0]     map_set_block;
  logic           map_clear;
  logic [7:0]     bank_ce;
  logic [7:0]     bank_we;
  logic [63:0]    bank_addr;
  logic [255:0]   bank_wdata;
  logic [255:0]   bank_rdata;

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

  luma_arb u_luma_arb (
    .clk             (clk),
    .rst             (rst),
    .wr_valid        (wr_valid),
    .wr_block        (wr_block),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .upd_read        (upd_read),
    .upd_left_block  (upd_left_block),
    .upd_left_row    (upd_left_row),
    .upd_above_block (upd_above_block),
    .upd_above_row   (upd_above_row),
    .upd_left_rdata  (upd_left_rdata),
    .upd_above_rdata (upd_above_rdata),
    .sad_req         (sad_req),
    .sad_x           (sad_x),
    .sad_y           (sad_y),
    .sad_gnt         (sad_gnt),
    .sad_rvalid      (sad_rvalid),
    .sad_rdata       (sad_rdata),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata)
  );

  recon_map u_recon_map (
    .clk           (clk),
    .rst           (rst),
    .retag         (retag),
    .retag_tag     (retag_tag),
    .map_set       (map_set),
    .map_set_block (map_set_block),
    .map_clear     (map_clear),
    .map_bits      (map_bits),
    .map_tag       (map_tag)
  );

  // Memory test
  logic       bist_sel;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wdata;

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

  // Luma banks L0 to L7
  ram_256x32 u_bank_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[7:0]),
    .wdata      (bank_wdata[31:0]),
    .rdata      (bank_rdata[31:0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ram_256x32 u_bank_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[15:8]),
    .wdata      (bank_wdata[63:32]),
    .rdata      (bank_rdata[63:32]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ram_256x32 u_bank_2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[23:16]),
    .wdata      (bank_wdata[95:64]),
    .rdata      (bank_rdata[95:64]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ram_256x32 u_bank_3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[31:24]),
    .wdata      (bank_wdata[127:96]),
    .rdata      (bank_rdata[127:96]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ram_256x32 u_bank_4 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[4]),
    .we         (bank_we[4]),
    .addr       (bank_addr[39:32]),
    .wdata      (bank_wdata[159:128]),
    .rdata      (bank_rdata[159:128]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ram_256x32 u_bank_5 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[5]),
    .we         (bank_we[5]),
    .addr       (bank_addr[47:40]),
    .wdata      (bank_wdata[191:160]),
    .rdata      (bank_rdata[191:160]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ram_256x32 u_bank_6 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[6]),
    .we         (bank_we[6]),
    .addr       (bank_addr[55:48]),
    .wdata      (bank_wdata[223:192]),
    .rdata      (bank_rdata[223:192]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ram_256x32 u_bank_7 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[7]),
    .we         (bank_we[7]),
    .addr       (bank_addr[63:56]),
    .wdata      (bank_wdata[255:224]),
    .rdata      (bank_rdata[255:224]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // Signature tables S0 to S3
  ram_256x128 u_table_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (tbl_ce[0]),
    .we         (tbl_we[0]),
    .addr       (tbl_addr[7:0]),
    .wdata      (tbl_wdata[127:0]),
    .rdata      (tbl_rdata[127:0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ram_256x128 u_table_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (tbl_ce[1]),
    .we         (tbl_we[1]),
    .addr       (tbl_addr[15:8]),
    .wdata      (tbl_wdata[255:128]),
    .rdata      (tbl_rdata[255:128]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ram_256x128 u_table_2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (tbl_ce[2]),
    .we         (tbl_we[2]),
    .addr       (tbl_addr[23:16]),
    .wdata      (tbl_wdata[383:256]),
    .rdata      (tbl_rdata[383:256]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ram_256x128 u_table_3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (tbl_ce[3]),
    .we         (tbl_we[3]),
    .addr       (tbl_addr[31:24]),
    .wdata      (tbl_wdata[511:384]),
    .rdata      (tbl_rdata[511:384]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // Drive the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
