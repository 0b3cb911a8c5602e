// Luma bank arbiter
module luma_arb (
  input  logic         clk,
  input  logic         rst,

  // reconstruction writes from rec_ingress
  input  logic         wr_valid,
  input  logic [3:0]   wr_block,
  input  logic [5:0]   wr_row,
  input  logic [63:0]  wr_data,

  // neighbour reads from sig_update
  input  logic         upd_read,
  input  logic [3:0]   upd_left_block,
  input  logic [5:0]   upd_left_row,
  input  logic [3:0]   upd_above_block,
  input  logic [5:0]   upd_above_row,
  output logic [55:0]  upd_left_rdata,
  output logic [63:0]  upd_above_rdata,

  // SAD row reads from sad_check
  input  logic         sad_req,
  input  logic [6:0]   sad_x,
  input  logic [5:0]   sad_y,
  output logic         sad_gnt,
  output logic         sad_rvalid,
  output logic [63:0]  sad_rdata,

  // bank wrappers
  output logic [7:0]   bank_ce,
  output logic [7:0]   bank_we,
  output logic [63:0]  bank_addr,
  output logic [255:0] bank_wdata,
  input  logic [255:0] bank_rdata
);

  logic [7:0]  write_hit;
  logic [7:0]  left_hit;
  logic [7:0]  above_hit;
  logic [7:0]  sad_need;
  logic [7:0]  bank_busy;
  logic [4:0]  sad_group;
  logic [1:0]  sad_high;
  logic [1:0]  sad_high_next;
  logic        sad_third;

  logic [1:0]  sad_pending;
  logic [1:0]  upd_pending;
  logic [4:0]  sad_shift [2];
  logic [1:0]  left_pair [2];
  logic [1:0]  above_pair [2];
  logic [311:0] rdata_wrapped;
  logic [183:0] rotate_16;
  logic [119:0] rotate_8;
  logic [87:0]  rotate_4;
  logic [71:0]  rotate_2;

  // Find the banks of each request
  assign sad_group = sad_x[6:2];
  assign sad_third = sad_x[1:0] != 2'd0;
  assign sad_high = sad_group[4:3];
  assign sad_high_next = sad_group[4:3] + 2'd1;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_hit[bank] = wr_valid & (wr_block[1:0] == 2'(bank / 2));
      left_hit[bank] = upd_read & (upd_left_block[1:0] == 2'(bank / 2));
      above_hit[bank] = upd_read & (upd_above_block[1:0] == 2'(bank / 2));
      sad_need[bank] = (3'(bank) == sad_group[2:0])
                     | (3'(bank) == sad_group[2:0] + 3'd1)
                     | (sad_third & (3'(bank) == sad_group[2:0] + 3'd2));
    end
  end

  // Grant a SAD row only when none of its banks is taken
  assign bank_busy = write_hit | left_hit | above_hit;
  assign sad_gnt = sad_req & ~|(sad_need & bank_busy);

  // Drive the banks, writes first, then neighbour reads, then SAD reads
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_ce[bank] = bank_busy[bank] | (sad_gnt & sad_need[bank]);
      bank_we[bank] = write_hit[bank];
      if (write_hit[bank]) begin
        bank_addr[8 * bank +: 8] = {wr_row, wr_block[3:2]};
      end else if (left_hit[bank]) begin
        bank_addr[8 * bank +: 8] = {upd_left_row, upd_left_block[3:2]};
      end else if (above_hit[bank]) begin
        bank_addr[8 * bank +: 8] = {upd_above_row, upd_above_block[3:2]};
      end else if (3'(bank) < sad_group[2:0]) begin
        bank_addr[8 * bank +: 8] = {sad_y, sad_high_next};
      end else begin
        bank_addr[8 * bank +: 8] = {sad_y, sad_high};
      end
    end
  end

  assign bank_wdata = {4{wr_data}};

  // Track reads until their data leaves the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      sad_pending <= 2'b00;
      sad_rvalid <= 1'b0;
    end else begin
      sad_pending <= {sad_pending[0], sad_gnt};
      sad_rvalid <= sad_pending[1];
    end
  end

  always_ff @(posedge clk) begin
    upd_pending <= {upd_pending[0], upd_read};
    sad_shift[0] <= sad_x[4:0];
    sad_shift[1] <= sad_shift[0];
    left_pair[0] <= upd_left_block[1:0];
    left_pair[1] <= left_pair[0];
    above_pair[0] <= upd_above_block[1:0];
    above_pair[1] <= above_pair[0];
  end

  // Rotate the 32 pixels of the banks so that pixel k is column x + k,
  // coarse steps first, so that each step keeps only the bytes still needed
  assign rdata_wrapped = {bank_rdata[55:0], bank_rdata};
  assign rotate_16 = sad_shift[1][4] ? rdata_wrapped[128 +: 184] : rdata_wrapped[0 +: 184];
  assign rotate_8 = sad_shift[1][3] ? rotate_16[64 +: 120] : rotate_16[0 +: 120];
  assign rotate_4 = sad_shift[1][2] ? rotate_8[32 +: 88] : rotate_8[0 +: 88];
  assign rotate_2 = sad_shift[1][1] ? rotate_4[16 +: 72] : rotate_4[0 +: 72];

  always_ff @(posedge clk) begin
    sad_rdata <= sad_shift[1][0] ? rotate_2[8 +: 64] : rotate_2[0 +: 64];
  end

  // Capture neighbour rows only, so that SAD reads leave the updater still
  always_ff @(posedge clk) begin
    if (upd_pending[1]) begin
      upd_left_rdata <= bank_rdata[64 * left_pair[1] + 8 +: 56];
      upd_above_rdata <= bank_rdata[64 * above_pair[1] +: 64];
    end
  end

  // Reconstruction writes never meet neighbour reads
  assert property (@(posedge clk) disable iff (rst) !(wr_valid && upd_read));

endmodule
