// Exclusive kT seeding with winner-take-all recombination on the leading eight constituents, on a fixed schedule.
// Winner-take-all never moves an axis, so the state is kept by axis: each live axis belongs to one cluster and
// carries its label, P and P^2. After every merge all eight keys are computed afresh, each P^2 times the squared
// distance to the nearest other live axis, and the smallest key with its pair label is the next merge. Nothing
// waits on the data, so every jet takes the same 40 cycles.
module kt_seeder (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   load,
  input  logic [271:0] load_data,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [119:0] axes
);

  // Pairs (v, w), v < w, of axes are numbered 0 to 27 in the order (0, 1), (0, 2) ... (6, 7).
  function automatic int pair_index(int first, int second);
    return first * (15 - first) / 2 + second - first - 1;
  endfunction

  function automatic int pair_first(int pair);
    int count;
    count = 0;
    for (int v = 0; v < 8; v++) begin
      for (int w = v + 1; w < 8; w++) begin
        if (count == pair)
          return v;
        count++;
      end
    end
    return 0;
  endfunction

  function automatic int pair_second(int pair);
    int count;
    count = 0;
    for (int v = 0; v < 8; v++) begin
      for (int w = v + 1; w < 8; w++) begin
        if (count == pair)
          return w;
        count++;
      end
    end
    return 0;
  endfunction

  // Fill schedule, in cycles after the start cycle. Four distance units take pair batch k at tick k and write it
  // at the end of tick k + 2, and the squarer takes P of axis k at tick k. The search of axes 0 to 3 at tick 8
  // needs pairs 0 to 21 only, and the last batch (pairs 24 to 27) is written in time for axes 4 to 7 at tick 9.
  localparam int UNITS = 4;
  // Four search units, multipliers and proposal units serve axes 0 to 3 in one cycle and axes 4 to 7 in the next.
  localparam int HALF = 4;
  localparam int BATCHES = 7;
  localparam logic [3:0] LAST_FILL_TICK = 4'd7;

  // load registers
  logic [7:0][33:0] loaded;
  logic [7:0][33:0] incoming;

  for (genvar k = 0; k < 8; k++) begin : g_load
    always_ff @(posedge clk) begin
      if (load[k])
        loaded[k] <= load_data[34*k +: 34];
    end
    assign incoming[k] = load[k] ? load_data[34*k +: 34] : loaded[k];
  end

  // control
  typedef enum logic [1:0] {
    IDLE,
    INIT,
    LOOP
  } phase_t;

  phase_t     phase;
  logic [3:0] tick;
  logic [2:0] merges;
  logic       accept;
  logic       search;
  logic       finish;
  logic       multiply_first;
  logic       multiply_second;
  logic       tree_first;
  logic       decide;

  assign accept = start && phase == IDLE;
  assign busy = phase != IDLE;
  assign finish = search && merges == 3'd6;

  // loop steps: search, two multiply cycles, two tree cycles, one-hot
  always_ff @(posedge clk) begin
    if (rst || phase == IDLE || finish) begin
      search <= 1'b0;
      multiply_first <= 1'b0;
      multiply_second <= 1'b0;
      tree_first <= 1'b0;
      decide <= 1'b0;
    end else begin
      search <= (phase == INIT && tick == LAST_FILL_TICK) || decide;
      multiply_first <= search;
      multiply_second <= multiply_first;
      tree_first <= multiply_second;
      decide <= tree_first;
    end
  end

  // Copies of the step flags for the selects that drive wide multiplexers: the search row (28 bits an entry, seven
  // entries and the zero flag a unit), the multipliers' P^2 (32 bits a unit) and the proposals' own axis. Each
  // unit has its own registers, kept apart in synthesis, so that no select fans out to hundreds of inputs.
  logic [HALF-1:0][7:0] row_second;
  logic [HALF-1:0]      square_second;
  logic [HALF-1:0]      propose_second;

  for (genvar m = 0; m < HALF; m++) begin : g_select
    for (genvar e = 0; e < 8; e++) begin : g_row
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst || phase == IDLE || finish)
          row_second[m][e] <= 1'b0;
        else
          row_second[m][e] <= search;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || phase == IDLE || finish)
        square_second[m] <= 1'b0;
      else
        square_second[m] <= multiply_first;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || phase == IDLE || finish)
        propose_second[m] <= 1'b0;
      else
        propose_second[m] <= multiply_second;
    end
  end

  // axis state
  logic [7:0][19:0]  work_axis;
  logic [7:0]        axis_live;
  logic [7:0][2:0]   axis_label;
  logic [7:0][16:0]  axis_pt;
  logic [7:0]        axis_zero;
  logic [7:0][31:0]  axis_square;
  logic [27:0][20:0] pair_d2;

  // distance table
  logic [UNITS-1:0][19:0] unit_first;
  logic [UNITS-1:0][19:0] unit_second;
  logic [UNITS-1:0][20:0] unit_d2;

  // Batch 0 goes in during the start cycle, straight from the loads. A one-hot copy of the tick selects the
  // later batches and their writes, because the decoded tick would have to drive all 160 operand bits.
  logic [BATCHES+1:0] fill_batch;

  always_ff @(posedge clk) begin
    if (rst)
      fill_batch <= '0;
    else if (accept)
      fill_batch <= (BATCHES + 2)'(2);
    else
      fill_batch <= fill_batch << 1;
  end

  // The operands of batches 1 to 6 are picked a tick ahead into registers, batch 1 from the loads in the start
  // cycle and the later ones from the axis registers, so that a distance unit sees a 2:1 select only: the loads
  // in the start cycle, these registers in ticks 1 to 6. Each unit has its own copy of the select.
  logic [UNITS-1:0][19:0] next_first;
  logic [UNITS-1:0][19:0] next_second;
  logic [UNITS-1:0]       use_next;

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (accept) begin
        next_first[unit] <= incoming[pair_first(UNITS + unit)][19:0];
        next_second[unit] <= incoming[pair_second(UNITS + unit)][19:0];
      end
      for (int batch = 2; batch < BATCHES; batch++) begin
        if (fill_batch[batch - 1]) begin
          next_first[unit] <= work_axis[pair_first(UNITS * batch + unit)];
          next_second[unit] <= work_axis[pair_second(UNITS * batch + unit)];
        end
      end
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_operand
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        use_next[unit] <= 1'b0;
      else
        use_next[unit] <= accept || fill_batch[BATCHES-1:1] != '0;
    end

    assign unit_first[unit] = use_next[unit] ? next_first[unit] : incoming[pair_first(unit)][19:0];
    assign unit_second[unit] = use_next[unit] ? next_second[unit] : incoming[pair_second(unit)][19:0];
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    kt_pair_distance u_distance (
      .clk,
      .first  (unit_first[unit]),
      .second (unit_second[unit]),
      .d2     (unit_d2[unit])
    );
  end

  always_ff @(posedge clk) begin
    for (int batch = 0; batch < BATCHES; batch++) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (fill_batch[batch + 2])
          pair_d2[UNITS * batch + unit] <= unit_d2[unit];
      end
    end
  end

  // merge being decided
  logic [2:0]  winner_low;
  logic [2:0]  winner_keep;
  logic [2:0]  winner_drop;
  logic [16:0] winner_pt;
  logic        winner_zero;

  // P^2: one axis a tick during the fill, then the kept axis of each merge in its search cycle, written at the end
  // of that cycle in time for the multipliers
  logic [16:0] square_pt;
  logic [2:0]  square_axis;
  logic [33:0] square_now;

  kt_square u_square (
    .value  (square_pt),
    .square (square_now)
  );

  always_ff @(posedge clk) begin
    if (accept) begin
      square_pt <= 17'(incoming[0][33:20]);
      square_axis <= 3'd0;
    end else if (phase == INIT) begin
      square_pt <= axis_pt[3'(tick)];
      square_axis <= 3'(tick);
    end else if (decide) begin
      square_pt <= winner_pt;
      square_axis <= winner_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == INIT || search)
      axis_square[square_axis] <= square_now[31:0];
  end

  // Nearest other live axis, by squared distance and then by the lower label. An axis whose P is 0 is at distance
  // 0 from every other one, so its partner is the live axis with the lowest label instead.
  typedef struct packed {
    logic        valid;
    logic [20:0] d2;
    logic [2:0]  label;
    logic [2:0]  axis;
  } candidate_t;

  function automatic logic precedes(candidate_t one, candidate_t other);
    return one.valid && (!other.valid || {one.d2, one.label} < {other.d2, other.label});
  endfunction

  function automatic candidate_t nearer(candidate_t one, candidate_t other);
    return precedes(one, other) ? one : other;
  endfunction

  function automatic candidate_t lower(candidate_t one, candidate_t other);
    if (one.valid && (!other.valid || one.label < other.label))
      return one;
    return other;
  endfunction

  // Four search units serve axes 0 to 3 in the search cycle and axes 4 to 7 in the next, each a cycle ahead of the
  // multipliers that take them. The merge is already in the axis state in both cycles.
  logic [HALF-1:0][20:0] near_d2_now;
  logic [HALF-1:0][2:0]  near_axis_now;

  for (genvar m = 0; m < HALF; m++) begin : g_near
    candidate_t [1:0][6:0] choice;
    candidate_t [6:0]      row;
    candidate_t [3:0]      level_one;
    logic [3:0]            level_wins;
    candidate_t            best;
    candidate_t [3:0]      low_one;
    candidate_t [1:0]      low_two;
    candidate_t            lowest_label;
    logic                  own_zero;

    always_comb begin
      for (int half = 0; half < 2; half++) begin
        for (int w = 0; w < 8; w++) begin
          if (w != m + HALF * half) begin
            choice[half][w < m + HALF * half ? w : w - 1] = '{
              valid: axis_live[w],
              d2: pair_d2[pair_index(w < m + HALF * half ? w : m + HALF * half, w < m + HALF * half ? m + HALF * half : w)],
              label: axis_label[w],
              axis: 3'(w)
            };
          end
        end
      end
      for (int e = 0; e < 7; e++)
        row[e] = row_second[m][e] ? choice[1][e] : choice[0][e];
      own_zero = row_second[m][7] ? axis_zero[m + HALF] : axis_zero[m];
      level_one[0] = nearer(row[0], row[1]);
      level_one[1] = nearer(row[2], row[3]);
      level_one[2] = nearer(row[4], row[5]);
      level_one[3] = row[6];
      // Live labels differ, so exactly one live entry precedes the other three.
      for (int i = 0; i < 4; i++) begin
        level_wins[i] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          if (j != i && !precedes(level_one[i], level_one[j]))
            level_wins[i] = 1'b0;
        end
      end
      best = '0;
      for (int i = 0; i < 4; i++) begin
        if (level_wins[i])
          best = best | level_one[i];
      end
      low_one[0] = lower(row[0], row[1]);
      low_one[1] = lower(row[2], row[3]);
      low_one[2] = lower(row[4], row[5]);
      low_one[3] = row[6];
      low_two[0] = lower(low_one[0], low_one[1]);
      low_two[1] = lower(low_one[2], low_one[3]);
      lowest_label = lower(low_two[0], low_two[1]);
    end

    assign near_d2_now[m] = best.d2;
    assign near_axis_now[m] = own_zero ? lowest_label.axis : best.axis;
  end

  // key pipeline: four multipliers take axes 0 to 3 in the first multiply cycle and axes 4 to 7 in the second
  logic [HALF-1:0][20:0] key_d2;
  logic [7:0][2:0]       near_axis;
  logic [HALF-1:0][31:0] multiply_square;
  logic [HALF-1:0][54:0] key_now;

  // The distances are taken by the multipliers in the next cycle only, so they load every cycle.
  always_ff @(posedge clk) begin
    key_d2 <= near_d2_now;
    for (int m = 0; m < HALF; m++) begin
      if (search)
        near_axis[m] <= near_axis_now[m];
      if (multiply_first)
        near_axis[m + HALF] <= near_axis_now[m];
    end
  end

  for (genvar m = 0; m < HALF; m++) begin : g_multiplier
    assign multiply_square[m] = square_second[m] ? axis_square[m + HALF] : axis_square[m];

    kt_key_multiplier u_multiplier (
      .clk,
      .square ({2'b00, multiply_square[m]}),
      .d2     (key_d2[m]),
      .key    (key_now[m])
    );
  end

  // Each axis proposes the merge of its cluster with the cluster of its nearest axis. The lighter cluster of the
  // pair that the model merges proposes that pair with its true distance, and no proposal is below its pair's
  // distance, so the smallest proposal is the model's merge. A cluster holding more than half of the largest jet
  // P (2^16 and up) is heavier than all others together, so its proposal is never needed and it makes none.
  typedef struct packed {
    logic        valid;
    logic [52:0] key;
    logic [2:0]  low;
    logic [2:0]  high;
    logic [2:0]  keep;
    logic [2:0]  drop;
    logic [16:0] pt;
    logic        zero;
  } proposal_t;

  // Axes 0 to 3 propose in the second multiply cycle and axes 4 to 7 in the first tree cycle, on four units.
  proposal_t [HALF-1:0] proposal_now;

  for (genvar m = 0; m < HALF; m++) begin : g_proposal
    logic [2:0]  own_axis;
    logic [2:0]  partner;
    logic [2:0]  own_label;
    logic [2:0]  partner_label;
    logic [16:0] own_pt;
    logic [16:0] partner_pt;
    logic        own_first;
    logic [2:0]  first_axis;
    logic [2:0]  second_axis;
    logic        second_heavier;

    assign own_axis = propose_second[m] ? 3'(m + HALF) : 3'(m);
    assign partner = propose_second[m] ? near_axis[m + HALF] : near_axis[m];
    assign own_label = axis_label[own_axis];
    assign partner_label = axis_label[partner];
    assign own_pt = axis_pt[own_axis];
    assign partner_pt = axis_pt[partner];
    assign own_first = own_label < partner_label;
    assign first_axis = own_first ? own_axis : partner;
    assign second_axis = own_first ? partner : own_axis;
    assign second_heavier = own_first ? (partner_pt > own_pt) : (own_pt > partner_pt);

    // The merged cluster keeps label a, takes P = Pa + Pb, and keeps the axis of b only when b is heavier.
    assign proposal_now[m].valid = axis_live[own_axis] && !own_pt[16];
    assign proposal_now[m].key = key_now[m][52:0];
    assign proposal_now[m].low = own_first ? own_label : partner_label;
    assign proposal_now[m].high = own_first ? partner_label : own_label;
    assign proposal_now[m].keep = second_heavier ? second_axis : first_axis;
    assign proposal_now[m].drop = second_heavier ? first_axis : second_axis;
    assign proposal_now[m].pt = own_pt + partner_pt;
    // P of a jet is below 2^17, so the sum is zero exactly when both are
    assign proposal_now[m].zero = axis_zero[own_axis] && axis_zero[partner];
  end

  // Smallest proposal by key, then pair label. Equal keys and labels name the same pair, so either entry serves.
  function automatic logic not_above(proposal_t one, proposal_t other);
    return one.valid && (!other.valid || {one.key, one.low, one.high} <= {other.key, other.low, other.high});
  endfunction

  // Axes 0 to 3 are reduced to one in the first tree cycle, in all six pairs at once. The decision then compares
  // that entry and axes 4 to 7 in all ten pairs at once, so that each step has a single comparison level. Both
  // take the first of the smallest entries.
  proposal_t [HALF-1:0] held;
  logic [HALF-1:0]      early_wins;
  proposal_t            early_now;
  proposal_t            early_best;
  proposal_t [4:0]      final_entry;
  logic [4:0]           final_wins;
  proposal_t            winner;

  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      early_wins[i] = 1'b1;
      for (int j = 0; j < HALF; j++) begin
        if (j < i && not_above(held[j], held[i]))
          early_wins[i] = 1'b0;
        if (j > i && !not_above(held[i], held[j]))
          early_wins[i] = 1'b0;
      end
    end
    early_now = '0;
    for (int i = 0; i < HALF; i++) begin
      if (early_wins[i])
        early_now = early_now | held[i];
    end
  end

  // The proposals are read only in the cycle after they are made, axes 0 to 3 in the first tree cycle and axes 4
  // to 7 in the decision cycle, so one register loads every cycle without an enable.
  always_ff @(posedge clk) begin
    held <= proposal_now;
    early_best <= early_now;
  end

  assign final_entry = {held, early_best};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      final_wins[i] = 1'b1;
      for (int j = 0; j < 5; j++) begin
        if (j < i && not_above(final_entry[j], final_entry[i]))
          final_wins[i] = 1'b0;
        if (j > i && !not_above(final_entry[i], final_entry[j]))
          final_wins[i] = 1'b0;
      end
    end
    winner = '0;
    for (int i = 0; i < 5; i++) begin
      if (final_wins[i])
        winner = winner | final_entry[i];
    end
  end

  // The merge enters the axis state at the end of the decision cycle, so the searches read registers only.
  assign winner_low = winner.low;
  assign winner_pt = winner.pt;
  assign winner_zero = winner.zero;
  assign winner_keep = winner.keep;
  assign winner_drop = winner.drop;

  // phase and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      done <= 1'b0;
    end else begin
      done <= finish;
      case (phase)
        IDLE: begin
          if (accept)
            phase <= INIT;
        end
        INIT: begin
          if (tick == LAST_FILL_TICK)
            phase <= LOOP;
        end
        LOOP: begin
          if (finish)
            phase <= IDLE;
        end
        default: phase <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      tick <= 4'd1;
    else if (phase == INIT)
      tick <= tick + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (accept)
      merges <= '0;
    else if (decide)
      merges <= merges + 3'd1;
  end

  // axis state: set up at start, then one merge at the end of each decision cycle
  for (genvar k = 0; k < 8; k++) begin : g_axis
    always_ff @(posedge clk) begin
      if (accept) begin
        work_axis[k] <= incoming[k][19:0];
        axis_pt[k] <= 17'(incoming[k][33:20]);
        axis_zero[k] <= incoming[k][33:20] == '0;
        axis_live[k] <= 1'b1;
        axis_label[k] <= 3'(k);
      end else if (decide) begin
        if (3'(k) == winner_drop)
          axis_live[k] <= 1'b0;
        if (3'(k) == winner_keep) begin
          axis_label[k] <= winner_low;
          axis_pt[k] <= winner_pt;
          axis_zero[k] <= winner_zero;
        end
      end
    end
  end

  // Seed sets: three axes after the fifth merge, two after the sixth, and the one that the forced seventh keeps.
  // Each set lists its axes in the order of their clusters' labels.
  logic [7:0][1:0] rank;
  logic [2:0]      pair_lower;
  logic [2:0]      pair_upper;
  logic [5:0][2:0] set_axis;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rank[k] = '0;
      for (int w = 0; w < 8; w++) begin
        if (w != k && axis_live[w] && axis_label[w] < axis_label[k])
          rank[k] = rank[k] + 2'd1;
      end
    end
    pair_lower = '0;
    pair_upper = '0;
    for (int k = 0; k < 8; k++) begin
      if (axis_live[k] && rank[k] == 2'd0)
        pair_lower = 3'(k);
      if (axis_live[k] && rank[k] == 2'd1)
        pair_upper = 3'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (search && merges == 3'd5) begin
      for (int k = 0; k < 8; k++) begin
        if (axis_live[k] && rank[k] != 2'd3)
          set_axis[3 + int'(rank[k])] <= 3'(k);
      end
    end
    if (finish) begin
      set_axis[1] <= pair_lower;
      set_axis[2] <= pair_upper;
      set_axis[0] <= (axis_pt[pair_upper] > axis_pt[pair_lower]) ? pair_upper : pair_lower;
    end
  end

  for (genvar a = 0; a < 6; a++) begin : g_axes
    assign axes[20*a +: 20] = work_axis[set_axis[a]];
  end

endmodule
