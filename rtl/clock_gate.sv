// Integrated clock gate of the kit, with the scan enable on its test pin. ICGx2: each gate drives a BUFx24
// subtree root, and the x2 cell took about 7 ps off that stage in the clock-tree trials (run record
// *Clock tree*, section *Context gate split by unit*).
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
