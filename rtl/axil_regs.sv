// Control registers
module axil_regs
  import tonatiuh_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        ctl_clk,
  input  logic        ctl_rst,

  // AXI4-Lite slave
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

  // configuration and test request
  output frame_cfg_t  cfg,
  output logic        mbist_req,

  // core domain status, read on timed paths
  input  logic        src_idle,
  input  logic        search_idle,
  input  logic        rec_idle,
  input  logic        mbist_hold,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [11:0] mbist_result,
  input  logic [31:0] vec_count,
  input  logic [31:0] rec_count
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h004;
  localparam logic [11:0] ADDR_FRAME_START = 12'h008;
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_MBIST_RESULT = 12'h014;
  localparam logic [11:0] ADDR_VEC_COUNT = 12'h018;
  localparam logic [11:0] ADDR_REC_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_CONFIG = 12'h020;

  logic write_now;
  logic read_now;

  // Port registers
  logic        aw_port_valid;
  logic [11:0] aw_port_addr;
  logic        w_port_valid;
  logic [35:0] w_port_data;
  logic        ar_port_valid;
  logic [11:0] ar_port_addr;

  always_ff @(posedge ctl_clk) begin
    aw_port_valid <= s_axil_awvalid;
    aw_port_addr <= s_axil_awaddr;
    w_port_valid <= s_axil_wvalid;
    w_port_data <= {s_axil_wstrb, s_axil_wdata};
    ar_port_valid <= s_axil_arvalid;
    ar_port_addr <= s_axil_araddr;
  end

  // Write address skid buffer
  logic        aw_ready_sampled;
  logic        aw_in;
  logic [11:0] aw_entry [2];
  logic [1:0]  aw_count;
  logic        aw_head;
  logic        aw_held;
  logic [11:0] aw_addr;
  logic        aw_push;
  logic        aw_pop;
  logic [1:0]  aw_occupancy;

  assign aw_in = aw_port_valid && aw_ready_sampled;
  assign aw_held = aw_in || (aw_count != 2'd0);
  assign aw_addr = (aw_count != 2'd0) ? aw_entry[aw_head] : aw_port_addr;
  assign aw_pop = write_now && (aw_count != 2'd0);
  assign aw_push = aw_in && ((aw_count != 2'd0) || !write_now);
  assign aw_occupancy = aw_count + {1'b0, aw_in} - {1'b0, write_now};

  always_ff @(posedge ctl_clk) begin
    if (aw_push)
      aw_entry[aw_head ^ aw_count[0]] <= aw_port_addr;
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      aw_ready_sampled <= 1'b0;
      aw_count <= 2'd0;
      aw_head <= 1'b0;
      s_axil_awready <= 1'b0;
    end else begin
      aw_ready_sampled <= s_axil_awready;
      aw_count <= aw_count + {1'b0, aw_push} - {1'b0, aw_pop};
      aw_head <= aw_head ^ aw_pop;
      s_axil_awready <= ({1'b0, aw_occupancy} + {2'd0, s_axil_awready} <= 3'd1);
    end
  end

  // Write data skid buffer
  logic        w_ready_sampled;
  logic        w_in;
  logic [35:0] w_entry [2];
  logic [1:0]  w_count;
  logic        w_head;
  logic        w_held;
  logic [35:0] w_data;
  logic        w_push;
  logic        w_pop;
  logic [1:0]  w_occupancy;

  assign w_in = w_port_valid && w_ready_sampled;
  assign w_held = w_in || (w_count != 2'd0);
  assign w_data = (w_count != 2'd0) ? w_entry[w_head] : w_port_data;
  assign w_pop = write_now && (w_count != 2'd0);
  assign w_push = w_in && ((w_count != 2'd0) || !write_now);
  assign w_occupancy = w_count + {1'b0, w_in} - {1'b0, write_now};

  always_ff @(posedge ctl_clk) begin
    if (w_push)
      w_entry[w_head ^ w_count[0]] <= w_port_data;
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      w_ready_sampled <= 1'b0;
      w_count <= 2'd0;
      w_head <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      w_ready_sampled <= s_axil_wready;
      w_count <= w_count + {1'b0, w_push} - {1'b0, w_pop};
      w_head <= w_head ^ w_pop;
      s_axil_wready <= ({1'b0, w_occupancy} + {2'd0, s_axil_wready} <= 3'd1);
    end
  end

  // Read address skid buffer
  logic        ar_ready_sampled;
  logic        ar_in;
  logic [11:0] ar_entry [2];
  logic [1:0]  ar_count;
  logic        ar_head;
  logic        ar_held;
  logic [11:0] ar_addr;
  logic        ar_push;
  logic        ar_pop;
  logic [1:0]  ar_occupancy;

  assign ar_in = ar_port_valid && ar_ready_sampled;
  assign ar_held = ar_in || (ar_count != 2'd0);
  assign ar_addr = (ar_count != 2'd0) ? ar_entry[ar_head] : ar_port_addr;
  assign ar_pop = read_now && (ar_count != 2'd0);
  assign ar_push = ar_in && ((ar_count != 2'd0) || !read_now);
  assign ar_occupancy = ar_count + {1'b0, ar_in} - {1'b0, read_now};

  always_ff @(posedge ctl_clk) begin
    if (ar_push)
      ar_entry[ar_head ^ ar_count[0]] <= ar_port_addr;
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ar_ready_sampled <= 1'b0;
      ar_count <= 2'd0;
      ar_head <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      ar_ready_sampled <= s_axil_arready;
      ar_count <= ar_count + {1'b0, ar_push} - {1'b0, ar_pop};
      ar_head <= ar_head ^ ar_pop;
      s_axil_arready <= ({1'b0, ar_occupancy} + {2'd0, s_axil_arready} <= 3'd1);
    end
  end

  // Response slots
  // bready and rready reach only the output registers' load enables. A slot
  // keeps each response until the cycle after the load that took it.
  logic       b_load;
  logic       b_load_sampled;
  logic       b_available_sampled;
  logic       b_slot_valid;
  logic [1:0] b_slot_resp;
  logic       b_waiting;
  logic       b_available;
  logic [1:0] b_next;
  logic [1:0] write_resp;

  logic        r_load;
  logic        r_load_sampled;
  logic        r_available_sampled;
  logic        r_slot_valid;
  logic [33:0] r_slot;
  logic        r_waiting;
  logic        r_available;
  logic [33:0] r_next;
  logic [33:0] read_result;

  assign b_load = !s_axil_bvalid || s_axil_bready;
  assign b_waiting = b_slot_valid && !(b_load_sampled && b_available_sampled);
  assign b_available = b_waiting || write_now;
  assign b_next = b_waiting ? b_slot_resp : write_resp;

  assign r_load = !s_axil_rvalid || s_axil_rready;
  assign r_waiting = r_slot_valid && !(r_load_sampled && r_available_sampled);
  assign r_available = r_waiting || read_now;
  assign r_next = r_waiting ? r_slot : read_result;

  // Perform a write, and a read when no write is performed
  assign write_now = aw_held && w_held && !b_waiting;
  assign read_now = ar_held && !r_waiting && !write_now;

  always_ff @(posedge ctl_clk) begin
    if (b_load)
      s_axil_bresp <= b_next;
    if (r_load)
      {s_axil_rresp, s_axil_rdata} <= r_next;
    if (write_now)
      b_slot_resp <= write_resp;
    if (read_now)
      r_slot <= read_result;
    b_load_sampled <= b_load;
    r_load_sampled <= r_load;
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      b_slot_valid <= 1'b0;
      r_slot_valid <= 1'b0;
      b_available_sampled <= 1'b0;
      r_available_sampled <= 1'b0;
    end else begin
      if (b_load)
        s_axil_bvalid <= b_available;
      if (r_load)
        s_axil_rvalid <= r_available;
      b_slot_valid <= b_available;
      r_slot_valid <= r_available;
      b_available_sampled <= b_available;
      r_available_sampled <= r_available;
    end
  end

  // Registers
  logic [11:0] write_addr;
  // Reserved bits and byte lanes have no storage
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_addr = aw_addr;
  assign {write_strobe, write_data} = w_data;

  always_comb begin
    case (write_addr)
      ADDR_ID,
      ADDR_FRAME_SIZE,
      ADDR_FRAME_START,
      ADDR_MBIST_CTRL,
      ADDR_STATUS,
      ADDR_MBIST_RESULT,
      ADDR_VEC_COUNT,
      ADDR_REC_COUNT,
      ADDR_CONFIG:
        write_resp = OKAY;
      default:
        write_resp = SLVERR;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      cfg.width_ctus <= 7'd60;
      cfg.height_blocks <= 9'd270;
      cfg.start_ctu_row <= 6'd0;
    end else if (write_now) begin
      if (write_addr == ADDR_FRAME_SIZE) begin
        if (write_strobe[0])
          cfg.width_ctus <= write_data[6:0];
        if (write_strobe[2])
          cfg.height_blocks[7:0] <= write_data[23:16];
        if (write_strobe[3])
          cfg.height_blocks[8] <= write_data[24];
      end
      if (write_addr == ADDR_FRAME_START && write_strobe[0])
        cfg.start_ctu_row <= write_data[5:0];
    end
  end

  // Request a memory test for one cycle
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst)
      mbist_req <= 1'b0;
    else
      mbist_req <= write_now && write_addr == ADDR_MBIST_CTRL && write_strobe[0] && write_data[0];
  end

  // Read data and response
  logic engine_busy;

  assign engine_busy = !(src_idle && search_idle && rec_idle);

  always_comb begin
    read_result = {OKAY, 32'd0};
    case (ar_addr)
      ADDR_ID:
        read_result[31:0] = 32'h1BC0_0100;
      ADDR_FRAME_SIZE:
        read_result[31:0] = {7'd0, cfg.height_blocks, 9'd0, cfg.width_ctus};
      ADDR_FRAME_START:
        read_result[31:0] = {26'd0, cfg.start_ctu_row};
      ADDR_MBIST_CTRL:
        read_result[31:0] = 32'd0;
      ADDR_STATUS:
        read_result[31:0] = {28'd0, mbist_fail, mbist_done, mbist_hold, engine_busy};
      ADDR_MBIST_RESULT:
        read_result[31:0] = {20'd0, mbist_result};
      ADDR_VEC_COUNT:
        read_result[31:0] = vec_count;
      ADDR_REC_COUNT:
        read_result[31:0] = rec_count;
      ADDR_CONFIG:
        read_result[31:0] = {28'd0, 4'(LANES)};
      default:
        read_result[33:32] = SLVERR;
    endcase
  end

endmodule
