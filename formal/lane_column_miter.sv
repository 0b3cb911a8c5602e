// Match lane with the row means of idle columns free
module lane_column_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         active,
  input  logic         column_valid,
  input  logic [63:0]  row_means,
  input  logic [63:0]  idle_row_means [2],
  input  logic [7:0]   column_mean,
  input  logic [127:0] search_sig,
  input  logic         insert_request,
  input  logic         clear_request,
  input  logic         candidate_pass,
  input  logic [5:0]   candidate_dx,
  input  logic         pop
);

  logic        score_valid;
  logic        insert_valid;
  logic        insert;
  logic        clear;
  logic [63:0] lane_row_means [2];
  logic        head_valid [2];
  logic [11:0] head_score [2];
  logic        head_pass [2];
  logic [5:0]  head_dx [2];

  // Insert and clear only two edges after a valid column, as match_array
  // does, which lane_insert_check proves
  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
      insert_valid <= 1'b0;
    end else begin
      score_valid <= column_valid;
      insert_valid <= score_valid;
    end
  end

  assign insert = insert_request && insert_valid;
  assign clear = clear_request && insert_valid;

  for (genvar i = 0; i < 2; i++) begin : g_lane
    assign lane_row_means[i] = column_valid ? row_means : idle_row_means[i];

    lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .active         (active),
      .column_valid   (column_valid),
      .row_means      (lane_row_means[i]),
      .column_mean    (column_mean),
      .search_sig     (search_sig),
      .insert         (insert),
      .clear          (clear),
      .candidate_pass (candidate_pass),
      .candidate_dx   (candidate_dx),
      .pop            (pop),
      .head_valid     (head_valid[i]),
      .head_score     (head_score[i]),
      .head_pass      (head_pass[i]),
      .head_dx        (head_dx[i])
    );
  end

  // Compare every output in every cycle
  always_comb begin
    assert (head_valid[0] == head_valid[1]);
    assert (head_score[0] == head_score[1]);
    assert (head_pass[0] == head_pass[1]);
    assert (head_dx[0] == head_dx[1]);
  end

endmodule
