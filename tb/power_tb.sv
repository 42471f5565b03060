// Top-level bench on the netlist, with its nets and cell pins dumped from the start of one window for power
`timescale 1ns/1ps

module power_tb;

  minke_tb bench ();

  // The dump runs to the end of the bench and is cut at the window's end afterwards, because $dumpoff has no
  // effect in this simulator.
  initial begin
    string file;
    real from_ns;
    if (!$value$plusargs("activity=%s", file) || !$value$plusargs("activity_from_ns=%f", from_ns)) begin
      $display("ERROR power_tb needs +activity=FILE and +activity_from_ns=TIME");
      $display("BENCH FAIL");
      $finish;
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
