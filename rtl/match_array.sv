// Match array
module match_array #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // columns from search_ctl
  input  logic                     column_valid,
  input  logic [(LANES+7)*8-1:0]   column_rm,
  input  logic [LANES*8-1:0]       column_cm,
  input  logic                     column_first,
  input  logic                     column_last,
  input  logic                     column_text,
  input  logic                     column_pass,
  input  logic [5:0]               column_dx,
  input  logic [LANES-1:0]         column_visible,
  input  logic [127:0]             search_sig,

  // survivors to sad_check
  output logic                     survivor_valid,
  input  logic                     survivor_ready,
  output logic [3:0]               survivor_found,
  output logic [31:0]              survivor_dy,
  output logic [31:0]              survivor_dx
);

  // Graphics searches use the first eight lanes
  localparam int GRAPHICS_LANES = 8;

  logic               score_valid;
  logic               score_first;
  logic               score_last;
  logic               score_text;
  logic               score_pass;
  logic [5:0]         score_dx;
  logic [LANES-1:0]   score_visible;
  logic               insert_valid;
  logic               insert_first;
  logic               insert_last;
  logic               insert_text;
  logic               insert_pass;
  logic [5:0]         insert_dx;
  logic [LANES-1:0]   insert_visible;
  logic               clear;
  logic [LANES-1:0]   insert;
  logic [LANES-1:0]   active;
  logic [LANES-1:0]   pop;
  logic [LANES-1:0]   head_valid;
  logic [LANES*12-1:0] head_score;
  logic [LANES-1:0]   head_pass;
  logic [LANES*6-1:0] head_dx;

  // Carry the column beside the lane pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
      insert_valid <= 1'b0;
    end else begin
      score_valid <= column_valid;
      insert_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    score_first <= column_first;
    score_last <= column_last;
    score_text <= column_text;
    score_pass <= column_pass;
    score_dx <= column_dx;
    score_visible <= column_visible;
    insert_first <= score_first;
    insert_last <= score_last;
    insert_text <= score_text;
    insert_pass <= score_pass;
    insert_dx <= score_dx;
    insert_visible <= score_visible;
  end

  assign clear = insert_valid && insert_first;
  assign insert = insert_valid ? insert_visible : '0;

  // Clock a lane only while it has work
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      active[k] = pop[k] || clear || insert[k]
               || (column_valid && (column_text || k < GRAPHICS_LANES))
               || (score_valid && (score_text || k < GRAPHICS_LANES));
    end
  end

  // Lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .active         (active[k]),
      .column_valid   (column_valid),
      .row_means      (column_rm[8 * k +: 64]),
      .column_mean    (column_cm[8 * k +: 8]),
      .search_sig     (search_sig),
      .insert         (insert[k]),
      .clear          (clear),
      .candidate_pass (insert_pass),
      .candidate_dx   (insert_dx),
      .pop            (pop[k]),
      .head_valid     (head_valid[k]),
      .head_score     (head_score[12 * k +: 12]),
      .head_pass      (head_pass[k]),
      .head_dx        (head_dx[6 * k +: 6])
    );
  end

  // Best four of the search
  best_merge #(
    .LANES (LANES)
  ) u_best_merge (
    .clk            (clk),
    .rst            (rst),
    .start          (insert_valid && insert_last),
    .text           (insert_text),
    .head_valid     (head_valid),
    .head_score     (head_score),
    .head_pass      (head_pass),
    .head_dx        (head_dx),
    .pop            (pop),
    .survivor_valid (survivor_valid),
    .survivor_ready (survivor_ready),
    .survivor_found (survivor_found),
    .survivor_dy    (survivor_dy),
    .survivor_dx    (survivor_dx)
  );

  // Lane lists are popped only between searches
  assert property (@(posedge clk) disable iff (rst) !(|pop && (clear || |insert)));

endmodule
