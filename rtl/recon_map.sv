// Reconstructed-block map
module recon_map
  import tonatiuh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // slot retag from rec_ingress
  input  logic                  retag,
  input  slot_tag_t             retag_tag,

  // block done from sig_update
  input  logic                  map_set,
  input  logic [6:0]            map_set_block,

  // end of a memory test
  input  logic                  map_clear,

  output logic [127:0]          map_bits,
  output slot_tag_t [1:0]       map_tag
);

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic       take;
    slot_tag_t  tag;
    logic [63:0] bits;

    assign take = retag & (retag_tag.ctu_x[0] == 1'(slot));

    // Update the tag
    always_ff @(posedge clk) begin
      if (rst | map_clear) begin
        tag.valid <= 1'b0;
      end else if (take) begin
        tag <= retag_tag;
      end
    end

    // Clear the bits on reset, after a memory test or with a new CTU
    always_ff @(posedge clk) begin
      for (int block = 0; block < 64; block++) begin
        if (rst | map_clear | take) begin
          bits[block] <= 1'b0;
        end else if (map_set & (map_set_block == 7'(64 * slot + block))) begin
          bits[block] <= 1'b1;
        end
      end
    end

    assign map_tag[slot] = tag;
    assign map_bits[64 * slot +: 64] = bits;
  end

endmodule
