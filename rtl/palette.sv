// Palette classifier
module palette (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // beats from src_ingress
  input  logic        ing_valid,
  input  logic        ing_ready,
  input  logic [95:0] ing_data,
  input  logic [3:0]  ing_beat,

  // class to sig_gen
  output logic        pal_valid,
  output logic        pal_text
);

  logic move;
  logic first;
  logic gated_clk;

  assign move = ing_valid && ing_ready;
  assign first = (ing_beat == 4'd0);

  // Clock the table only on beats
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (move || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Color table
  logic [23:0] colors [8];
  logic [3:0]  color_count;
  logic        overflow;
  logic [23:0] pixel [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pixel[k] = ing_data[24 * k +: 24];
    end
  end

  // Compare the pixels with the table and with each other
  logic [3:0] known;
  logic [3:0] repeated;
  logic [3:0] fresh;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      known[k] = 1'b0;
      for (int e = 0; e < 8; e++) begin
        if (!first && 4'(e) < color_count && colors[e] == pixel[k])
          known[k] = 1'b1;
      end
      repeated[k] = 1'b0;
      for (int j = 0; j < 3; j++) begin
        if (j < k && pixel[j] == pixel[k])
          repeated[k] = 1'b1;
      end
      fresh[k] = !known[k] && !repeated[k];
    end
  end

  // Give each new color the next free entry
  logic [3:0] base;
  logic [3:0] slot [4];
  logic [3:0] total;
  logic       overflow_next;

  assign base = first ? 4'd0 : color_count;

  always_comb begin
    slot[0] = base;
    for (int k = 1; k < 4; k++) begin
      slot[k] = slot[k - 1] + {3'd0, fresh[k - 1]};
    end
  end

  assign total = slot[3] + {3'd0, fresh[3]};
  assign overflow_next = (!first && overflow) || (total > 4'd8);

  always_ff @(posedge gated_clk) begin
    if (move) begin
      for (int e = 0; e < 8; e++) begin
        for (int k = 0; k < 4; k++) begin
          if (fresh[k] && slot[k] == 4'(e))
            colors[e] <= pixel[k];
        end
      end
      color_count <= total;
      overflow <= overflow_next;
      pal_text <= !overflow_next;
    end
  end

  // Flag the class after the last beat
  always_ff @(posedge clk) begin
    if (rst)
      pal_valid <= 1'b0;
    else
      pal_valid <= move && (ing_beat == 4'd15);
  end

endmodule
