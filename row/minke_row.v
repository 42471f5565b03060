// Three minke engines abutted west to east, as in a row of the trigger chip

module minke_row (
  input          clk,
  input          rst_n,
  input  [146:0] ring_in,
  output [146:0] ring_out,
  input  [30:0]  res_in,
  output [30:0]  res_out,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  wire [146:0] ring_01;
  wire [146:0] ring_12;
  wire [30:0]  res_01;
  wire [30:0]  res_12;
  wire [7:0]   scan_01;
  wire [7:0]   scan_12;

  // The eight scan chains run through the row from u0 to u2, as the chip strings them.
  minke u0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_in(ring_in),
    .ring_out(ring_01),
    .res_in(res_in),
    .res_out(res_01),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_01)
  );

  minke u1 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_in(ring_01),
    .ring_out(ring_12),
    .res_in(res_01),
    .res_out(res_12),
    .scan_en(scan_en),
    .scan_in(scan_01),
    .scan_out(scan_12)
  );

  minke u2 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_in(ring_12),
    .ring_out(ring_out),
    .res_in(res_12),
    .res_out(res_out),
    .scan_en(scan_en),
    .scan_in(scan_12),
    .scan_out(scan_out)
  );

endmodule
