// Unit testbench of the lanes and the pass reduction
`timescale 1ns / 1ps

module lane_tb;

  parameter int LANES = 4;

  localparam int POSITIONS = (32 + LANES - 1) / LANES;
  localparam int SLOT_WORDS = (LANES == 3) ? 16 : 8;
  localparam int SEED_LATENCY = 3;
  localparam int SUMS_LATENCY = 8;
  localparam int REDUCE_LATENCY = 2;
  localparam int STORED_JETS = 8;
  localparam int LATE_JETS = 4;

  typedef struct {
    int           jet;
    bit           final_pass;
    logic [119:0] axes;
  } pass_t;

  typedef struct {
    int           due;
    bit           final_pass;
    logic [461:0] sums [LANES];
    logic [119:0] taus [LANES];
  } expected_t;

  typedef struct {
    int           lane;
    logic         bank;
    logic [7:0]   addr;
    logic [33:0]  data;
  } write_t;

  // Clock and cycle count
  logic clk = 1'b0;
  logic rst;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Requests
  logic [LANES-1:0]        wr_en;
  logic [LANES-1:0]        wr_bank;
  logic [LANES-1:0][7:0]   wr_addr;
  logic [LANES-1:0][33:0]  wr_data;
  logic                    rd_en;
  logic                    rd_bank;
  logic [7:0]              rd_addr;
  logic                    seed_en;
  logic                    seed_bank;
  logic [7:0]              seed_addr;
  logic                    rd_first;
  logic                    rd_last;
  logic                    rd_final;
  logic                    axes_load;
  logic [119:0]            axes_in;

  // Lane outputs
  logic [LANES-1:0]        seed_valid;
  logic [LANES-1:0][33:0]  seed_data;
  logic [LANES-1:0]        sums_valid;
  logic [LANES-1:0]        sums_final;
  logic [LANES*462-1:0]    lane_sums;
  logic [LANES*120-1:0]    lane_taus;

  // Reduction outputs
  logic                    out_valid;
  logic                    out_final;
  logic [461:0]            out_sums;
  logic [119:0]            out_taus;
  logic                    out_release;

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane #(
      .LANES (LANES),
      .INDEX (index)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .wr_en      (wr_en[index]),
      .wr_bank    (wr_bank[index]),
      .wr_addr    (wr_addr[index]),
      .wr_data    (wr_data[index]),
      .rd_en      (rd_en),
      .rd_bank    (rd_bank),
      .rd_addr    (rd_addr),
      .seed_en    (seed_en),
      .seed_bank  (seed_bank),
      .seed_addr  (seed_addr),
      .rd_first   (rd_first),
      .rd_last    (rd_last),
      .rd_final   (rd_final),
      .axes_load  (axes_load),
      .axes_in    (axes_in),
      .seed_valid (seed_valid[index]),
      .seed_data  (seed_data[index]),
      .sums_valid (sums_valid[index]),
      .sums_final (sums_final[index]),
      .sums       (lane_sums[462 * index +: 462]),
      .taus       (lane_taus[120 * index +: 120])
    );
  end

  pass_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (sums_valid[0]),
    .in_final    (sums_final[0]),
    .in_sums     (lane_sums),
    .in_taus     (lane_taus),
    .out_valid   (out_valid),
    .out_final   (out_final),
    .out_sums    (out_sums),
    .out_taus    (out_taus),
    .out_release (out_release)
  );

  // Bench state
  logic [33:0]  shadow [LANES][2][256];
  expected_t    lane_expected [$];
  expected_t    reduce_expected [$];
  int           seed_expected_cycle [$];
  logic [LANES-1:0][33:0] seed_expected_word [$];
  write_t       background [$];
  int           errors = 0;
  int           passes_checked = 0;
  int           reductions_checked = 0;
  int           seeds_checked = 0;
  int           full_buffers = 0;
  int           full_releases = 0;
  logic [31:0]  random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int range);
    return int'(next_random() % 32'(range));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // Reference arithmetic
  function automatic int distance(logic [33:0] word, logic [19:0] axis);
    int delta_eta;
    int delta_phi;
    delta_eta = int'(signed'(word[19:10])) - int'(signed'(axis[19:10]));
    delta_phi = int'(signed'(word[9:0])) - int'(signed'(axis[9:0]));
    return delta_eta * delta_eta + delta_phi * delta_phi;
  endfunction

  function automatic logic [33:0] stored_word(int lane, int jet, int position);
    int bank;
    int slot;
    bank = jet % 2;
    slot = (jet / 2) % (256 / SLOT_WORDS);
    if (position * LANES + lane >= 32) begin
      return 34'd0;
    end
    return shadow[lane][bank][slot * SLOT_WORDS + position];
  endfunction

  function automatic logic [461:0] refit_sums(int lane, int jet, logic [119:0] axes);
    longint pt_sum [6];
    longint eta_sum [6];
    longint phi_sum [6];
    logic [461:0] packed_sums;
    for (int axis = 0; axis < 6; axis++) begin
      pt_sum[axis] = 0;
      eta_sum[axis] = 0;
      phi_sum[axis] = 0;
    end
    for (int position = 0; position < POSITIONS; position++) begin
      logic [33:0] word;
      int d [6];
      int chosen [3];
      longint pt;
      word = stored_word(lane, jet, position);
      for (int axis = 0; axis < 6; axis++) begin
        d[axis] = distance(word, axes[20 * axis +: 20]);
      end
      chosen[0] = 0;
      chosen[1] = (d[2] < d[1]) ? 2 : 1;
      chosen[2] = 3;
      if (d[4] < d[chosen[2]]) chosen[2] = 4;
      if (d[5] < d[chosen[2]]) chosen[2] = 5;
      pt = longint'(word[33:20]);
      for (int set = 0; set < 3; set++) begin
        pt_sum[chosen[set]] += pt;
        eta_sum[chosen[set]] += pt * longint'(signed'(word[19:10]));
        phi_sum[chosen[set]] += pt * longint'(signed'(word[9:0]));
      end
    end
    for (int axis = 0; axis < 6; axis++) begin
      packed_sums[77 * axis +: 77] = {19'(pt_sum[axis]), 29'(eta_sum[axis]), 29'(phi_sum[axis])};
    end
    return packed_sums;
  endfunction

  function automatic logic [119:0] final_taus(int lane, int jet, logic [119:0] axes);
    longint tau [3];
    for (int set = 0; set < 3; set++) begin
      tau[set] = 0;
    end
    for (int position = 0; position < POSITIONS; position++) begin
      logic [33:0] word;
      int d [6];
      int nearest [3];
      word = stored_word(lane, jet, position);
      for (int axis = 0; axis < 6; axis++) begin
        d[axis] = distance(word, axes[20 * axis +: 20]);
      end
      nearest[0] = d[0];
      nearest[1] = (d[2] < d[1]) ? d[2] : d[1];
      nearest[2] = d[3];
      if (d[4] < nearest[2]) nearest[2] = d[4];
      if (d[5] < nearest[2]) nearest[2] = d[5];
      for (int set = 0; set < 3; set++) begin
        tau[set] += longint'(word[33:20]) * longint'(nearest[set]);
      end
    end
    return {40'(tau[2]), 40'(tau[1]), 40'(tau[0])};
  endfunction

  // Stimulus words
  function automatic logic [33:0] random_constituent();
    logic [13:0] pt;
    logic [9:0]  eta;
    logic [9:0]  phi;
    pt = 14'(next_random());
    eta = 10'(next_random());
    phi = 10'(next_random());
    case (pick(8))
      0: pt = 14'd0;
      1: pt = 14'h3fff;
      2: eta = 10'h200;
      3: phi = 10'h1ff;
      default: ;
    endcase
    return {pt, eta, phi};
  endfunction

  function automatic logic [119:0] random_axes();
    logic [119:0] axes;
    axes = 120'({next_random(), next_random(), next_random(), next_random()});
    case (pick(7))
      0: axes[20 * 2 +: 20] = axes[20 * 1 +: 20];
      3: axes[20 * 5 +: 20] = axes[20 * 4 +: 20];
      4: axes[20 * 4 +: 20] = axes[20 * 3 +: 20];
      1: begin
        axes[20 * 4 +: 20] = axes[20 * 3 +: 20];
        axes[20 * 5 +: 20] = axes[20 * 3 +: 20];
      end
      2: begin
        axes[20 * 0 +: 20] = {10'h1ff, 10'h200};
        axes[20 * 3 +: 20] = {10'h200, 10'h1ff};
      end
      default: ;
    endcase
    return axes;
  endfunction

  // Cycle driver
  task automatic clear_requests();
    wr_en = '0;
    rd_en = 1'b0;
    seed_en = 1'b0;
    rd_first = 1'b0;
    rd_last = 1'b0;
    axes_load = 1'b0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    clear_requests();
  endtask

  task automatic write_word(int lane, logic bank, logic [7:0] addr, logic [33:0] data);
    wr_en[lane] = 1'b1;
    wr_bank[lane] = bank;
    wr_addr[lane] = addr;
    wr_data[lane] = data;
    shadow[lane][bank][addr] = data;
  endtask

  // Background writes go to the bank that is not read in this cycle.
  task automatic add_background_writes();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < background.size(); entry++) begin
        if (background[entry].lane == lane && (!rd_en || background[entry].bank != rd_bank)
            && (!seed_en || background[entry].bank != seed_bank)) begin
          write_word(lane, background[entry].bank, background[entry].addr, background[entry].data);
          background.delete(entry);
          break;
        end
      end
    end
  endtask

  function automatic void queue_jet(int jet);
    int bank;
    int slot;
    bank = jet % 2;
    slot = (jet / 2) % (256 / SLOT_WORDS);
    for (int position = 0; position < POSITIONS; position++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_t entry;
        entry.lane = lane;
        entry.bank = 1'(bank);
        entry.addr = 8'(slot * SLOT_WORDS + position);
        entry.data = random_constituent();
        background.push_back(entry);
      end
    end
  endfunction

  task automatic seed_read(int jet, int position);
    int slot;
    logic [LANES-1:0][33:0] words;
    slot = (jet / 2) % (256 / SLOT_WORDS);
    seed_en = 1'b1;
    seed_bank = 1'(jet % 2);
    seed_addr = 8'(slot * SLOT_WORDS + position);
    for (int lane = 0; lane < LANES; lane++) begin
      words[lane] = stored_word(lane, jet, position);
    end
    seed_expected_cycle.push_back(cycle + SEED_LATENCY);
    seed_expected_word.push_back(words);
  endtask

  task automatic gap_cycles(int count, int seed_jet);
    for (int gap = 0; gap < count; gap++) begin
      if (pick(3) == 0) begin
        seed_read(seed_jet, pick(2));
      end
      add_background_writes();
      next_cycle();
    end
  endtask

  // Runs a list of passes. The axes of each pass are loaded in one of the cycles from the previous pass's
  // rd_last to the cycle after its own rd_first. Read-backs go to the other bank beside the pass reads.
  task automatic run_passes(pass_t passes [$], bit back_to_back);
    int between [$];
    int load_slot [$];

    for (int index = 0; index < passes.size(); index++) begin
      between.push_back(back_to_back ? 0 : pick(3));
      load_slot.push_back((index == 0) ? 1 + pick(between[index] + 2) : pick(between[index] + 3));
    end

    for (int index = 0; index < passes.size(); index++) begin
      int slot;
      pass_t pass;
      pass = passes[index];
      slot = (pass.jet / 2) % (256 / SLOT_WORDS);

      for (int gap = 0; gap < between[index]; gap++) begin
        if (load_slot[index] == gap + 1) begin
          axes_load = 1'b1;
          axes_in = pass.axes;
        end
        if (pick(3) == 0) begin
          seed_read(pick(STORED_JETS), pick(2));
        end
        add_background_writes();
        next_cycle();
      end

      for (int position = 0; position < POSITIONS; position++) begin
        rd_en = 1'b1;
        rd_bank = 1'(pass.jet % 2);
        rd_addr = 8'(slot * SLOT_WORDS + position);
        rd_first = (position == 0);
        rd_last = (position == POSITIONS - 1);
        rd_final = pass.final_pass;
        if (position == 0 && load_slot[index] == between[index] + 1) begin
          axes_load = 1'b1;
          axes_in = pass.axes;
        end
        if (pick(4) == 0) begin
          seed_read(2 * pick(STORED_JETS / 2) + 1 - pass.jet % 2, pick(2));
        end
        if (position == POSITIONS - 1) begin
          expected_t entry;
          entry.due = cycle + SUMS_LATENCY;
          entry.final_pass = pass.final_pass;
          for (int lane = 0; lane < LANES; lane++) begin
            entry.sums[lane] = pass.final_pass ? 462'd0 : refit_sums(lane, pass.jet, pass.axes);
            entry.taus[lane] = pass.final_pass ? final_taus(lane, pass.jet, pass.axes) : 120'd0;
          end
          lane_expected.push_back(entry);
          reduce_expected.push_back(entry);
          if (index + 1 < passes.size() && load_slot[index + 1] == 0) begin
            axes_load = 1'b1;
            axes_in = passes[index + 1].axes;
          end
        end
        add_background_writes();
        next_cycle();
        if (position == 0 && load_slot[index] == between[index] + 2) begin
          axes_load = 1'b1;
          axes_in = pass.axes;
        end

        // Stalls inside the pass
        if (!back_to_back && position < POSITIONS - 1 && pick(4) == 0) begin
          gap_cycles(1 + pick(2), pass.jet);
        end
      end
    end
  endtask

  // Lane checks

  always @(negedge clk) begin
    if (!rst) begin
      if (lane_expected.size() > 0 && lane_expected[0].due < cycle) begin
        fail("sums_valid missing");
        void'(lane_expected.pop_front());
      end
      if (sums_valid != '0) begin
        if (sums_valid != '1) begin
          fail($sformatf("lanes disagree on sums_valid %b", sums_valid));
        end
        if (lane_expected.size() == 0 || lane_expected[0].due != cycle) begin
          fail("unexpected sums_valid");
        end else begin
          expected_t entry;
          entry = lane_expected.pop_front();
          for (int lane = 0; lane < LANES; lane++) begin
            if (sums_final[lane] != entry.final_pass) begin
              fail($sformatf("lane %0d sums_final %b", lane, sums_final[lane]));
            end else if (entry.final_pass && lane_taus[120 * lane +: 120] != entry.taus[lane]) begin
              fail($sformatf("lane %0d taus %h expected %h", lane, lane_taus[120 * lane +: 120], entry.taus[lane]));
            end else if (!entry.final_pass && lane_sums[462 * lane +: 462] != entry.sums[lane]) begin
              fail($sformatf("lane %0d sums %h expected %h", lane, lane_sums[462 * lane +: 462], entry.sums[lane]));
            end
          end
          passes_checked++;
        end
      end

      if (seed_expected_cycle.size() > 0 && seed_expected_cycle[0] < cycle) begin
        fail("seed_valid missing");
        void'(seed_expected_cycle.pop_front());
        void'(seed_expected_word.pop_front());
      end
      if (seed_valid != '0) begin
        if (seed_expected_cycle.size() == 0 || seed_expected_cycle[0] != cycle || seed_valid != '1) begin
          fail($sformatf("unexpected seed_valid %b", seed_valid));
        end else begin
          logic [LANES-1:0][33:0] words;
          void'(seed_expected_cycle.pop_front());
          words = seed_expected_word.pop_front();
          for (int lane = 0; lane < LANES; lane++) begin
            if (seed_data[lane] != words[lane]) begin
              fail($sformatf("lane %0d seed %h expected %h", lane, seed_data[lane], words[lane]));
            end
          end
          seeds_checked++;
        end
      end
    end
  end

  // Reduction checks
  // The head is released after a random delay, or at once when the buffer is full and a new pass arrives, so
  // that the second entry and a release together with an arrival are both exercised.
  int head_age = 0;
  int release_after = 0;
  int valid_since_input = -1;

  always @(negedge clk) begin
    out_release = 1'b0;
    if (!rst) begin
      if (valid_since_input >= 0) begin
        valid_since_input++;
      end
      if (sums_valid[0] && !out_valid && valid_since_input < 0) begin
        valid_since_input = 0;
      end
      if (out_valid) begin
        valid_since_input = -1;
      end else if (valid_since_input >= REDUCE_LATENCY) begin
        fail("out_valid late");
        valid_since_input = -1;
      end

      if ((u_reduce.entry_valid == 2'b11)) begin
        full_buffers++;
      end
      if (out_valid) begin
        if (head_age == 0) begin
          release_after = (pick(3) == 0) ? 24 : pick(4);
        end
        if (head_age >= release_after || ((u_reduce.entry_valid == 2'b11) && sums_valid[0])) begin
          expected_t entry;
          logic [461:0] total_sums;
          logic [119:0] total_taus;
          total_sums = '0;
          total_taus = '0;
          if (reduce_expected.size() == 0) begin
            fail("unexpected out_valid");
          end else begin
            entry = reduce_expected.pop_front();
            for (int axis = 0; axis < 6; axis++) begin
              for (int lane = 0; lane < LANES; lane++) begin
                total_sums[77 * axis + 58 +: 19] += entry.sums[lane][77 * axis + 58 +: 19];
                total_sums[77 * axis + 29 +: 29] += entry.sums[lane][77 * axis + 29 +: 29];
                total_sums[77 * axis +: 29] += entry.sums[lane][77 * axis +: 29];
              end
            end
            for (int lane = 0; lane < LANES; lane++) begin
              total_taus[39:0] += entry.taus[lane][39:0];
              total_taus[79:40] += entry.taus[lane][79:40];
              total_taus[119:80] += entry.taus[lane][119:80];
            end
            if (out_final != entry.final_pass) begin
              fail($sformatf("out_final %b", out_final));
            end else if (entry.final_pass && out_taus != total_taus) begin
              fail($sformatf("reduced taus %h expected %h", out_taus, total_taus));
            end else if (!entry.final_pass && out_sums != total_sums) begin
              fail($sformatf("reduced sums %h expected %h", out_sums, total_sums));
            end
            reductions_checked++;
          end
          out_release = 1'b1;
          head_age = 0;
          if ((u_reduce.entry_valid == 2'b11) && sums_valid[0]) begin
            full_releases++;
          end
        end else begin
          head_age++;
        end
      end
    end
  end

  // Watchdog
  initial begin
    #200000;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  // Test sequence
  initial begin
    pass_t passes [$];
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) ^ 32'h9e37_79b9;
    end
    clear_requests();
    wr_bank = '0;
    wr_addr = '0;
    wr_data = '0;
    rd_bank = 1'b0;
    rd_addr = 8'd0;
    rd_final = 1'b0;
    axes_in = '0;
    rst = 1'b1;
    repeat (4) next_cycle();
    rst = 1'b0;

    // Jets written before the passes
    for (int jet = 0; jet < STORED_JETS; jet++) begin
      queue_jet(jet);
    end
    while (background.size() > 0) begin
      add_background_writes();
      next_cycle();
    end
    for (int jet = STORED_JETS; jet < STORED_JETS + LATE_JETS; jet++) begin
      queue_jet(jet);
    end

    // Seed reads
    for (int jet = 0; jet < 4; jet++) begin
      seed_read(jet, 0);
      next_cycle();
      seed_read(jet, 1);
      next_cycle();
    end
    repeat (4) next_cycle();

    // Passes with stalls, then back to back
    for (int round = 0; round < 3; round++) begin
      passes.delete();
      for (int index = 0; index < 8; index++) begin
        pass_t pass;
        pass.jet = pick(STORED_JETS);
        pass.final_pass = (pick(3) == 0);
        pass.axes = random_axes();
        passes.push_back(pass);
      end
      run_passes(passes, 1'b0);
      passes.delete();
      for (int index = 0; index < 8; index++) begin
        pass_t pass;
        pass.jet = (index % 2 == 0) ? pick(STORED_JETS) : STORED_JETS + pick(LATE_JETS);
        if (pass.jet >= STORED_JETS && background.size() > 0) begin
          pass.jet = pick(STORED_JETS);
        end
        pass.final_pass = (index % 3 == 2);
        pass.axes = random_axes();
        passes.push_back(pass);
      end
      run_passes(passes, 1'b1);
      repeat (2) next_cycle();
    end

    repeat (SUMS_LATENCY + 60) next_cycle();

    if (lane_expected.size() != 0 || reduce_expected.size() != 0 || seed_expected_cycle.size() != 0) begin
      fail("results left over");
    end
    $display("passes %0d, reductions %0d, seed reads %0d, full-buffer cycles %0d, releases on arrival %0d, errors %0d",
             passes_checked, reductions_checked, seeds_checked, full_buffers, full_releases, errors);
    if (errors == 0 && passes_checked > 0 && reductions_checked == passes_checked && seeds_checked > 0
        && full_buffers > 0 && full_releases > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
