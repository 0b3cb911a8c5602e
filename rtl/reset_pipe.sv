// Reset pipeline
module reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_port;

  // Register the pin, then invert
  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
    rst <= !rst_n_port;
  end

endmodule
