// Test input of the full-adder polarity check (make adder-polarity): two carry-save trees of the engine's own
// module, one with every row live and one whose last rows are partly tied to zero, as a parent's constant
// rows reach an inlined tree.
module adder_tree_top (
  input  logic [8:0][11:0] rows,
  input  logic [5:0][9:0]  short_rows,
  output logic [11:0]      sum,
  output logic [11:0]      carry,
  output logic [9:0]       short_sum,
  output logic [9:0]       short_carry
);

  logic [6:0][9:0] padded;

  assign padded = {{2'b00, short_rows[5][7:0]}, short_rows[4:0], 10'd0};

  carry_save_tree #(.ROWS(9), .WIDTH(12)) u_full (.rows(rows), .sum(sum), .carry(carry));
  carry_save_tree #(.ROWS(7), .WIDTH(10)) u_short (.rows(padded), .sum(short_sum), .carry(short_carry));

endmodule
