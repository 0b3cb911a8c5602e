// Vector output
module vec_egress
  import tonatiuh_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // results from sad_check
  input  logic        res_valid,
  output logic        res_ready,
  input  result_t     res_data,

  // vector port
  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [31:0] vec_data,

  output logic [31:0] vec_count
);

  // vec_ready reaches only the output register's load enable. The buffer
  // learns of a load one cycle later and skips the entry that was taken.
  logic    load;
  logic    load_sampled;
  logic    available_sampled;
  logic    valid_sampled;
  logic    taken;
  logic    available;
  result_t entry [2];
  logic [1:0] count;
  logic    head;
  logic [1:0] waiting;
  logic    push;

  assign load = !vec_valid || vec_ready;
  assign taken = load_sampled && available_sampled;
  assign waiting = count - {1'b0, taken};
  assign available = (waiting != 2'd0);
  assign res_ready = (waiting != 2'd2);
  assign push = res_valid && res_ready;

  // Output register
  always_ff @(posedge clk) begin
    if (load)
      vec_data <= entry[head ^ taken];
  end

  always_ff @(posedge clk) begin
    if (rst)
      vec_valid <= 1'b0;
    else if (load)
      vec_valid <= available;
  end

  // Result buffer
  always_ff @(posedge clk) begin
    if (push)
      entry[head ^ count[0]] <= res_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      head <= 1'b0;
      available_sampled <= 1'b0;
      valid_sampled <= 1'b0;
    end else begin
      count <= waiting + {1'b0, push};
      head <= head ^ taken;
      available_sampled <= available;
      valid_sampled <= vec_valid;
    end
  end

  // Keep the load enable free of the reset term
  always_ff @(posedge clk) begin
    load_sampled <= load;
  end

  // Count results sent
  always_ff @(posedge clk) begin
    if (rst)
      vec_count <= 32'd0;
    else if (load_sampled && valid_sampled)
      vec_count <= vec_count + 32'd1;
  end

endmodule
