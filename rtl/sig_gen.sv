// Source signature and luma buffers
module sig_gen
  import tonatiuh_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // beats from src_ingress
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [95:0]  ing_data,
  input  logic [3:0]   ing_beat,
  input  blk_pos_t     ing_pos,
  input  logic         ingress_idle,
  output logic         src_idle,

  // class from palette
  input  logic         pal_valid,
  input  logic         pal_text,

  // block to search_ctl
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [127:0] blk_sig,
  output logic         blk_text,
  output blk_pos_t     blk_pos,
  output logic         blk_buf,

  // source luma to sad_check
  input  logic         src_buf_sel,
  input  logic [2:0]   src_row,
  output logic [63:0]  src_luma,
  input  logic         buf_release,
  input  logic         buf_release_idx
);

  logic move;
  logic [7:0] luma [4];

  assign move = ing_valid && ing_ready;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      luma[k] = ing_data[24 * k +: 8];
    end
  end

  // Buffer allocation
  logic [1:0] used;
  logic       filling;
  logic       fill_buf;
  logic       free_buf;
  logic       write_buf;

  assign ing_ready = filling || !used[0] || !used[1];
  assign free_buf = used[0];
  assign write_buf = (ing_beat == 4'd0) ? free_buf : fill_buf;
  assign src_idle = ingress_idle && (used == 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= 2'b00;
      filling <= 1'b0;
    end else begin
      if (buf_release)
        used[buf_release_idx] <= 1'b0;
      if (move && ing_beat == 4'd0) begin
        used[free_buf] <= 1'b1;
        filling <= 1'b1;
      end
      if (move && ing_beat == 4'd15)
        filling <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move && ing_beat == 4'd0)
      fill_buf <= free_buf;
  end

  // Store the beat's luma
  logic [63:0] buffer [2][8];

  // Write each half row by constant index, because Yosys reads a variable
  // part-select into an unpacked array differently from simulators.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 8; r++) begin
        if (move && write_buf == 1'(b) && ing_beat[3:1] == 3'(r)) begin
          if (ing_beat[0])
            buffer[b][r][63:32] <= {luma[3], luma[2], luma[1], luma[0]};
          else
            buffer[b][r][31:0] <= {luma[3], luma[2], luma[1], luma[0]};
        end
      end
    end
  end

  assign src_luma = buffer[src_buf_sel][src_row];

  // Accumulate row and column sums
  logic [9:0]  beat_sum;
  logic [9:0]  row_partial;
  logic [7:0]  row_rounded;
  logic [7:0]  row_mean [8];
  logic [10:0] column_sum [8];

  assign beat_sum = {2'd0, luma[0]} + {2'd0, luma[1]} + {2'd0, luma[2]} + {2'd0, luma[3]};
  assign row_rounded = 8'(({1'b0, row_partial} + {1'b0, beat_sum} + 11'd4) >> 3);

  always_ff @(posedge clk) begin
    if (move) begin
      if (!ing_beat[0])
        row_partial <= beat_sum;
      else
        row_mean[ing_beat[3:1]] <= row_rounded;
      for (int k = 0; k < 4; k++) begin
        if (ing_beat[3:1] == 3'd0)
          column_sum[4 * ing_beat[0] + k] <= {3'd0, luma[k]};
        else
          column_sum[4 * ing_beat[0] + k] <= column_sum[4 * ing_beat[0] + k] + {3'd0, luma[k]};
      end
    end
  end

  // Hold the finished block until the output register is free
  logic     pending;
  logic     pending_text;
  blk_pos_t pending_pos;
  logic     pending_buf;
  logic     load;

  assign load = pending && (!blk_valid || blk_ready);

  always_ff @(posedge clk) begin
    if (move && ing_beat == 4'd15) begin
      pending_pos <= ing_pos;
      pending_buf <= fill_buf;
    end
    if (pal_valid)
      pending_text <= pal_text;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      blk_valid <= 1'b0;
    end else begin
      if (move && ing_beat == 4'd15)
        pending <= 1'b1;
      else if (load)
        pending <= 1'b0;
      if (load)
        blk_valid <= 1'b1;
      else if (blk_ready)
        blk_valid <= 1'b0;
    end
  end

  // Load the means, rounding the column sums on the way
  // The class arrives in the first pending cycle, so it is taken straight
  // from palette when the load happens then.
  logic [7:0] column_rounded [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      column_rounded[j] = 8'((column_sum[j] + 11'd4) >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < 8; i++) begin
        blk_sig[8 * i +: 8] <= row_mean[i];
        blk_sig[64 + 8 * i +: 8] <= column_rounded[i];
      end
      blk_text <= pal_valid ? pal_text : pending_text;
      blk_pos <= pending_pos;
      blk_buf <= pending_buf;
    end
  end

endmodule
