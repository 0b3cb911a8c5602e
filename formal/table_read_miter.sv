// Search control and table S0 against their mutant
module table_read_miter
  import tonatiuh_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                blk_valid,
  input  logic [127:0]        blk_sig,
  input  logic                blk_text,
  input  blk_pos_t            blk_pos,
  input  logic                blk_buf,
  input  logic [127:0]        map_bits,
  input  slot_tag_t [1:0]     map_tag,
  input  logic                tw_valid,
  input  logic [31:0]         tw_addr,
  input  logic [511:0]        tw_data,
  input  logic [511:128]      tbl_rdata_high,
  input  logic [127:0]        s0_word,
  input  logic [127:0]        s0_other,
  input  logic                bist_request,
  input  logic                bist_ce,
  input  logic                survivor_valid,
  input  logic                survivor_ready,
  input  slot_tag_t           sad_ctu
);

  localparam int LANES = 8;

  logic [511:0]         tbl_rdata [2];
  logic                 blk_ready [2];
  logic [3:0]           tbl_ce [2];
  logic [3:0]           tbl_we [2];
  logic [31:0]          tbl_addr [2];
  logic [511:0]         tbl_wdata [2];
  logic                 column_valid [2];
  logic [(LANES+7)*8-1:0] column_rm [2];
  logic [LANES*8-1:0]   column_cm [2];
  logic                 column_first [2];
  logic                 column_last [2];
  logic                 column_text [2];
  logic                 column_pass [2];
  logic [5:0]           column_dx [2];
  logic [LANES-1:0]     column_visible [2];
  logic [127:0]         search_sig [2];
  logic                 merge_text [2];
  blk_pos_t             merge_pos [2];
  logic                 merge_buf [2];
  logic [1:0]           slot_busy [2];
  logic                 search_idle [2];
  logic                 s0_ce [2];
  logic [127:0]         s0_rdata [2];
  logic                 bist_sel;

  // Keep the memory test off the cycles with a search read, which
  // test_read_check proves of the design
  assign bist_sel = bist_request && !u_original.read_go;

  // Model S0 behind its wrapper for each copy, in function mode (test_mode
  // at 0). Both copies write the same words, so they hold the same
  // contents, and a read that both make at one edge returns one word
  // (s0_word). A read that only the mutant makes returns any word.
  for (genvar i = 0; i < 2; i++) begin : g_table
    always_ff @(posedge clk) begin
      s0_ce[i] <= bist_sel ? bist_ce : tbl_ce[i][0];
      if (s0_ce[i]) begin
        s0_rdata[i] <= (i == 0 || s0_ce[0]) ? s0_word : s0_other;
      end
    end

    assign tbl_rdata[i] = {tbl_rdata_high, s0_rdata[i]};
  end

  search_ctl #(
    .LANES (LANES)
  ) u_original (
    .clk            (clk),
    .rst            (rst),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready[0]),
    .blk_sig        (blk_sig),
    .blk_text       (blk_text),
    .blk_pos        (blk_pos),
    .blk_buf        (blk_buf),
    .map_bits       (map_bits),
    .map_tag        (map_tag),
    .tw_valid       (tw_valid),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .tbl_ce         (tbl_ce[0]),
    .tbl_we         (tbl_we[0]),
    .tbl_addr       (tbl_addr[0]),
    .tbl_wdata      (tbl_wdata[0]),
    .tbl_rdata      (tbl_rdata[0]),
    .column_valid   (column_valid[0]),
    .column_rm      (column_rm[0]),
    .column_cm      (column_cm[0]),
    .column_first   (column_first[0]),
    .column_last    (column_last[0]),
    .column_text    (column_text[0]),
    .column_pass    (column_pass[0]),
    .column_dx      (column_dx[0]),
    .column_visible (column_visible[0]),
    .search_sig     (search_sig[0]),
    .survivor_valid (survivor_valid),
    .survivor_ready (survivor_ready),
    .merge_text     (merge_text[0]),
    .merge_pos      (merge_pos[0]),
    .merge_buf      (merge_buf[0]),
    .sad_ctu        (sad_ctu),
    .slot_busy      (slot_busy[0]),
    .search_idle    (search_idle[0])
  );

  search_ctl_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk            (clk),
    .rst            (rst),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready[1]),
    .blk_sig        (blk_sig),
    .blk_text       (blk_text),
    .blk_pos        (blk_pos),
    .blk_buf        (blk_buf),
    .map_bits       (map_bits),
    .map_tag        (map_tag),
    .tw_valid       (tw_valid),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .tbl_ce         (tbl_ce[1]),
    .tbl_we         (tbl_we[1]),
    .tbl_addr       (tbl_addr[1]),
    .tbl_wdata      (tbl_wdata[1]),
    .tbl_rdata      (tbl_rdata[1]),
    .column_valid   (column_valid[1]),
    .column_rm      (column_rm[1]),
    .column_cm      (column_cm[1]),
    .column_first   (column_first[1]),
    .column_last    (column_last[1]),
    .column_text    (column_text[1]),
    .column_pass    (column_pass[1]),
    .column_dx      (column_dx[1]),
    .column_visible (column_visible[1]),
    .search_sig     (search_sig[1]),
    .survivor_valid (survivor_valid),
    .survivor_ready (survivor_ready),
    .merge_text     (merge_text[1]),
    .merge_pos      (merge_pos[1]),
    .merge_buf      (merge_buf[1]),
    .sad_ctu        (sad_ctu),
    .slot_busy      (slot_busy[1]),
    .search_idle    (search_idle[1])
  );

  // Compare every output in every cycle, S0's enable aside, which may only
  // add reads, and the row means of columns that are not valid, which
  // lane_column_miter shows no lane uses
  always_comb begin
    assert (blk_ready[0] == blk_ready[1]);
    assert (tbl_ce[0][3:1] == tbl_ce[1][3:1]);
    assert (tbl_ce[0][0] == tbl_ce[1][0] || (tbl_ce[1][0] && !tbl_we[1][0]));
    assert (tbl_we[0] == tbl_we[1]);
    assert (tbl_addr[0] == tbl_addr[1]);
    assert (tbl_wdata[0] == tbl_wdata[1]);
    assert (column_valid[0] == column_valid[1]);
    assert (!column_valid[0] || column_rm[0] == column_rm[1]);
    assert (column_cm[0] == column_cm[1]);
    assert (column_first[0] == column_first[1]);
    assert (column_last[0] == column_last[1]);
    assert (column_text[0] == column_text[1]);
    assert (column_pass[0] == column_pass[1]);
    assert (column_dx[0] == column_dx[1]);
    assert (column_visible[0] == column_visible[1]);
    assert (search_sig[0] == search_sig[1]);
    assert (merge_text[0] == merge_text[1]);
    assert (merge_pos[0] == merge_pos[1]);
    assert (merge_buf[0] == merge_buf[1]);
    assert (slot_busy[0] == slot_busy[1]);
    assert (search_idle[0] == search_idle[1]);
  end

endmodule
