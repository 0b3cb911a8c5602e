// Scan shift through every chain of the netlist
`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int CYCLES = 1400;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  sent [CYCLES];
  logic [CHAINS-1:0]  seen [CYCLES];
  integer             length;
  integer             inverted;
  integer             found;
  integer             failures = 0;

  // Shift mode: scan enable and test mode at 1, both clock ports on the scan clock
  tonatiuh_ibc dut (
    .clk (clk), .ctl_clk (clk), .rst_n (1'b1), .ctl_rst_n (1'b1),
    .src_valid (1'b0), .src_ready (), .src_data ('0), .src_sof (1'b0),
    .vec_valid (), .vec_ready (1'b0), .vec_data (),
    .rec_valid (1'b0), .rec_ready (), .rec_data ('0), .rec_sof (1'b0),
    .s_axil_awvalid (1'b0), .s_axil_awready (), .s_axil_awaddr ('0),
    .s_axil_wvalid (1'b0), .s_axil_wready (), .s_axil_wdata ('0), .s_axil_wstrb ('0),
    .s_axil_bvalid (), .s_axil_bready (1'b0), .s_axil_bresp (),
    .s_axil_arvalid (1'b0), .s_axil_arready (), .s_axil_araddr ('0),
    .s_axil_rvalid (), .s_axil_rready (1'b0), .s_axil_rdata (), .s_axil_rresp (),
    .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .mbist_start (1'b0), .mbist_done (), .mbist_fail ()
  );

  always #2.5 clk = ~clk;

  // Shift random bits in and record what comes out
  initial begin
    $display("shifting %0d cycles into %0d chains", CYCLES, CHAINS);
    for (int t = 0; t < CYCLES; t++) begin
      scan_in = $urandom;
      sent[t] = scan_in;
      @(posedge clk);
      #1;
      seen[t] = scan_out;
    end

    // Find each chain's length and polarity from the first delay that explains its whole output
    for (int c = 0; c < CHAINS; c++) begin
      found = 0;
      for (int d = 1; d < CYCLES - 200 && !found; d++) begin
        for (int p = 0; p < 2 && !found; p++) begin
          found = 1;
          for (int t = d; t < CYCLES; t++) begin
            if (seen[t - 1][c] !== (sent[t - d][c] ^ p[0]))
              found = 0;
          end
          if (found) begin
            length = d;
            inverted = p;
          end
        end
      end
      if (found)
        $display("chain %2d length %0d inverted %0d", c, length, inverted);
      else begin
        $display("chain %2d broken: no delay explains its output", c);
        failures++;
      end
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d chains broken", failures);
    $finish;
  end
endmodule
