// Axes and bookkeeping of the six jets in flight. A context is filled in one cycle when the seeder finishes a
// jet, and each refit result from the divider then replaces one axis, unless that axis had a zero pT sum. The
// sixth refit of a round (axis 5) counts the round as done.
module jet_context (
  input  logic         clk,
  input  logic         rst,

  // allocation with the seeder's axes
  input  logic         allocate,
  input  logic [2:0]   allocate_index,
  input  logic [119:0] allocate_axes,
  input  logic [10:0]  allocate_info,
  input  logic         allocate_bank,
  input  logic [4:0]   allocate_slot,

  // refit results
  input  logic         refit_valid,
  input  logic [5:0]   refit_tag,
  input  logic         refit_zero,
  input  logic [9:0]   refit_eta,
  input  logic [9:0]   refit_phi,

  // axes of one context for the lanes
  input  logic [2:0]   read_index,
  output logic [119:0] read_axes,

  output logic [65:0]  info,
  output logic [5:0]   bank,
  output logic [29:0]  slot,
  output logic [11:0]  rounds_done
);

  localparam int CONTEXTS = 6;
  localparam int AXES = 6;

  logic [119:0] axes [CONTEXTS];
  logic [2:0]   refit_index;
  logic [2:0]   refit_axis;

  assign refit_index = refit_tag[5:3];
  assign refit_axis = refit_tag[2:0];

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context

    logic refit_here;

    assign refit_here = refit_valid && refit_index == 3'(index);

    // axes
    for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
      always_ff @(posedge clk) begin
        if (allocate && allocate_index == 3'(index))
          axes[index][20*axis +: 20] <= allocate_axes[20*axis +: 20];
        else if (refit_here && refit_axis == 3'(axis) && !refit_zero)
          axes[index][20*axis +: 20] <= {refit_eta, refit_phi};
      end
    end

    // jet fields
    always_ff @(posedge clk) begin
      if (allocate && allocate_index == 3'(index)) begin
        info[11*index +: 11] <= allocate_info;
        bank[index] <= allocate_bank;
        slot[5*index +: 5] <= allocate_slot;
      end
    end

    // refit rounds done
    always_ff @(posedge clk) begin
      if (rst)
        rounds_done[2*index +: 2] <= '0;
      else if (allocate && allocate_index == 3'(index))
        rounds_done[2*index +: 2] <= '0;
      else if (refit_here && refit_axis == 3'(AXES - 1))
        rounds_done[2*index +: 2] <= rounds_done[2*index +: 2] + 2'd1;
    end

  end

  assign read_axes = axes[read_index];

  // context rules
`ifndef SYNTHESIS
  // Held off until the reset copy has been high at an edge after the unit's first. At the first edge the copy may
  // still hold its own start value rather than the pin's, so the other units need not have been reset with it.
  logic clock_seen = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    clock_seen <= 1'b1;
    if (rst && clock_seen)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (rst || !(allocate && allocate_index >= 3'(CONTEXTS)))
        else $error("jet_context: allocation beyond the six contexts");
      assert (rst || !(refit_valid && refit_index >= 3'(CONTEXTS)))
        else $error("jet_context: refit result for a context that does not exist");
      assert (rst || !(refit_valid && allocate && refit_index == allocate_index))
        else $error("jet_context: refit result for a context being allocated");
    end
  end
`endif

endmodule
