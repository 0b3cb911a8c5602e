// Luma bank wrapper
module ram_256x32 (
  input  logic          clk,
  input  logic          test_mode,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [31:0]   wdata,
  output logic [31:0]   rdata,
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_wdata
);

  logic          ce_q;
  logic          we_q;
  logic [7:0]    addr_q;
  logic [31:0]   wdata_q;
  logic [31:0]   macro_rdata;

  // Capture the selected request
  always_ff @(posedge clk) begin
    if (bist_sel) begin
      ce_q <= bist_ce;
      we_q <= bist_we;
      addr_q <= bist_addr;
      wdata_q <= {32{bist_wdata}};
    end else begin
      ce_q <= ce;
      we_q <= we;
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce_q && !test_mode),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // Bypass the macro in scan test
  assign rdata = test_mode ? wdata_q : macro_rdata;

endmodule
