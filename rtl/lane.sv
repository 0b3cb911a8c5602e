// Match lane
module lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         active,

  // column of the sweep
  input  logic         column_valid,
  input  logic [63:0]  row_means,
  input  logic [7:0]   column_mean,
  input  logic [127:0] search_sig,

  // candidate in the insert stage
  input  logic         insert,
  input  logic         clear,
  input  logic         candidate_pass,
  input  logic [5:0]   candidate_dx,

  // head of the best four
  input  logic         pop,
  output logic         head_valid,
  output logic [11:0]  head_score,
  output logic         head_pass,
  output logic [5:0]   head_dx
);

  logic             gated_clk;
  logic [7:0]       window [7];
  logic [7:0]       column_means [8];
  logic [7:0]       differences [16];
  logic [3:0][9:0]  quad_sums;
  logic [3:0][9:0]  quad_sums_q;
  logic [11:0]      score;
  logic             list_valid [4];
  logic [11:0]      list_score [4];
  logic             list_pass [4];
  logic [5:0]       list_dx [4];
  logic             better [4];

  // Gate the lane clock
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Slide the column-mean window
  always_ff @(posedge gated_clk) begin
    if (column_valid) begin
      for (int j = 0; j < 6; j++) begin
        window[j] <= window[j + 1];
      end
      window[6] <= column_mean;
    end
  end

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      column_means[j] = window[j];
    end
    column_means[7] = column_mean;
  end

  // Take the absolute differences and add them in fours
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      differences[i] = absolute_difference(search_sig[8 * i +: 8], row_means[8 * i +: 8]);
      differences[8 + i] = absolute_difference(search_sig[64 + 8 * i +: 8], column_means[i]);
    end
    for (int q = 0; q < 4; q++) begin
      quad_sums[q] = 10'(differences[4 * q]) + 10'(differences[4 * q + 1])
                   + 10'(differences[4 * q + 2]) + 10'(differences[4 * q + 3]);
    end
  end

  always_ff @(posedge gated_clk) begin
    quad_sums_q <= quad_sums;
  end

  // Finish the score
  always_ff @(posedge gated_clk) begin
    score <= 12'(quad_sums_q[0]) + 12'(quad_sums_q[1]) + 12'(quad_sums_q[2]) + 12'(quad_sums_q[3]);
  end

  // Insert the candidate after every entry with a lower or equal score.
  // Candidates reach a lane in scan order, so ties keep that order.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      better[i] = !list_valid[i] || score < list_score[i];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      list_valid[0] <= insert;
      list_score[0] <= score;
      list_pass[0] <= candidate_pass;
      list_dx[0] <= candidate_dx;
      for (int i = 1; i < 4; i++) begin
        list_valid[i] <= 1'b0;
      end
    end else if (insert) begin
      if (better[0]) begin
        list_valid[0] <= 1'b1;
        list_score[0] <= score;
        list_pass[0] <= candidate_pass;
        list_dx[0] <= candidate_dx;
      end
      for (int i = 1; i < 4; i++) begin
        if (better[i - 1]) begin
          list_valid[i] <= list_valid[i - 1];
          list_score[i] <= list_score[i - 1];
          list_pass[i] <= list_pass[i - 1];
          list_dx[i] <= list_dx[i - 1];
        end else if (better[i]) begin
          list_valid[i] <= 1'b1;
          list_score[i] <= score;
          list_pass[i] <= candidate_pass;
          list_dx[i] <= candidate_dx;
        end
      end
    end else if (pop) begin
      for (int i = 0; i < 3; i++) begin
        list_valid[i] <= list_valid[i + 1];
        list_score[i] <= list_score[i + 1];
        list_pass[i] <= list_pass[i + 1];
        list_dx[i] <= list_dx[i + 1];
      end
      list_valid[3] <= 1'b0;
    end
  end

  assign head_valid = list_valid[0];
  assign head_score = list_score[0];
  assign head_pass = list_pass[0];
  assign head_dx = list_dx[0];

  function automatic logic [7:0] absolute_difference(logic [7:0] a, logic [7:0] b);
    return a > b ? a - b : b - a;
  endfunction

endmodule
