// Exclusive kT seeding with winner-take-all recombination on the leading eight constituents, on a fixed schedule.
// A table holds the kT distance min(Pa, Pb)^2 x d2 of every pair of clusters, so each decision is the minimum of
// the table. A merge changes only the pairs of the merged cluster. Three multipliers compute their new distances
// while a tree takes the minimum of the pairs that did not change, and the decision compares the two. The
// schedule does not depend on the data, so every jet takes 42 cycles, the start cycle and the done cycle counted.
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

  // Pairs (v, w), v < w, of axes or clusters are numbered 0 to 27 in the order (0, 1), (0, 2) ... (6, 7).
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

  function automatic logic [2:0] lowest(logic [7:0] mask);
    for (int k = 0; k < 8; k++) begin
      if (mask[k])
        return 3'(k);
    end
    return 3'd0;
  endfunction

  // Schedule, in cycles after the start cycle. Four distance units take pair batch k at tick k + 1 and write it at
  // the end of tick k + 3. The multipliers square the eight P in ticks 0 to 2, then take three pairs a tick from
  // PAIR_TICK on, each written two ticks later. The tree reads pairs 0 to 26 in two parts from TREE_TICK and has
  // their minimum three ticks later, when the first decision compares it with pair 27.
  localparam int UNITS = 4;
  localparam int BATCHES = 7;
  localparam int MULTIPLIERS = 3;
  localparam int SQUARE_BATCHES = 3;
  localparam int PAIR_BATCHES = 10;
  localparam int PAIR_TICK = 4;
  localparam logic [5:0] TREE_TICK = 6'd14;

  // The smaller P of two clusters is at most half of 8 x 16,383, so its square fits 32 bits and a key 53.
  localparam int KEY = 53;

  // A decision follows the minimum of the tree by one cycle, or by two when a merge leaves more than three other
  // clusters and its new pairs take two batches of the multipliers (the first three merges).
  function automatic logic [5:0] decide_tick(logic [2:0] merge);
    case (merge)
      3'd0:    return 6'd17;
      3'd1:    return 6'd22;
      3'd2:    return 6'd27;
      3'd3:    return 6'd32;
      3'd4:    return 6'd36;
      default: return 6'd40;
    endcase
  endfunction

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
  logic       running;
  logic       accept;
  logic [5:0] tick;
  logic [2:0] merges;
  logic       decide;
  logic       update;
  logic       finish;
  logic       second_batch;

  assign accept = start && !running;
  assign busy = running;
  assign decide = running && !update && tick == decide_tick(merges);
  assign finish = decide && merges == 3'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      update <= 1'b0;
      done <= 1'b0;
    end else begin
      if (accept)
        running <= 1'b1;
      else if (finish)
        running <= 1'b0;
      update <= decide && !finish;
      done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      tick <= 6'd1;
    else if (running)
      tick <= tick + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (accept)
      merges <= '0;
    else if (update)
      merges <= merges + 3'd1;
  end

  // cluster state
  logic [7:0][19:0] work_axis;
  logic [7:0][16:0] cluster_pt;
  logic [7:0][33:0] cluster_square;
  logic [7:0][2:0]  cluster_axis;
  logic [7:0]       cluster_live;
  logic [27:0][20:0] pair_d2;
  logic [27:0][KEY-1:0] pair_key;

  // merge chosen by the last decision
  logic [2:0]  win_first;
  logic [2:0]  win_second;
  logic        win_second_heavier;
  logic [2:0]  win_heavier_axis;
  logic [16:0] win_pt;
  logic [16:0] square_pt;
  logic [33:0] square_now;

  // distance table
  logic [UNITS-1:0][19:0] unit_first;
  logic [UNITS-1:0][19:0] unit_second;
  logic [UNITS-1:0][20:0] unit_d2;

  // The units take their operands from the axes registered at the start, from tick 1, so that no path runs
  // from the loads into a unit; the pair products do not need the distances earlier. A one-hot copy of the tick
  // selects the batch, because the decoded tick would have to drive all 160 operand bits.
  logic [BATCHES-1:0] fill_batch;

  always_ff @(posedge clk) begin
    if (rst)
      fill_batch <= '0;
    else if (accept)
      fill_batch <= BATCHES'(1);
    else
      fill_batch <= fill_batch << 1;
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_first[unit] = '0;
      unit_second[unit] = '0;
      for (int batch = 0; batch < BATCHES; batch++) begin
        if (UNITS * batch + unit < 28 && fill_batch[batch]) begin
          unit_first[unit] = work_axis[pair_first(UNITS * batch + unit)];
          unit_second[unit] = work_axis[pair_second(UNITS * batch + unit)];
        end
      end
    end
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
    if (running && merges == '0) begin
      for (int batch = 0; batch < BATCHES; batch++) begin
        for (int unit = 0; unit < UNITS; unit++) begin
          if (UNITS * batch + unit < 28 && tick == 6'(batch + 3))
            pair_d2[UNITS * batch + unit] <= unit_d2[unit];
        end
      end
    end
  end

  // Square of the merged cluster's P, from the decision on. It serves the first batch of new pairs in the update
  // and is stored as the cluster's square there.
  kt_square u_square (
    .value  (square_pt),
    .square (square_now)
  );

  // one-hot copies of the fill's multiplier batches: the squares in ticks 1 and 2, the pairs from PAIR_TICK
  logic [SQUARE_BATCHES-1:1] square_batch;
  logic [PAIR_BATCHES-1:0] pair_batch;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_batch <= '0;
      pair_batch <= '0;
    end else begin
      square_batch <= {square_batch[SQUARE_BATCHES-2:1], accept};
      pair_batch <= {pair_batch[PAIR_BATCHES-2:0], running && merges == '0 && tick == 6'(PAIR_TICK - 1)};
    end
  end

  // New pairs of a merge: the merged cluster with each other live cluster, in index order, four to a batch.
  // The first batch is formed in the update and the second in the cycle after it.
  logic [7:0]       others;
  logic [7:0][20:0] heavier_row_d2;

  assign others = cluster_live & ~(8'd1 << win_first) & ~(8'd1 << win_second);

  // The merged cluster's P against every cluster's, beside the slot search, so that a slot's choice of square
  // needs only a one-hot select. A slot never names either cluster of the merge, whose P change in the update.
  logic [7:0] merged_lighter_than;

  for (genvar k = 0; k < 8; k++) begin : g_lighter
    assign merged_lighter_than[k] = win_pt < cluster_pt[k];
  end

  always_ff @(posedge clk) begin
    if (rst || accept)
      second_batch <= 1'b0;
    else
      second_batch <= update;
  end

  for (genvar v = 0; v < 8; v++) begin : g_heavier_row
    always_comb begin
      heavier_row_d2[v] = '0;
      for (int h = 0; h < 8; h++) begin
        if (h != v && win_heavier_axis == 3'(h))
          heavier_row_d2[v] = pair_d2[pair_index(h < v ? h : v, h < v ? v : h)];
      end
    end
  end

  // multiplier operands
  logic [MULTIPLIERS-1:0]        operand_valid;
  logic [MULTIPLIERS-1:0]        operand_square_only;
  logic [MULTIPLIERS-1:0][2:0]   operand_first;
  logic [MULTIPLIERS-1:0][2:0]   operand_second;
  logic [MULTIPLIERS-1:0][33:0]  operand_square;
  logic [MULTIPLIERS-1:0][20:0]  operand_d2;

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_operand
    logic       merge_batch;
    logic [2:0] slot;
    logic [7:0] slot_select;
    logic [2:0] slot_cluster;
    logic [2:0] slot_axis;
    logic       slot_valid;
    logic       merged_lighter;
    logic [33:0] slot_square;

    // the slot-th other cluster in index order, if there is one
    assign slot = second_batch ? 3'(MULTIPLIERS + m) : 3'(m);
    assign merge_batch = update || second_batch;

    always_comb begin
      int count;
      count = 0;
      slot_select = '0;
      for (int k = 0; k < 8; k++) begin
        if (others[k]) begin
          if (count == int'(slot))
            slot_select[k] = 1'b1;
          count++;
        end
      end
      slot_cluster = '0;
      slot_axis = '0;
      for (int k = 0; k < 8; k++) begin
        if (slot_select[k]) begin
          slot_cluster = slot_cluster | 3'(k);
          slot_axis = slot_axis | cluster_axis[k];
        end
      end
      slot_valid = slot_select != '0;
      slot_square = '0;
      for (int k = 0; k < 8; k++) begin
        if (slot_select[k])
          slot_square = slot_square | cluster_square[k];
      end
    end

    // min(P of the merged cluster, P of the other) squared; equal P give the same square either way
    assign merged_lighter = (slot_select & merged_lighter_than) != '0;

    always_ff @(posedge clk) begin
      operand_valid[m] <= 1'b0;
      operand_square_only[m] <= 1'b0;
      if (accept) begin
        operand_valid[m] <= 1'b1;
        operand_square_only[m] <= 1'b1;
        operand_first[m] <= 3'(m);
        operand_square[m] <= 34'(incoming[m][33:20]);
        operand_d2[m] <= 21'(incoming[m][33:20]);
      end else if (square_batch != '0) begin
        for (int batch = 1; batch < SQUARE_BATCHES; batch++) begin
          if (MULTIPLIERS * batch + m < 8 && square_batch[batch]) begin
            operand_valid[m] <= 1'b1;
            operand_square_only[m] <= 1'b1;
            operand_first[m] <= 3'(MULTIPLIERS * batch + m);
            operand_square[m] <= 34'(cluster_pt[MULTIPLIERS * batch + m]);
            operand_d2[m] <= 21'(cluster_pt[MULTIPLIERS * batch + m]);
          end
        end
      end else if (pair_batch != '0) begin
        for (int batch = 0; batch < PAIR_BATCHES; batch++) begin
          if (MULTIPLIERS * batch + m < 28 && pair_batch[batch]) begin
            operand_valid[m] <= 1'b1;
            operand_first[m] <= 3'(pair_first(MULTIPLIERS * batch + m));
            operand_second[m] <= 3'(pair_second(MULTIPLIERS * batch + m));
            operand_d2[m] <= pair_d2[MULTIPLIERS * batch + m];
            if (cluster_pt[pair_first(MULTIPLIERS * batch + m)] < cluster_pt[pair_second(MULTIPLIERS * batch + m)])
              operand_square[m] <= cluster_square[pair_first(MULTIPLIERS * batch + m)];
            else
              operand_square[m] <= cluster_square[pair_second(MULTIPLIERS * batch + m)];
          end
        end
      end else if (merge_batch) begin
        operand_valid[m] <= slot_valid;
        operand_first[m] <= (win_first < slot_cluster) ? win_first : slot_cluster;
        operand_second[m] <= (win_first < slot_cluster) ? slot_cluster : win_first;
        operand_square[m] <= merged_lighter ? square_now : slot_square;
        operand_d2[m] <= heavier_row_d2[slot_axis];
      end
    end
  end

  // multipliers and their results: new pair keys, or the squares of the fill
  logic [MULTIPLIERS-1:0]       product_valid;
  logic [MULTIPLIERS-1:0]       product_square_only;
  logic [MULTIPLIERS-1:0][2:0]  product_first;
  logic [MULTIPLIERS-1:0][2:0]  product_second;
  logic [MULTIPLIERS-1:0][54:0] key_now;
  logic [MULTIPLIERS-1:0]       new_valid;
  logic [MULTIPLIERS-1:0][2:0]  new_first;
  logic [MULTIPLIERS-1:0][2:0]  new_second;
  logic [MULTIPLIERS-1:0][KEY-1:0] new_key;

  // The newest keys stay until the next batch of pairs lands, because the fill's last batch waits three cycles
  // for the tree. A batch with no pair leaves them, which happens only after the decision that used them.
  logic landing;

  assign landing = (product_valid & ~product_square_only) != '0;

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    kt_key_multiplier u_multiplier (
      .clk,
      .square (operand_square[m]),
      .d2     (operand_d2[m]),
      .key    (key_now[m])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        product_valid[m] <= 1'b0;
        new_valid[m] <= 1'b0;
      end else begin
        product_valid[m] <= operand_valid[m];
        if (landing)
          new_valid[m] <= product_valid[m] && !product_square_only[m];
      end
    end

    always_ff @(posedge clk) begin
      product_square_only[m] <= operand_square_only[m];
      product_first[m] <= operand_first[m];
      product_second[m] <= operand_second[m];
      if (landing) begin
        new_first[m] <= product_first[m];
        new_second[m] <= product_second[m];
        new_key[m] <= key_now[m][KEY-1:0];
      end
    end
  end

  // pair table, written straight from the multipliers
  for (genvar pair = 0; pair < 28; pair++) begin : g_table
    always_ff @(posedge clk) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        if (product_valid[m] && !product_square_only[m] && product_first[m] == 3'(pair_first(pair))
            && product_second[m] == 3'(pair_second(pair)))
          pair_key[pair] <= key_now[m][KEY-1:0];
      end
    end
  end

  // Minimum of the pairs that the last merge left unchanged. The tree takes the table in two parts, pairs 0 to 15
  // and then 16 to 27, one a cycle, each through two stages of two levels. In the second part's last stage the
  // first part's minimum takes the place of the fourth entry, which holds no pair. This needs about half the
  // comparators of a whole tree and has the minimum in the same cycle. The fill reads pairs 0 to 26, and a merge
  // every pair of two other live clusters. Entries stand in pair order and an equal key keeps the earlier entry,
  // so equal keys go to the lower pair as the labels would have it.
  logic                 tree_read;
  logic                 tree_second;
  logic                 tree_join;
  logic [27:0]          tree_mask;
  logic [3:0]           stage_valid;
  logic [3:0][KEY-1:0]  stage_key;
  logic [3:0][4:0]      stage_pair;
  logic                 tree_valid;
  logic [KEY-1:0]       tree_key;
  logic [4:0]           tree_pair;
  logic [2:0]           tree_ready;

  assign tree_read = (running && merges == '0 && tick == TREE_TICK) || update;

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_second <= 1'b0;
      tree_join <= 1'b0;
    end else begin
      tree_second <= tree_read;
      tree_join <= tree_second;
    end
  end

  for (genvar pair = 0; pair < 28; pair++) begin : g_tree_mask
    assign tree_mask[pair] = (merges == '0 && !update && !second_batch) ? pair < 27
                             : others[pair_first(pair)] && others[pair_second(pair)];
  end

  // the lower of two entries, the first one on equal keys
  function automatic logic [KEY+5:0] lower(logic [KEY+5:0] a, logic [KEY+5:0] b);
    if (a[KEY+5] && (!b[KEY+5] || a[KEY+4:5] <= b[KEY+4:5]))
      return a;
    return {b[KEY+5], b[KEY+4:0]};
  endfunction

  // Each part has comparators of its own for both levels, and the part select acts only on their results: it
  // drives a few hundred inputs, and in front of the comparators it had set the stage's worst placed paths.
  always_ff @(posedge clk) begin
    logic [7:0][KEY+5:0] first_part;
    logic [5:0][KEY+5:0] second_part;
    logic [3:0][KEY+5:0] first_stage;
    logic [2:0][KEY+5:0] second_stage;
    for (int i = 0; i < 8; i++)
      first_part[i] = lower({tree_read && tree_mask[2*i], pair_key[2*i], 5'(2*i)},
                            {tree_read && tree_mask[2*i+1], pair_key[2*i+1], 5'(2*i+1)});
    for (int i = 0; i < 6; i++)
      second_part[i] = lower({tree_mask[16+2*i], pair_key[16+2*i], 5'(16+2*i)},
                             {tree_mask[17+2*i], pair_key[17+2*i], 5'(17+2*i)});
    for (int i = 0; i < 4; i++)
      first_stage[i] = lower(first_part[2*i], first_part[2*i+1]);
    for (int i = 0; i < 3; i++)
      second_stage[i] = lower(second_part[2*i], second_part[2*i+1]);
    for (int i = 0; i < 4; i++)
      {stage_valid[i], stage_key[i], stage_pair[i]} <= !tree_second ? first_stage[i]
                                                       : (i < 3) ? second_stage[i] : '0;
  end

  // The first part's minimum stands in the output register while the second part takes the last stage, in the
  // place of its empty fourth entry and ahead of the others, so that equal keys go to the lower pair. Both orders
  // are compared, and the join selects one result.
  always_ff @(posedge clk) begin
    logic [3:0][KEY+5:0] entry;
    logic [KEY+5:0]      held;
    logic [KEY+5:0]      whole;
    logic [KEY+5:0]      joined;
    for (int i = 0; i < 4; i++)
      entry[i] = {stage_valid[i], stage_key[i], stage_pair[i]};
    held = {tree_valid, tree_key, tree_pair};
    whole = lower(lower(entry[0], entry[1]), lower(entry[2], entry[3]));
    joined = lower(lower(held, entry[0]), lower(entry[1], entry[2]));
    {tree_valid, tree_key, tree_pair} <= tree_join ? joined : whole;
  end

  always_ff @(posedge clk) begin
    if (rst)
      tree_ready <= '0;
    else
      tree_ready <= {tree_ready[1:0], tree_read};
  end

  // the labels of a pair, from its number
  function automatic logic [5:0] pair_labels(logic [4:0] number);
    for (int pair = 0; pair < 28; pair++) begin
      if (number == 5'(pair))
        return {3'(pair_first(pair)), 3'(pair_second(pair))};
    end
    return 6'd0;
  endfunction

  // Decision among the tree's minimum, or the best of the first batch, and the newest keys. Labels differ between
  // the entries, so one entry is lower than every other one. The sums and axes of each entry's pair are formed
  // beside the comparison from its labels.
  localparam int ENTRIES = MULTIPLIERS + 1;

  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0][KEY+5:0] entry_value;
  logic [ENTRIES-1:0]          entry_wins;
  logic                        best_valid;
  logic [KEY+5:0]              best_value;

  always_comb begin
    entry_valid[0] = tree_ready[2] ? tree_valid : best_valid;
    entry_value[0] = tree_ready[2] ? {tree_key, pair_labels(tree_pair)} : best_value;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      entry_valid[m + 1] = new_valid[m];
      entry_value[m + 1] = {new_key[m], new_first[m], new_second[m]};
    end
  end

  // one comparison for each two entries; the later entry of a pair is lower when the earlier one is not
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_lower;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_other
      assign entry_lower[i][j] = entry_value[i] < entry_value[j];
      assign entry_lower[j][i] = !entry_lower[i][j];
    end
    assign entry_lower[i][i] = 1'b1;

    always_comb begin
      entry_wins[i] = entry_valid[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (entry_valid[j] && !entry_lower[i][j])
          entry_wins[i] = 1'b0;
      end
    end
  end

  logic [2:0]  take_first;
  logic [2:0]  take_second;
  logic [16:0] take_pt;
  logic        take_second_heavier;
  logic [2:0]  take_heavier_axis;

  always_comb begin
    take_first = '0;
    take_second = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_wins[i]) begin
        take_first = take_first | entry_value[i][5:3];
        take_second = take_second | entry_value[i][2:0];
      end
    end
  end

  logic [ENTRIES-1:0][16:0] entry_pt;
  logic [ENTRIES-1:0]       entry_second_heavier;
  logic [ENTRIES-1:0][2:0]  entry_heavier_axis;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_merge
    logic [16:0] pt_first;
    logic [16:0] pt_second;

    assign pt_first = cluster_pt[entry_value[i][5:3]];
    assign pt_second = cluster_pt[entry_value[i][2:0]];
    assign entry_pt[i] = pt_first + pt_second;
    assign entry_second_heavier[i] = pt_second > pt_first;
    assign entry_heavier_axis[i] = entry_second_heavier[i] ? cluster_axis[entry_value[i][2:0]]
                                                           : cluster_axis[entry_value[i][5:3]];
  end

  always_comb begin
    take_pt = '0;
    take_second_heavier = 1'b0;
    take_heavier_axis = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_wins[i]) begin
        take_pt = take_pt | entry_pt[i];
        take_second_heavier = take_second_heavier | entry_second_heavier[i];
        take_heavier_axis = take_heavier_axis | entry_heavier_axis[i];
      end
    end
  end

  // The first batch's best waits a cycle for the second batch.
  always_ff @(posedge clk) begin
    if (tree_ready[2]) begin
      best_valid <= 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_wins[i]) begin
          best_valid <= 1'b1;
          best_value <= entry_value[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      square_pt <= take_pt;
      win_first <= take_first;
      win_second <= take_second;
      win_pt <= take_pt;
      win_second_heavier <= take_second_heavier;
      win_heavier_axis <= take_heavier_axis;
    end
  end

  // cluster state: set up at start, then one merge an update
  for (genvar k = 0; k < 8; k++) begin : g_cluster
    always_ff @(posedge clk) begin
      if (accept) begin
        work_axis[k] <= incoming[k][19:0];
        cluster_pt[k] <= 17'(incoming[k][33:20]);
        cluster_axis[k] <= 3'(k);
        cluster_live[k] <= 1'b1;
      end else if (update) begin
        if (3'(k) == win_second)
          cluster_live[k] <= 1'b0;
        if (3'(k) == win_first) begin
          cluster_pt[k] <= win_pt;
          cluster_axis[k] <= win_heavier_axis;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        if (product_valid[m] && product_square_only[m] && product_first[m] == 3'(k))
          cluster_square[k] <= key_now[m][33:0];
      end
      if (update && win_first == 3'(k))
        cluster_square[k] <= square_now;
    end
  end

  // seed sets: three axes after the fifth merge, then two after the sixth and the one left by the forced seventh
  logic [2:0][2:0] live_order;
  logic [7:0]      remaining;

  always_comb begin
    remaining = cluster_live;
    for (int n = 0; n < 3; n++) begin
      live_order[n] = lowest(remaining);
      remaining = remaining & ~(8'd1 << live_order[n]);
    end
  end

  // The sixth decision is the last, and it can only take one of the three pairs of the clusters left after the
  // fifth merge. The two-axis and one-axis sets that each of them gives are formed while it is decided, so that the
  // decision only picks one and done follows it directly. Survivors stand in index order, and the forced seventh
  // merge keeps the axis of the larger P, the lower index on equal P.
  logic [2:0][8:0] outcome;

  for (genvar k = 0; k < 3; k++) begin : g_outcome
    localparam int FIRST = (k == 2) ? 1 : 0;
    localparam int SECOND = (k == 0) ? 1 : 2;
    localparam int THIRD = 3 - FIRST - SECOND;

    logic [2:0]  first;
    logic [2:0]  second;
    logic [2:0]  third;
    logic [16:0] merged_pt;
    logic [2:0]  merged_axis;
    logic [2:0]  low_axis;
    logic [2:0]  high_axis;
    logic [16:0] low_pt;
    logic [16:0] high_pt;

    assign first = live_order[FIRST];
    assign second = live_order[SECOND];
    assign third = live_order[THIRD];
    assign merged_pt = cluster_pt[first] + cluster_pt[second];
    assign merged_axis = (cluster_pt[second] > cluster_pt[first]) ? cluster_axis[second] : cluster_axis[first];
    assign low_axis = (third < first) ? cluster_axis[third] : merged_axis;
    assign high_axis = (third < first) ? merged_axis : cluster_axis[third];
    assign low_pt = (third < first) ? cluster_pt[third] : merged_pt;
    assign high_pt = (third < first) ? merged_pt : cluster_pt[third];

    always_ff @(posedge clk)
      outcome[k] <= {(high_pt > low_pt) ? high_axis : low_axis, low_axis, high_axis};
  end

  logic [5:0][2:0] set_axis;
  logic            capture_three;

  always_ff @(posedge clk) begin
    if (rst || accept)
      capture_three <= 1'b0;
    else
      capture_three <= update && merges == 3'd4;
  end

  always_ff @(posedge clk) begin
    if (capture_three) begin
      set_axis[3] <= cluster_axis[live_order[0]];
      set_axis[4] <= cluster_axis[live_order[1]];
      set_axis[5] <= cluster_axis[live_order[2]];
    end
    if (finish) begin
      for (int k = 0; k < 3; k++) begin
        if (take_first == live_order[(k == 2) ? 1 : 0] && take_second == live_order[(k == 0) ? 1 : 2])
          {set_axis[0], set_axis[1], set_axis[2]} <= outcome[k];
      end
    end
  end

  for (genvar a = 0; a < 6; a++) begin : g_axes
    assign axes[20*a +: 20] = work_axis[set_axis[a]];
  end

endmodule
