// Clock-gate monitor for minke_tb, kept out of sign-off's bench, which may not reach inside the engine.
// make gate-monitor builds minke_tb with this file and runs every run. Each monitor counts the rising edges of one
// clock-gate cell while minke_tb.gate_watch is high and fails the run, when it falls, on any edge. It is bound to
// the kit's cell, which the RTL's clock_gate instantiates, so that it finds every gate, and it must follow
// clock_gate if that cell changes.
module gate_edge_monitor (
  input logic GCLK
);

  int edges;

  always @(posedge minke_tb.gate_watch)
    edges = 0;

  always @(posedge GCLK)
    if (minke_tb.gate_watch)
      edges++;

  always @(negedge minke_tb.gate_watch)
    if (edges != 0)
      minke_tb.fail($sformatf("the clock gate %m passed %0d edges %s", edges, minke_tb.gate_window));

endmodule

bind ICGx2_ASAP7_75t_L gate_edge_monitor u_edge_monitor (.GCLK);
