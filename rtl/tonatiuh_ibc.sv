// tonatiuh-ibc top
module tonatiuh_ibc #(
  parameter int LANES = 12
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

endmodule
