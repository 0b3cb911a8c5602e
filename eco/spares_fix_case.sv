// Frame geometry write check
module spares_fix_case (
  // write path, taken from revision 1.2's netlist
  input  logic       strobe0_load,
  input  logic       size_select,
  input  logic [2:0] start_terms,
  input  logic       start_load,
  input  logic       height_load,
  input  logic       height_top_load,
  input  logic       address_listed,
  input  logic [5:0] data_low_n,
  input  logic       data_6,
  input  logic [2:0] data_17_19_n,
  input  logic       data_24_n,
  input  logic       data_held,
  input  logic [4:0] port_data_n,
  input  logic [4:0] entry_data_n,

  // frame registers, from their QN pins or buffers after them
  input  logic [6:0] width_n,
  input  logic [8:0] height_n,
  input  logic [5:0] start_row_tap,

  // gated replacements of the nets above
  output logic       strobe0_load_gated,
  output logic       start_load_gated,
  output logic       height_load_gated,
  output logic       height_top_load_gated,
  output logic       address_listed_gated
);

  // START_CTU_ROW is taken after the buffers that keep its loads off its core clock paths, and bit 3's
  // buffer is the one that keeps the polarity.
  localparam logic [5:0] START_ROW_INVERTED = 6'b110111;

  logic [6:0] width;
  logic [8:0] height;
  logic [5:0] start_row;
  logic [6:0] data_width;
  logic [8:0] data_height;
  logic [4:0] data_mid;
  logic [6:0] merged_width;
  logic [8:0] merged_height;
  logic [5:0] merged_row;
  logic       start_select;
  logic       width_bad;
  logic       row_bad;
  logic       error;

  assign width = ~width_n;
  assign height = ~height_n;
  assign start_row = start_row_tap ^ START_ROW_INVERTED;

  // Rebuild the written bytes
  // Bits 16 and 20 to 23 exist only split into the port register and the skid entries' part, so each is
  // rebuilt as in the netlist: the port register counts when no entry is held.
  assign data_mid = ~((port_data_n | {5{data_held}}) & entry_data_n);
  assign data_width = {data_6, ~data_low_n};
  assign data_height = {~data_24_n, data_mid[4:1], ~data_17_19_n, data_mid[0]};

  // Merge them by wstrb, through the loads' own enables
  assign merged_width = strobe0_load ? data_width : width;
  assign merged_height[7:0] = height_load ? data_height[7:0] : height[7:0];
  assign merged_height[8] = height_top_load ? data_height[8] : height[8];
  assign merged_row = start_load ? data_width[5:0] : start_row;

  // Check the ranges
  // The netlist decodes FRAME_START only together with write_now and wstrb[0], so the address is taken from the
  // decode's three factors, to check a write without byte 0 as well.
  assign start_select = &start_terms;
  assign width_bad = merged_width == 7'd0 || merged_width > 7'd64;
  assign row_bad = {merged_row, 3'b000} >= merged_height;
  assign error = (size_select && (width_bad || row_bad)) || (start_select && row_bad);

  // Hold the registers and answer SLVERR on an error
  assign strobe0_load_gated = strobe0_load && !error;
  assign start_load_gated = start_load && !error;
  assign height_load_gated = height_load && !error;
  assign height_top_load_gated = height_top_load && !error;
  assign address_listed_gated = address_listed && !error;

endmodule
