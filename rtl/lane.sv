// A lane streams its banks one constituent word a cycle and forms the sums of one pass.
// Each word goes through six distance units, one per axis, and the nearest axis of the two-axis and three-axis
// sets is picked, ties going to the lower axis. A refit pass adds pT, pT*eta and pT*phi into axis 0 and the
// picked axis of each set, and a final pass adds pT times the smallest distance of each set into the three taus.
// A pass-start flag travels with each word and restarts the active axes and the sums.
module lane #(
  parameter  int LANES        = 4,
  parameter  int INDEX        = 0,
  localparam int SEED_LATENCY = 3,
  localparam int SUMS_LATENCY = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_en,
  input  logic         wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [33:0]  wr_data,
  input  logic         rd_en,
  input  logic         rd_bank,
  input  logic [7:0]   rd_addr,
  input  logic         seed_en,
  input  logic         seed_bank,
  input  logic [7:0]   seed_addr,
  input  logic         rd_first,
  input  logic         rd_last,
  input  logic         rd_final,
  input  logic         axes_load,
  input  logic [119:0] axes_in,
  output logic         seed_valid,
  output logic [33:0]  seed_data,
  output logic         sums_valid,
  output logic         sums_final,
  output logic [461:0] sums,
  output logic [119:0] taus
);

  localparam int POSITION_BITS = (LANES == 3) ? 4 : 3;

  // Stages by cycle after the read
  localparam int WORD_STAGE = 3;
  localparam int NEAREST_STAGE = 5;
  localparam int PRODUCT_STAGE = 6;
  localparam int SUM_STAGE = SUMS_LATENCY - 1;

  // Request flags
  logic [SUM_STAGE:1]       pass_valid;
  logic [PRODUCT_STAGE:1]   pass_first;
  logic [SUM_STAGE:1]       pass_last;
  logic [SUM_STAGE:1]       pass_final;
  logic [SEED_LATENCY:1]    seed_read;
  logic [2:1]               bank_select;
  logic [2:1]               seed_select;
  logic [2:1]               zero_word;
  logic [POSITION_BITS-1:0] position;
  logic                     beyond_jet;

  // Word and axes
  logic [1:0][33:0]         bank_data;
  logic [33:0]              word;
  logic [33:0]              seed_word;
  logic [119:0]             next_axes;
  logic [119:0]             active_axes;
  logic [NEAREST_STAGE:WORD_STAGE+1][33:0] carried_word;
  logic [5:0][20:0]         distance_sum;
  logic [5:0][20:0]         distance_carry;
  logic [5:0][20:0]         distance;

  // Nearest axis
  logic                     two_pick;
  logic                     four_below_three;
  logic                     five_below_three;
  logic                     five_below_four;
  logic [1:0]               three_pick;
  logic [20:0]              nearest_two;
  logic [20:0]              nearest_three;
  logic [21:0]              eta_operand;
  logic [21:0]              phi_operand;
  logic [2:0][21:0]         operand;
  logic [2:0][1:0]          multiply_pick;
  logic [13:0]              multiply_pt;

  // Products
  logic [2:0][39:0]         partial_sum;
  logic [2:0][39:0]         partial_carry;
  logic [2:0][39:0]         product_sum;
  logic [2:0][39:0]         product_carry;
  logic [2:0][5:0]          sum_select;
  logic [5:0]               sum_hit;
  logic [5:0]               sum_clear;
  logic                     tau_keep;
  logic [13:0]              sum_pt;

  // Sums
  logic [5:0]               member;
  logic                     start;
  logic                     pass_end;
  logic [5:0][18:0]         pt_total;
  logic [5:0][28:0]         eta_total;
  logic [5:0][28:0]         phi_total;
  logic [2:0][39:0]         tau_total;
  logic [461:0]             sums_next;
  logic [119:0]             taus_next;

  // Banks
  // The scheduler puts a read-back only on a bank that the pass does not read.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic pass_here;

    assign pass_here = rd_en && rd_bank == 1'(bank);

    sram_bank u_bank (
      .clk     (clk),
      .rst     (rst),
      .wr_en   (wr_en && wr_bank == 1'(bank)),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_en   (pass_here || (seed_en && seed_bank == 1'(bank))),
      .rd_addr (pass_here ? rd_addr : seed_addr),
      .rd_data (bank_data[bank])
    );
  end

  // Position beyond the jet
  // At three lanes the last position of lane 2 would be constituent 32, so its word is read as zero.
  assign position = rd_addr[POSITION_BITS-1:0];
  assign beyond_jet = 32'(position) * 32'(LANES) + 32'(INDEX) >= 32;

  // Flag pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= '0;
      seed_read <= '0;
    end else begin
      pass_valid <= {pass_valid[SUM_STAGE-1:1], rd_en};
      seed_read <= {seed_read[SEED_LATENCY-1:1], seed_en};
    end
  end

  always_ff @(posedge clk) begin
    pass_first <= {pass_first[PRODUCT_STAGE-1:1], rd_first};
    pass_last <= {pass_last[SUM_STAGE-1:1], rd_last};
    pass_final <= {pass_final[SUM_STAGE-1:1], rd_final};
    bank_select <= {bank_select[1], rd_bank};
    seed_select <= {seed_select[1], seed_bank};
    zero_word <= {zero_word[1], beyond_jet};
  end

  // Read word
  // The word register loads only after a read, so a bank output that is unknown after an idle cycle never
  // enters the datapath.
  always_ff @(posedge clk) begin
    if (pass_valid[WORD_STAGE-1]) begin
      word <= zero_word[WORD_STAGE-1] ? 34'd0 : bank_data[bank_select[WORD_STAGE-1]];
    end
  end

  // Read-back words are only the leading eight, which never lie beyond the jet.
  always_ff @(posedge clk) begin
    if (seed_read[WORD_STAGE-1]) begin
      seed_word <= bank_data[seed_select[WORD_STAGE-1]];
    end
  end

  assign seed_valid = seed_read[SEED_LATENCY];
  assign seed_data = seed_word;

  // Axes
  // The active axes change in the cycle that the first word of a pass enters the word register, so the tail of
  // the previous pass still meets its own axes.
  always_ff @(posedge clk) begin
    if (axes_load) begin
      next_axes <= axes_in;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid[WORD_STAGE-1] && pass_first[WORD_STAGE-1]) begin
      active_axes <= next_axes;
    end
  end

  // Distances
  for (genvar axis = 0; axis < 6; axis++) begin : g_distance
    distance_unit u_distance (
      .clk      (clk),
      .eta      (word[19:10]),
      .phi      (word[9:0]),
      .axis     (active_axes[20 * axis +: 20]),
      .d2_sum   (distance_sum[axis]),
      .d2_carry (distance_carry[axis])
    );

    assign distance[axis] = distance_sum[axis] + distance_carry[axis];
  end

  always_ff @(posedge clk) begin
    carried_word <= {carried_word[NEAREST_STAGE-1:WORD_STAGE+1], word};
  end

  // Nearest axis of each set
  // The distances are compared in carry-save form, by the sign of left minus right, so the compares run beside
  // the adds that resolve the distances. The two ones put into the free carry bits complete the two negations.
  function automatic logic below(logic [20:0] left_sum, logic [20:0] left_carry, logic [20:0] right_sum,
                                 logic [20:0] right_carry);
    logic [22:0] left_first;
    logic [22:0] left_second;
    logic [22:0] right_first;
    logic [22:0] right_second;
    logic [22:0] first_sum;
    logic [22:0] first_carry;
    logic [22:0] second_sum;
    logic [22:0] second_carry;
    left_first = 23'(left_sum);
    left_second = 23'(left_carry);
    right_first = ~23'(right_sum);
    right_second = ~23'(right_carry);
    first_sum = left_first ^ left_second ^ right_first;
    first_carry = ((left_first & left_second) | (left_first & right_first) | (left_second & right_first)) << 1;
    first_carry[0] = 1'b1;
    second_sum = first_sum ^ first_carry ^ right_second;
    second_carry = ((first_sum & first_carry) | (first_sum & right_second) | (first_carry & right_second)) << 1;
    second_carry[0] = 1'b1;
    return 1'((second_sum + second_carry) >> 22);
  endfunction

  assign two_pick = below(distance_sum[2], distance_carry[2], distance_sum[1], distance_carry[1]);
  assign four_below_three = below(distance_sum[4], distance_carry[4], distance_sum[3], distance_carry[3]);
  assign five_below_three = below(distance_sum[5], distance_carry[5], distance_sum[3], distance_carry[3]);
  assign five_below_four = below(distance_sum[5], distance_carry[5], distance_sum[4], distance_carry[4]);
  assign nearest_two = two_pick ? distance[2] : distance[1];

  always_comb begin
    if (!four_below_three && !five_below_three) begin
      three_pick = 2'd0;
      nearest_three = distance[3];
    end else if (!five_below_four) begin
      three_pick = 2'd1;
      nearest_three = distance[4];
    end else begin
      three_pick = 2'd2;
      nearest_three = distance[5];
    end
  end

  // Multiplier operands
  // A refit pass multiplies pT by eta and phi, a final pass by the smallest distance of each set.
  assign eta_operand = {{12{carried_word[NEAREST_STAGE][19]}}, carried_word[NEAREST_STAGE][19:10]};
  assign phi_operand = {{12{carried_word[NEAREST_STAGE][9]}}, carried_word[NEAREST_STAGE][9:0]};

  always_ff @(posedge clk) begin
    operand[0] <= pass_final[NEAREST_STAGE] ? {1'b0, distance[0]} : eta_operand;
    operand[1] <= pass_final[NEAREST_STAGE] ? {1'b0, nearest_two} : phi_operand;
    operand[2] <= {1'b0, nearest_three};
    multiply_pt <= carried_word[NEAREST_STAGE][33:20];
    multiply_pick <= {three_pick, 1'b0, two_pick, 2'd0};
  end

  // Products
  for (genvar product = 0; product < 3; product++) begin : g_product
    pt_multiplier u_multiplier (
      .pt      (multiply_pt),
      .operand (operand[product]),
      .sum     (partial_sum[product]),
      .carry   (partial_carry[product])
    );
  end

  always_ff @(posedge clk) begin
    product_sum <= partial_sum;
    product_carry <= partial_carry;
    sum_pt <= multiply_pt;
  end

  // Sum controls
  // The picked axis of each set, the start of a pass and the axes that change are decoded one stage ahead, so
  // that the add stage sees one register per control rather than a decode of the pass-start flag.
  assign start = pass_valid[PRODUCT_STAGE] & pass_first[PRODUCT_STAGE];

  for (genvar axis = 0; axis < 6; axis++) begin : g_member
    localparam int SET = (axis == 0) ? 0 : (axis < 3) ? 1 : 2;
    localparam int OFFSET = (axis == 0) ? 0 : (axis < 3) ? axis - 1 : axis - 3;

    assign member[axis] = multiply_pick[SET] == 2'(OFFSET);
  end

  // sum_select drives 77 multiplexer inputs an axis, so pT, eta and phi each have their own copy, kept apart in
  // synthesis.
  for (genvar field = 0; field < 3; field++) begin : g_select
    (* keep *)
    always_ff @(posedge clk)
      sum_select[field] <= member & {6{~start}};
  end

  always_ff @(posedge clk) begin
    sum_hit <= member & {6{pass_valid[PRODUCT_STAGE]}};
    sum_clear <= ~member & {6{start}};
    tau_keep <= ~start;
  end

  // Axis sums, one adder per set
  // Only the picked axis of a set changes in a cycle, so each set adds into the total of its picked axis, and the
  // other axes of the set keep theirs, or clear at the start of a pass.
  for (genvar set = 0; set < 3; set++) begin : g_set
    localparam int FIRST = (set == 0) ? 0 : 2 * set - 1;
    localparam int SIZE = set + 1;

    logic [18:0] pt_picked;
    logic [28:0] eta_picked;
    logic [28:0] phi_picked;
    logic [18:0] pt_added;
    logic [28:0] eta_added;
    logic [28:0] phi_added;

    always_comb begin
      pt_picked = '0;
      eta_picked = '0;
      phi_picked = '0;
      for (int axis = FIRST; axis < FIRST + SIZE; axis++) begin
        pt_picked = pt_picked | (pt_total[axis] & {19{sum_select[0][axis]}});
        eta_picked = eta_picked | (eta_total[axis] & {29{sum_select[1][axis]}});
        phi_picked = phi_picked | (phi_total[axis] & {29{sum_select[2][axis]}});
      end
    end

    assign pt_added = pt_picked + 19'(sum_pt);
    assign eta_added = eta_picked + product_sum[0][28:0] + product_carry[0][28:0];
    assign phi_added = phi_picked + product_sum[1][28:0] + product_carry[1][28:0];

    for (genvar axis = FIRST; axis < FIRST + SIZE; axis++) begin : g_axis
      logic [18:0] pt_next;
      logic [28:0] eta_next;
      logic [28:0] phi_next;

      always_comb begin
        if (sum_hit[axis]) begin
          pt_next = pt_added;
          eta_next = eta_added;
          phi_next = phi_added;
        end else if (sum_clear[axis]) begin
          pt_next = '0;
          eta_next = '0;
          phi_next = '0;
        end else begin
          pt_next = pt_total[axis];
          eta_next = eta_total[axis];
          phi_next = phi_total[axis];
        end
      end

      assign sums_next[77 * axis +: 77] = {pt_next, eta_next, phi_next};
      assign sums[77 * axis +: 77] = {pt_total[axis], eta_total[axis], phi_total[axis]};

      always_ff @(posedge clk) begin
        pt_total[axis] <= pt_next;
        eta_total[axis] <= eta_next;
        phi_total[axis] <= phi_next;
      end
    end
  end

  // Tau sums
  for (genvar tau = 0; tau < 3; tau++) begin : g_tau
    logic [39:0] tau_base;

    assign tau_base = tau_total[tau] & {40{tau_keep}};
    assign taus_next[40 * tau +: 40] = tau_base + product_sum[tau] + product_carry[tau];

    always_ff @(posedge clk) begin
      if (pass_valid[SUM_STAGE]) begin
        tau_total[tau] <= taus_next[40 * tau +: 40];
      end
    end

    assign taus[40 * tau +: 40] = tau_total[tau];
  end

  // Pass result
  // The totals hold a pass's sums only in the cycle of sums_valid, since the first word of the next pass clears
  // them at the end of that cycle. The reduction takes them in that cycle, which saves a result register a lane.
  assign pass_end = pass_valid[SUM_STAGE] & pass_last[SUM_STAGE];

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid <= 1'b0;
      sums_final <= 1'b0;
    end else begin
      sums_valid <= pass_end;
      if (pass_end) begin
        sums_final <= pass_final[SUM_STAGE];
      end
    end
  end

  // Request rules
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

  same_bank_access : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(wr_en && rd_en && wr_bank == rd_bank));

  seed_bank_access : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(seed_en && ((wr_en && wr_bank == seed_bank) || (rd_en && rd_bank == seed_bank))));

  // A second load before the swap would give a pass the axes meant for the next one.
  logic axes_waiting = 1'b0;
  logic swap_now;

  assign swap_now = pass_valid[WORD_STAGE-1] && pass_first[WORD_STAGE-1];

  always @(posedge clk) begin
    if (rst)
      axes_waiting <= 1'b0;
    else if (axes_load)
      axes_waiting <= 1'b1;
    else if (swap_now)
      axes_waiting <= 1'b0;
  end

  axes_load_twice : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(axes_load && axes_waiting && !swap_now));
`endif

endmodule
