// Lane inserts follow valid columns
module lane_insert_check (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 column_valid,
  input  logic [(8+7)*8-1:0]   column_rm,
  input  logic [8*8-1:0]       column_cm,
  input  logic                 column_first,
  input  logic                 column_last,
  input  logic                 column_text,
  input  logic                 column_pass,
  input  logic [5:0]           column_dx,
  input  logic [7:0]           column_visible,
  input  logic [127:0]         search_sig,
  input  logic                 survivor_ready
);

  localparam int LANES = 8;

  logic        survivor_valid;
  logic [3:0]  survivor_found;
  logic [31:0] survivor_dy;
  logic [31:0] survivor_dx;
  logic [1:0]  valid_after;

  match_array #(
    .LANES (LANES)
  ) u_match_array (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .column_valid   (column_valid),
    .column_rm      (column_rm),
    .column_cm      (column_cm),
    .column_first   (column_first),
    .column_last    (column_last),
    .column_text    (column_text),
    .column_pass    (column_pass),
    .column_dx      (column_dx),
    .column_visible (column_visible),
    .search_sig     (search_sig),
    .survivor_valid (survivor_valid),
    .survivor_ready (survivor_ready),
    .survivor_found (survivor_found),
    .survivor_dy    (survivor_dy),
    .survivor_dx    (survivor_dx)
  );

  // Follow each valid column for two edges
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_after <= 2'b00;
    end else begin
      valid_after <= {valid_after[0], column_valid};
    end
  end

  always_comb begin
    assert (!(|u_match_array.insert || u_match_array.clear) || valid_after[1]);
  end

endmodule
