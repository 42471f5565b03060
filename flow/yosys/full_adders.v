// Techmap of Yosys's $fa cell (from extract_fa) for minke's synthesis (flow/scripts/synth.tcl).
// A bit with all three inputs live becomes the kit's full adder, whose outputs are inverted. At POLARITY 0 it
// takes its inputs as they are and inverters follow it; at POLARITY 1 (set by flow/scripts/adder_polarity.py)
// inverters precede it, since the adder is self-dual, and an inverter pair between two adders cancels. A bit
// with a constant input stays generic logic for ABC, which maps it with the rest.
(* techmap_celltype = "$fa" *)
module minke_full_adder (A, B, C, X, Y);
  parameter WIDTH = 1;
  parameter POLARITY = 0;
  parameter _TECHMAP_CONSTMSK_A_ = 0;
  parameter _TECHMAP_CONSTMSK_B_ = 0;
  parameter _TECHMAP_CONSTMSK_C_ = 0;

  (* force_downto *) input  [WIDTH-1:0] A, B, C;
  (* force_downto *) output [WIDTH-1:0] X, Y;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      if (_TECHMAP_CONSTMSK_A_[i] || _TECHMAP_CONSTMSK_B_[i] || _TECHMAP_CONSTMSK_C_[i]) begin : g_generic
        assign X[i] = (A[i] & B[i]) | (A[i] & C[i]) | (B[i] & C[i]);
        assign Y[i] = A[i] ^ B[i] ^ C[i];
      end else if (POLARITY) begin : g_inverted
        FAx1_ASAP7_75t_L u_cell (.A(~A[i]), .B(~B[i]), .CI(~C[i]), .CON(X[i]), .SN(Y[i]));
      end else begin : g_cell
        wire carry_n, sum_n;
        FAx1_ASAP7_75t_L u_cell (.A(A[i]), .B(B[i]), .CI(C[i]), .CON(carry_n), .SN(sum_n));
        assign X[i] = ~carry_n;
        assign Y[i] = ~sum_n;
      end
    end
  endgenerate
endmodule
