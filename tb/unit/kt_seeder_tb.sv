// Unit bench of the kT seeder against the model's seeding vectors
`timescale 1ns/1ps

module kt_seeder_tb;

  localparam int DEPTH = 8192;
  localparam int SETS = 2;

  // Every run must see done exactly this many cycles after its start cycle, whatever the data.
  localparam int SCHEDULE = 39;

  // ways of loading a vector and starting it, taken in turn
  typedef enum int {
    ALL_WITH_START,
    PRELOADED,
    TWO_GROUPS,
    SHUFFLED,
    ALL_AFTER_GAP
  } mode_t;

  logic         clk = 1'b0;
  logic         rst;
  logic [7:0]   load;
  logic [271:0] load_data;
  logic         start;
  logic         busy;
  logic         done;
  logic [119:0] axes;

  always #0.5 clk = ~clk;

  kt_seeder dut (.*);

  // Vector sets stand one after the other in the arrays, +set=NAME first (seeder unless given) and then
  // +second_set=NAME.
  logic [271:0] seeder_in [DEPTH];
  logic [119:0] seeder_out [DEPTH];
  int           count;
  string        cases;
  string        set_name [SETS];
  int           set_first [SETS];
  int           set_count [SETS];
  int           sets;

  int errors = 0;
  int checked [SETS] = '{0, 0};
  int shortest [SETS] = '{0, 0};
  int longest [SETS] = '{0, 0};
  int done_starts [SETS] = '{0, 0};
  int watchdog_cycles = 0;

  // the bench's view of the seeder
  logic         in_flight = 1'b0;
  int           current = -1;
  int           since_done = 0;
  logic [119:0] held;
  logic         holding = 1'b0;

  // lanes of the next vector loaded while the current one runs, and the cycle after start of each final load
  int           preload_next = -1;
  int           final_load [8];
  logic [7:0]   preloaded;

  function automatic int set_of(int index);
    return (sets > 1 && index >= set_first[1]) ? 1 : 0;
  endfunction

  function automatic string vector_name(int index);
    return $sformatf("%s vector %0d", set_name[set_of(index)], index - set_first[set_of(index)]);
  endfunction

  function automatic logic [271:0] noise();
    return 272'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                 $urandom()});
  endfunction

  // axes must hold from done until the next start
  always @(negedge clk) begin
    if (!rst && holding && axes !== held) begin
      $display("UNIT ERROR axes changed after the done of %s at %0t: %030h was %030h", vector_name(current), $time,
               axes, held);
      errors++;
    end
  end

  // Stimulus changes a tenth of a cycle after each edge, so that it never races the design's flops. Outside a run,
  // done and busy must stay low.
  task automatic next_cycle();
    logic took_start;
    took_start = start === 1'b1 && rst === 1'b0;
    @(posedge clk);
    #0.1;
    if (rst === 1'b1) begin
      in_flight = 1'b0;
      holding = 1'b0;
    end else if (took_start) begin
      in_flight = 1'b1;
      holding = 1'b0;
    end else if (!in_flight && current >= 0) begin
      since_done++;
      if (done !== 1'b0 || busy !== 1'b0) begin
        $display("UNIT ERROR %s: done %b busy %b %0d cycles after its done, no start since", vector_name(current),
                 done, busy, since_done);
        errors++;
      end
    end
  endtask

  // Reads one pair of files after the vectors already read. The output array is cleared first, so an output file
  // of another length leaves something other than its all-ones end line just behind the last vector.
  task automatic read_set(string name);
    int first;
    first = count;
    $readmemh({cases, "/", name, "_in.mem"}, seeder_in, first);
    $readmemh({cases, "/", name, "_out.mem"}, seeder_out, first);
    while (count < DEPTH - 1 && seeder_in[count] !== '1)
      count++;
    if (count == first) begin
      $display("UNIT ERROR no vectors read from %s/%s_in.mem", cases, name);
      errors++;
    end else if (seeder_out[count] !== '1) begin
      $display("UNIT ERROR %s/%s_out.mem does not hold %0d vectors", cases, name, count - first);
      errors++;
    end
    set_name[sets] = name;
    set_first[sets] = first;
    set_count[sets] = count - first;
    sets++;
  endtask

  // Plans the next vector's lanes for loading during the run that is about to start: one lane in the first cycle
  // after start, one with the next start, the rest anywhere between, each after some noise.
  task automatic plan_preload(int index);
    int early;
    int late;
    preload_next = index;
    preloaded = '0;
    early = $urandom_range(7);
    late = (early + 1 + $urandom_range(6)) % 8;
    for (int k = 0; k < 8; k++)
      final_load[k] = (k == early) ? 1 : (k == late) ? SCHEDULE : $urandom_range(1, SCHEDULE);
  endtask

  // Loads in cycle `latency` of a run: the planned lanes of the next vector, or noise on random lanes.
  task automatic drive_run_loads(int latency);
    logic [271:0] word;
    logic [7:0]   lanes;
    if (preload_next < 0) begin
      load <= ($urandom_range(3) == 0) ? 8'($urandom()) : '0;
      load_data <= noise();
      return;
    end
    word = noise();
    lanes = '0;
    for (int k = 0; k < 8; k++) begin
      if (preloaded[k])
        continue;
      if (final_load[k] == latency) begin
        word[34*k +: 34] = seeder_in[preload_next][34*k +: 34];
        lanes[k] = 1'b1;
        preloaded[k] = 1'b1;
      end else if ($urandom_range(3) == 0) begin
        lanes[k] = 1'b1;
      end
    end
    load <= lanes;
    load_data <= word;
  endtask

  // Runs n cycles of a run that will not be finished, checking busy and with loads as in any run.
  task automatic run_cycles(int n);
    for (int latency = 1; latency <= n; latency++) begin
      if (busy !== 1'b1 || done !== 1'b0) begin
        $display("UNIT ERROR %s: busy %b done %b %0d cycles after start", vector_name(current), busy, done, latency);
        errors++;
      end
      drive_run_loads(latency);
      next_cycle();
    end
  endtask

  // Loads and starts a vector, beginning in the cycle in which it is called: the done cycle of the previous run, an
  // idle cycle or the first cycle after reset.
  task automatic apply(int index, mode_t mode);
    logic [271:0] word;
    word = seeder_in[index];
    if (mode == PRELOADED && (preload_next != index || done !== 1'b1))
      mode = ALL_WITH_START;

    case (mode)
      PRELOADED: begin
        load <= ~preloaded;
        load_data <= noise();
        for (int k = 0; k < 8; k++)
          if (!preloaded[k])
            load_data[34*k +: 34] <= word[34*k +: 34];
      end
      TWO_GROUPS: begin
        load <= 8'h0f;
        load_data <= word;
        next_cycle();
        load <= 8'hf0;
        load_data <= word;
      end
      SHUFFLED: begin
        logic [7:0] left;
        load <= '0;
        repeat ($urandom_range(1, 3)) next_cycle();
        left = '1;
        while (left != '0) begin
          int k;
          k = $urandom_range(7);
          if (left[k]) begin
            load <= 8'(1 << k);
            load_data <= noise();
            load_data[34*k +: 34] <= word[34*k +: 34];
            left[k] = 1'b0;
          end else begin
            load <= '0;
          end
          next_cycle();
        end
        load <= '0;
        repeat ($urandom_range(2)) next_cycle();
      end
      ALL_AFTER_GAP: begin
        load <= '0;
        repeat ($urandom_range(1, 3)) next_cycle();
        load <= '1;
        load_data <= word;
      end
      default: begin
        load <= '1;
        load_data <= word;
      end
    endcase

    if (done === 1'b1 && !in_flight)
      done_starts[set_of(index)]++;
    preload_next = -1;
    start <= 1'b1;
    next_cycle();
    current = index;
    load <= '0;
    start <= 1'b0;
  endtask

  // Called just after the edge that took the start, so the first cycle seen is the first one after start. Returns
  // in the done cycle, in which the next start may come.
  task automatic finish_one(int index);
    int latency;
    int set;
    logic busy_reported;
    latency = 0;
    busy_reported = 1'b0;
    set = set_of(index);
    forever begin
      latency++;
      if (done === 1'b1)
        break;
      if (busy !== 1'b1 && !busy_reported) begin
        $display("UNIT ERROR %s: busy low %0d cycles after start", vector_name(index), latency);
        errors++;
        busy_reported = 1'b1;
      end
      if (latency > SCHEDULE + 20) begin
        $display("UNIT ERROR %s: no done", vector_name(index));
        errors++;
        in_flight = 1'b0;
        return;
      end
      drive_run_loads(latency);
      next_cycle();
    end
    in_flight = 1'b0;
    since_done = 0;
    load <= '0;

    if (checked[set] == 0 || latency < shortest[set])
      shortest[set] = latency;
    if (latency > longest[set])
      longest[set] = latency;
    checked[set]++;
    if (latency != SCHEDULE) begin
      $display("UNIT ERROR %s: done %0d cycles after start, the schedule is %0d", vector_name(index), latency,
               SCHEDULE);
      errors++;
    end
    if (axes !== seeder_out[index]) begin
      $display("UNIT ERROR %s: axes %030h, expected %030h", vector_name(index), axes, seeder_out[index]);
      errors++;
    end
    held = axes;
    holding = 1'b1;
  endtask

  // Reset for two cycles, n cycles into a run of vector index.
  task automatic reset_in_run(int index, int n);
    apply(index, ALL_WITH_START);
    run_cycles(n);
    rst <= 1'b1;
    load <= '0;
    next_cycle();
    next_cycle();
    rst <= 1'b0;
    if (busy !== 1'b0 || done !== 1'b0) begin
      $display("UNIT ERROR busy %b done %b after a reset %0d cycles into %s", busy, done, n, vector_name(index));
      errors++;
    end
  endtask

  task automatic run_set(int set);
    int first;
    int last;
    first = set_first[set];
    last = first + set_count[set] - 1;

    // every vector, the ways of starting in turn
    for (int i = first; i <= last; i++) begin
      mode_t mode;
      mode = mode_t'((i - first) % 5);
      apply(i, mode);
      if (i < last && mode_t'((i + 1 - first) % 5) == PRELOADED)
        plan_preload(i + 1);
      finish_one(i);
    end

    // Reset in mid-run, then a start in the first cycle after it. The reset run starts in the last done cycle.
    reset_in_run(first, $urandom_range(1, SCHEDULE - 1));
    apply(last, ALL_WITH_START);
    finish_one(last);
  endtask

  initial begin
    string name;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    for (int i = 0; i < DEPTH; i++) begin
      seeder_in[i] = '1;
      seeder_out[i] = '0;
    end
    count = 0;
    sets = 0;
    if (!$value$plusargs("set=%s", name))
      name = "seeder";
    read_set(name);
    if ($value$plusargs("second_set=%s", name))
      read_set(name);
    if (errors != 0) begin
      $display("UNIT FAIL");
      $finish;
    end
    watchdog_cycles = 200 * (count + 10);

    rst = 1'b1;
    load = '0;
    load_data = '0;
    start = 1'b0;
    repeat (3) next_cycle();
    rst <= 1'b0;
    next_cycle();

    for (int set = 0; set < sets; set++)
      run_set(set);

    // A run cut by reset must not finish later.
    reset_in_run(0, $urandom_range(1, SCHEDULE - 1));
    current = -1;
    repeat (SCHEDULE + 5) begin
      next_cycle();
      if (done !== 1'b0 || busy !== 1'b0) begin
        $display("UNIT ERROR done %b busy %b after a reset in mid-run, with no start since", done, busy);
        errors++;
      end
    end
    apply(0, ALL_WITH_START);
    finish_one(0);

    for (int set = 0; set < sets; set++) begin
      $display("UNIT checked %0d runs of %0d vectors of %s, done %0d to %0d cycles after start, %0d %s",
               checked[set], set_count[set], set_name[set], shortest[set], longest[set], done_starts[set],
               "starts in a done cycle");
      if (checked[set] < set_count[set] || done_starts[set] == 0) begin
        $display("UNIT ERROR %s: %0d runs checked and %0d starts in a done cycle", set_name[set], checked[set],
                 done_starts[set]);
        errors++;
      end
    end
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    wait (watchdog_cycles > 0);
    repeat (watchdog_cycles) @(posedge clk);
    $display("UNIT ERROR watchdog after %0d cycles", watchdog_cycles);
    $display("UNIT FAIL");
    $finish;
  end

endmodule
