// Adds the lanes' pass sums and queues them for the divider.
// The lane sums of a pass are added in two steps: in the cycle of in_valid the lanes are added in pairs into two
// registers next to the lanes' outputs, and in the next cycle the two pairs are added and written to a two-entry
// buffer whose head drives the outputs until out_release pops it. A final pass keeps its three taus in the low
// 120 bits of the entry, so out_taus is meaningful only while out_final is set, and out_sums only while it is clear.
module pass_reduce #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic                 in_final,
  input  logic [LANES*462-1:0] in_sums,
  input  logic [LANES*120-1:0] in_taus,
  output logic                 out_valid,
  output logic                 out_final,
  output logic [461:0]         out_sums,
  output logic [119:0]         out_taus,
  input  logic                 out_release
);

  logic [461:0] sums_total;
  logic [119:0] taus_total;
  logic [461:0] incoming;
  logic [1:0]   entry_valid;
  logic [1:0]   entry_final;
  logic [461:0] head;
  logic [461:0] second;
  logic         load_head_from_second;
  logic         load_head;
  logic         load_second;

  // Pairs of lanes
  // The lanes' sums cross the die from the corners, so adding all of them in the cycle of in_valid missed
  // 941 ps by 131 ps after placement. Lanes 0 and 1 form one pair, and lanes 2 and 3 (lane 2 alone at three lanes)
  // the other.
  logic [1:0][461:0] pair_total;
  logic [1:0][461:0] pair;
  logic              pair_valid;
  logic              pair_final;

  for (genvar half = 0; half < 2; half++) begin : g_pair
    localparam int FIRST = 2 * half;
    localparam int LAST = (2 * half + 1 < LANES) ? 2 * half + 1 : LANES - 1;

    for (genvar axis = 0; axis < 6; axis++) begin : g_axis
      always_comb begin
        pair_total[half][77 * axis + 58 +: 19] = '0;
        pair_total[half][77 * axis + 29 +: 29] = '0;
        pair_total[half][77 * axis +: 29] = '0;
        for (int lane = FIRST; lane <= LAST; lane++) begin
          pair_total[half][77 * axis + 58 +: 19] += in_sums[462 * lane + 77 * axis + 58 +: 19];
          pair_total[half][77 * axis + 29 +: 29] += in_sums[462 * lane + 77 * axis + 29 +: 29];
          pair_total[half][77 * axis +: 29] += in_sums[462 * lane + 77 * axis +: 29];
        end
      end
    end

    logic [119:0] taus_pair;

    for (genvar tau = 0; tau < 3; tau++) begin : g_tau
      always_comb begin
        taus_pair[40 * tau +: 40] = '0;
        for (int lane = FIRST; lane <= LAST; lane++) begin
          taus_pair[40 * tau +: 40] += in_taus[120 * lane + 40 * tau +: 40];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        pair[half][461:120] <= pair_total[half][461:120];
        pair[half][119:0] <= in_final ? taus_pair : pair_total[half][119:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_final <= 1'b0;
    end else begin
      pair_valid <= in_valid;
      if (in_valid) begin
        pair_final <= in_final;
      end
    end
  end

  // Totals of the two pairs
  for (genvar axis = 0; axis < 6; axis++) begin : g_axis
    assign sums_total[77 * axis + 58 +: 19] = pair[0][77 * axis + 58 +: 19] + pair[1][77 * axis + 58 +: 19];
    assign sums_total[77 * axis + 29 +: 29] = pair[0][77 * axis + 29 +: 29] + pair[1][77 * axis + 29 +: 29];
    assign sums_total[77 * axis +: 29] = pair[0][77 * axis +: 29] + pair[1][77 * axis +: 29];
  end

  for (genvar tau = 0; tau < 3; tau++) begin : g_tau
    assign taus_total[40 * tau +: 40] = pair[0][40 * tau +: 40] + pair[1][40 * tau +: 40];
  end

  assign incoming[461:120] = sums_total[461:120];
  assign incoming[119:0] = pair_final ? taus_total : sums_total[119:0];

  // Two-entry buffer
  // The head entry drives the outputs directly, and the second entry moves up when the head is released.
  assign load_head_from_second = out_release & entry_valid[1];
  assign load_head = pair_valid & (out_release | ~entry_valid[0]) & ~load_head_from_second;
  assign load_second = pair_valid & entry_valid[0] & (entry_valid[1] | ~out_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      entry_final <= 2'b00;
    end else begin
      if (out_release) begin
        entry_valid[0] <= entry_valid[1] | pair_valid;
        entry_valid[1] <= entry_valid[1] & pair_valid;
      end else if (pair_valid) begin
        entry_valid[0] <= 1'b1;
        entry_valid[1] <= entry_valid[0];
      end

      if (load_head_from_second) begin
        entry_final[0] <= entry_final[1];
      end else if (load_head) begin
        entry_final[0] <= pair_final;
      end

      if (load_second) begin
        entry_final[1] <= pair_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_head_from_second) begin
      head <= second;
    end else if (load_head) begin
      head <= incoming;
    end

    if (load_second) begin
      second <= incoming;
    end
  end

  assign out_valid = entry_valid[0];
  assign out_final = entry_final[0];
  assign out_sums = head;
  assign out_taus = head[119:0];

  // Buffer rules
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

  no_overflow : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(pair_valid && entry_valid[1] && !out_release));

  no_release_when_empty : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(out_release && !entry_valid[0]));
`endif

endmodule
