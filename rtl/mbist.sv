// Memory test controller
module mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // requests
  input  logic         mbist_start,
  input  logic         mbist_req,

  // engine handshake
  output logic         mbist_hold,
  input  logic         src_idle,
  input  logic         search_idle,
  input  logic         rec_idle,
  output logic         map_clear,

  // wrapper test access
  output logic         bist_sel,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic         bist_wdata,
  input  logic [255:0] bank_rdata,
  input  logic [511:0] tbl_rdata,

  // result
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic [11:0]  mbist_result
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    RUN,
    DRAIN,
    CLEAR
  } state_t;

  state_t state;

  // Register the pin and take rising requests
  logic start_port;
  logic start_last;
  logic req_last;
  logic request;

  always_ff @(posedge clk) begin
    start_port <= mbist_start;
    start_last <= start_port;
    req_last <= mbist_req;
  end

  assign request = (start_port && !start_last) || (mbist_req && !req_last);

  // Clock the controller only around a test
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (request || state != IDLE || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // March C- sequence
  // Elements 0 to 5: w0, up (r0, w1), up (r1, w0), down (r0, w1),
  // down (r1, w0), r0. Elements 1 to 4 alternate a read and a write.
  logic [2:0] element;
  logic       second;
  logic       down;
  logic       element_last;
  logic       next_down;
  logic       paired;
  logic       drain_last;

  assign down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign paired = (element != 3'd0) && (element != 3'd5);
  assign element_last = (bist_addr == (down ? 8'd0 : 8'd255)) && (second || !paired);

  assign bist_sel = (state == RUN);
  assign bist_ce = bist_sel;
  assign bist_we = (element == 3'd0) || (paired && second);
  assign bist_wdata = (element == 3'd1) || (element == 3'd3);
  assign mbist_hold = (state != IDLE);
  assign map_clear = (state == CLEAR);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (request)
            state <= WAIT;
        WAIT:
          if (src_idle && search_idle && rec_idle) begin
            state <= RUN;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
          end
        RUN:
          if (element == 3'd5 && element_last)
            state <= DRAIN;
        DRAIN:
          if (drain_last)
            state <= CLEAR;
        default: begin
          state <= IDLE;
          mbist_done <= 1'b1;
          mbist_fail <= |mbist_result;
        end
      endcase
    end
  end

  // Step the address, keeping it where the direction turns
  always_ff @(posedge gated_clk) begin
    if (state != RUN) begin
      element <= 3'd0;
      second <= 1'b0;
      bist_addr <= 8'd0;
    end else begin
      second <= paired && !second;
      if (!paired || second) begin
        if (element_last) begin
          element <= element + 3'd1;
          if (next_down == down)
            bist_addr <= down ? bist_addr - 8'd1 : bist_addr + 8'd1;
        end else begin
          bist_addr <= down ? bist_addr - 8'd1 : bist_addr + 8'd1;
        end
      end
    end
  end

  // Compare the read data two cycles after the request
  logic       read_issue;
  logic       read_expect;
  logic [1:0] read_valid;
  logic [1:0] read_one;
  logic [11:0] mismatch;

  assign read_issue = bist_sel && !bist_we;
  assign read_expect = (element == 3'd2) || (element == 3'd4);
  assign drain_last = !read_valid[0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= 2'b00;
    end else begin
      read_valid <= {read_valid[0], read_issue};
    end
    read_one <= {read_one[0], read_expect};
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      mismatch[bank] = read_one[1] ? !(&bank_rdata[32 * bank +: 32]) : |bank_rdata[32 * bank +: 32];
    end
    for (int table_index = 0; table_index < 4; table_index++) begin
      mismatch[8 + table_index] = read_one[1] ? !(&tbl_rdata[128 * table_index +: 128]) : |tbl_rdata[128 * table_index +: 128];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || (state == WAIT))
      mbist_result <= 12'd0;
    else if (read_valid[1])
      mbist_result <= mbist_result | mismatch;
  end

endmodule
