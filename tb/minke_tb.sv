// Self-checking top-level testbench of the minke engine, one run per +test=NAME
`timescale 1ns/1ps

`ifndef MINKE_LANES
`define MINKE_LANES 4
`endif

module minke_tb;

  localparam int LANES = `MINKE_LANES;
  localparam int POSITIONS = (32 + LANES - 1) / LANES;
  localparam int JET_INTERVAL = 5 * POSITIONS;
  localparam int CAPACITY = (LANES == 4) ? 64 : 32;
  localparam int QUEUE_WORDS = 8;

  localparam logic [1:0] DATA = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] CONFIG = 2'd2;
  localparam logic [1:0] ENUMERATION = 2'd3;

  localparam logic [3:0] SELECT_ROUNDS = 4'd0;
  localparam logic [3:0] SELECT_ENABLE = 4'd1;
  localparam logic [3:0] SELECT_STATUS = 4'd2;

  localparam logic [4:0] STATUS_REPLY = 5'd1;
  localparam logic [4:0] STATUS_DROPPED = 5'd2;
  localparam logic [4:0] STATUS_INVALID = 5'd3;

  localparam int PASSED = 0;
  localparam int TAKEN = 1;
  localparam int REFUSED = 2;

  localparam int RES_EMPTY = 0;
  localparam int RES_SOME = 1;
  localparam int RES_FULL = 2;
  localparam int RES_RANDOM = 3;

  localparam logic [3:0] ENGINE = 4'd5;
  localparam logic [3:0] OTHER = 4'd6;

  localparam int NEVER = 32'h7fffffff;
  localparam int ACCEPT = 1;
  localparam int DISCARD = 2;

  // No delay from a status request to its word in the queue is specified. The reservation run takes an accepted
  // request as queued eight slots after its beat and sends nothing that depends on it sooner.
  localparam int STATUS_LEAD = 8;

  // Workload streams. The case sets' window leaves out eight results at either end, and each later stream's
  // window its first eight results once the banks are full, with enough jets for 40 intervals after them. At three
  // lanes a dispatcher leaves three empty slots behind each jet, since the write queues need them to drain.
  localparam int SETTLE_RESULTS = 8;
  localparam int STEADY_INTERVALS = 40;
  localparam int STREAM_JETS = CAPACITY + 72;
  localparam int DISPATCH_GAP = (LANES == 3) ? 3 : 0;

  // isolated jet ready by its header plus this
  localparam int READY_BOUND = 197;

  // case tables
  localparam int SETS = 5;
  localparam int MAX_JETS = 128;
  localparam int WORKLOAD = 0;
  localparam int FULL = 1;
  localparam int EDGE = 2;
  localparam int RANDOM = 3;
  localparam int TIES = 4;

  // the seeder search's slowest jets, one table past the sets
  localparam int SLOWEST = SETS;

  // the hard seeding jets, three tables past the slowest
  localparam int HARD = SETS + 1;
  localparam int HARD_TABLES = 3;
  localparam int TABLES = HARD + HARD_TABLES;

  logic [135:0] case_beat [TABLES*MAX_JETS*8];
  logic [19:0] case_ratio [3][TABLES*MAX_JETS];
  int case_jets [TABLES];

  logic [135:0] beat_file [HARD_TABLES*MAX_JETS*8 + 8];
  logic [19:0] ratio_file [HARD_TABLES*MAX_JETS + 1];

  // dut
  logic clk;
  logic rst_n;
  logic [146:0] ring_in;
  logic [146:0] ring_out;
  logic [30:0] res_in;
  logic [30:0] res_out;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  minke dut (
    .clk,
    .rst_n,
    .ring_in,
    .ring_out,
    .res_in,
    .res_out,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // run control
  string test_name;
  string fault;
  string case_dir;
  real period_ns;
  int cycle;
  int cycle_base;
  int cycle_limit;
  int errors;
  bit finished;

  // stimulus handshake, set at posedge and driven at negedge
  logic [146:0] stim_ring;
  int stim_tag;
  bit stim_valid;
  bit stim_rst;
  int res_mode;
  int res_gap;
  int last_slot_cycle;

  // input history for the three-cycle checks
  logic [146:0] ring_history [8];
  logic [30:0] res_history [8];
  bit rst_history [8];
  int tag_history [8];
  int out_history [8];

  // engine as seen from the ports
  typedef struct packed {
    int tag;
    int seq;
    logic [3:0] number;
    int rounds;
    int header_cycle;
    int last_beat;
    int ready_by;
    bit exact;
    bit complete;
  } jet_t;

  typedef struct packed {
    logic [30:0] word;
    int made_cycle;
    int ready_by;
    int results_before;
  } status_t;

  jet_t pending [$];
  status_t statuses [$];
  int fate [int];
  int probe_fate [int];
  int results_out;

  bit numbered;
  logic [3:0] number;
  bit enabled;
  int rounds;
  int next_seq;
  int refused_count;
  int dropped_count;
  bit receiving;
  int receive_header;
  int last_beat_cycle;

  // measurements
  int worst_latency;
  int last_latency;
  int result_cycles [$];
  int interval_cycles_record [string];
  int interval_count_record [string];
  int lag_from;
  int lag_to;
  bit lag_match [8];
  int bench_refusals;

  // reporting

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 40)
      $display("ERROR further errors are counted but not printed");
  endtask

  task automatic finish_run();
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // word builders

  function automatic logic [146:0] ring_word(input logic [1:0] kind, input logic [3:0] address,
                                             input logic [3:0] index, input logic [135:0] payload);
    return {1'b1, kind, address, index, payload};
  endfunction

  function automatic logic [30:0] status_word(input logic [3:0] engine, input logic [4:0] code,
                                              input logic [19:0] data);
    return {1'b1, 1'b1, engine, code, data};
  endfunction

  function automatic int tag_of(input int set, input int index);
    return set * MAX_JETS + index % case_jets[set];
  endfunction

  function automatic logic [135:0] beat_of(input int tag, input int beat);
    return case_beat[tag*8 + beat];
  endfunction

  // Swapping eta and phi or negating either leaves every distance, and so every ratio, as it was. Rounding half
  // away from zero is symmetric too, so the model's ratios still hold.
  function automatic logic [135:0] mirror(input logic [135:0] payload, input int symmetry);
    logic [135:0] mirrored;
    logic [9:0] eta;
    logic [9:0] phi;
    logic [9:0] held;
    mirrored = payload;
    for (int k = 0; k < 4; k++) begin
      eta = payload[34*k + 10 +: 10];
      phi = payload[34*k +: 10];
      if (symmetry[0])
        eta = -eta;
      if (symmetry[1])
        phi = -phi;
      if (symmetry[2]) begin
        held = eta;
        eta = phi;
        phi = held;
      end
      mirrored[34*k + 10 +: 10] = eta;
      mirrored[34*k +: 10] = phi;
    end
    return mirrored;
  endfunction

  // Dividing every pT by their common factor scales each kT distance, sum and tau alike, so the ratios stay.
  function automatic int common_pt(input int tag);
    int factor;
    int value;
    int rest;
    factor = 0;
    for (int beat = 0; beat < 8; beat++)
      for (int k = 0; k < 4; k++) begin
        value = int'(beat_of(tag, beat)[34*k + 20 +: 14]);
        while (value != 0) begin
          rest = factor % value;
          factor = value;
          value = rest;
        end
      end
    return (factor == 0) ? 1 : factor;
  endfunction

  function automatic logic [135:0] soften(input logic [135:0] payload, input int divisor);
    logic [135:0] softened;
    softened = payload;
    for (int k = 0; k < 4; k++)
      softened[34*k + 20 +: 14] = 14'(int'(payload[34*k + 20 +: 14]) / divisor);
    return softened;
  endfunction

  // -512 has no positive counterpart in ten bits, so such a jet is not mirrored
  function automatic bit can_mirror(input int tag, input int symmetry);
    logic [135:0] payload;
    for (int beat = 0; beat < 8; beat++) begin
      payload = beat_of(tag, beat);
      for (int k = 0; k < 4; k++)
        if ((symmetry[0] && payload[34*k + 10 +: 10] == 10'h200) || (symmetry[1] && payload[34*k +: 10] == 10'h200))
          return 0;
    end
    return 1;
  endfunction

  function automatic string tag_name(input int tag);
    string name;
    case (tag / MAX_JETS)
      WORKLOAD: name = "workload";
      SLOWEST: name = "slowest";
      FULL: name = "full";
      EDGE: name = "edge";
      RANDOM: name = "random";
      default: name = "ties";
    endcase
    if (tag < 0)
      return "untagged";
    if (tag >= HARD * MAX_JETS)
      return $sformatf("hard jet %0d", tag - HARD * MAX_JETS);
    return $sformatf("%s jet %0d", name, tag % MAX_JETS);
  endfunction

  // case files

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // A set of more than MAX_JETS jets goes on into the tables after its own.
  task automatic load_set(input int set, input string name, input int tables = 1);
    string path;
    int count;

    path = {case_dir, "/jets_", name, ".mem"};
    if (!readable(path)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    foreach (beat_file[i])
      beat_file[i] = '0;
    $readmemh(path, beat_file);

    // a jet starting with the all-ones line marks the end
    count = -1;
    for (int jet = 0; jet <= tables * MAX_JETS && count < 0; jet++)
      if (beat_file[jet*8] == {136{1'b1}})
        count = jet;
    if (count <= 0) begin
      fail($sformatf("%s holds no jets or no sentinel line", path));
      return;
    end
    case_jets[set] = count;
    for (int i = 0; i < count * 8; i++)
      case_beat[set*MAX_JETS*8 + i] = beat_file[i];

    for (int r = 0; r < 3; r++) begin
      path = {case_dir, "/results_", name, $sformatf("_r%0d.mem", r + 1)};
      if (!readable(path)) begin
        fail($sformatf("cannot read %s", path));
        return;
      end
      foreach (ratio_file[i])
        ratio_file[i] = '0;
      $readmemh(path, ratio_file);
      if (ratio_file[count] != {20{1'b1}})
        fail($sformatf("%s does not end after %0d jets", path, count));
      for (int i = 0; i < count; i++)
        case_ratio[r][set*MAX_JETS + i] = ratio_file[i];
    end
  endtask

  task automatic load_cases();
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    load_set(WORKLOAD, "workload");
    load_set(FULL, "full");
    load_set(EDGE, "edge");
    load_set(RANDOM, "random");
    load_set(TIES, "ties");
    load_set(SLOWEST, "worst");
    load_set(HARD, "hard", HARD_TABLES);
  endtask

  // engine model

  task automatic reset_engine();
    numbered = 0;
    number = '0;
    enabled = 0;
    rounds = 3;
    next_seq = 0;
    refused_count = 0;
    dropped_count = 0;
    receiving = 0;
    pending.delete();
    statuses.delete();
  endtask

  // At most CAPACITY pending jets hold a bank slot, so the oldest of the rest have their results in the queue.
  // A run may also know that a jet's result is ready by some cycle.
  function automatic int queued_results(input int c);
    int count;
    count = pending.size() - CAPACITY;
    foreach (pending[i])
      if (pending[i].ready_by <= c && i + 1 > count)
        count = i + 1;
    return (count > 0) ? count : 0;
  endfunction

  // owed status words
  task automatic push_status(input int c, input logic [30:0] word);
    status_t entry;
    if (probe_fate.exists(c)) begin
      if (probe_fate[c] == DISCARD)
        return;
    end else if (pending.size() - CAPACITY + statuses.size() >= QUEUE_WORDS)
      return;
    entry.word = word;
    entry.made_cycle = c;
    entry.ready_by = probe_fate.exists(c) ? c + STATUS_LEAD : NEVER;
    entry.results_before = results_out + queued_results(c);
    // +fault=order
    if (fault == "order")
      entry.results_before++;
    statuses.push_back(entry);
  endtask

  task automatic drop_jet(input int c, input int expected_beat);
    jet_t jet;
    jet = pending.pop_back();
    receiving = 0;
    dropped_count = (dropped_count + 1) % 256;
    push_status(c, status_word(jet.number, STATUS_DROPPED,
                               {jet.seq[4:0], expected_beat[2:0], 12'd0}));
  endtask

  task automatic apply_config(input int c, input logic [3:0] select, input logic [135:0] payload);
    bit invalid;
    invalid = 0;
    case (select)
      SELECT_ROUNDS:
        if (payload[1:0] == 2'd0)
          invalid = 1;
        else
          rounds = int'(payload[1:0]);
      SELECT_ENABLE:
        enabled = payload[0];
      SELECT_STATUS:
        push_status(c, status_word(number, STATUS_REPLY,
                                   {refused_count[7:0], dropped_count[7:0], rounds[1:0], enabled, 1'b1}));
      default:
        invalid = 1;
    endcase
    if (invalid)
      push_status(c, status_word(number, STATUS_INVALID, {select, payload[15:0]}));
  endtask

  task automatic judge_header(input int c, input logic [146:0] word, input logic [146:0] seen, input int tag);
    jet_t jet;
    int recent;
    int stored_most;
    int stored_least;
    bit queue_busy;

    // Results that left in the last few slots may not have released their slots yet at the header's turn.
    recent = 0;
    for (int back = 1; back < 5; back++)
      recent += out_history[(c - back) & 7];
    stored_most = pending.size() + recent;
    stored_least = pending.size() - (QUEUE_WORDS - statuses.size());
    queue_busy = (LANES == 3) && (c - last_beat_cycle <= 8);

    if (seen == '0) begin
      if (stored_least >= CAPACITY)
        fail($sformatf("header in at %0d taken with at least %0d jets stored", c, stored_least));
      if (tag < 0)
        fail($sformatf("bench: header in at %0d carries no case", c));
      jet.tag = tag;
      jet.seq = next_seq;
      jet.number = number;
      jet.rounds = rounds;
      jet.header_cycle = c;
      jet.last_beat = -1;
      jet.ready_by = NEVER;
      jet.exact = 0;
      jet.complete = 0;
      pending.push_back(jet);
      next_seq = (next_seq + 1) % 32;
      receiving = 1;
      receive_header = c;
      fate[c] = TAKEN;
    end else if (seen == word) begin
      if (stored_most < CAPACITY && !queue_busy)
        fail($sformatf("header in at %0d refused with at most %0d jets stored", c, stored_most));
      refused_count = (refused_count + 1) % 256;
      bench_refusals++;
      fate[c] = REFUSED;
    end else
      fail($sformatf("header in at %0d left altered: %h", c, seen));
  endtask

  task automatic check_ring(input int c, input logic [146:0] word, input bit reset_low,
                            input logic [146:0] seen, input int tag);
    logic valid;
    logic [1:0] kind;
    logic [3:0] address;
    logic [3:0] index;
    logic [146:0] expected;
    int slot;
    jet_t jet;

    valid = word[146];
    kind = word[145:144];
    address = word[143:140];
    index = word[139:136];

    if (reset_low) begin
      if (seen != word)
        fail($sformatf("ring word in at %0d during reset: sent %h, seen %h", c, word, seen));
      reset_engine();
      return;
    end

    // beat slot of the jet being received
    if (receiving) begin
      slot = c - receive_header;
      if (valid && kind == DATA && address == number && index == 4'(slot - 1)) begin
        if (seen != '0)
          fail($sformatf("beat %0d of jet seq %0d in at %0d not taken", slot - 1, pending[$].seq, c));
        last_beat_cycle = c;
        if (slot == 8) begin
          jet = pending.pop_back();
          jet.complete = 1;
          jet.last_beat = c;
          pending.push_back(jet);
          receiving = 0;
        end
        return;
      end
      drop_jet(c, slot - 1);
    end

    expected = word;
    if (valid) begin
      case (kind)
        ENUMERATION: begin
          expected[3:0] = word[3:0] + 4'd1;
          numbered = 1;
          number = word[3:0];
        end
        CONFIG:
          if (numbered && address == number) begin
            expected = '0;
            apply_config(c, index, word[135:0]);
          end
        HEADER:
          if (numbered && enabled && address == number) begin
            judge_header(c, word, seen, tag);
            return;
          end
        default: ;
      endcase
    end
    if (seen != expected)
      fail($sformatf("ring word in at %0d: sent %h, expected %h, seen %h", c, word, expected, seen));
  endtask

  task automatic check_result(input int c, input logic [30:0] seen);
    jet_t jet;
    logic [30:0] expected;
    int latency;

    if (pending.size() == 0 || !pending[0].complete) begin
      fail($sformatf("result word %h inserted at %0d with no complete jet waiting", seen, c));
      return;
    end
    jet = pending.pop_front();
    results_out++;
    if (jet.exact && c < jet.ready_by)
      fail($sformatf("result of %s inserted at %0d, before the cycle %0d at which it is ready", tag_name(jet.tag),
                     c, jet.ready_by));
    foreach (statuses[i])
      if (statuses[i].ready_by <= jet.last_beat)
        fail($sformatf("result seq %0d inserted at %0d ahead of status word %h, queued by %0d before its last beat at %0d",
                       jet.seq, c, statuses[i].word, statuses[i].ready_by, jet.last_beat));
    expected = {1'b1, 1'b0, jet.number, jet.seq[4:0], case_ratio[jet.rounds - 1][jet.tag]};
    if (seen != expected)
      fail($sformatf("result of %s (seq %0d, R=%0d): expected engine %0d seq %0d ratios %0d %0d, seen engine %0d seq %0d ratios %0d %0d",
                     tag_name(jet.tag), jet.seq, jet.rounds, expected[28:25], expected[24:20], expected[19:10],
                     expected[9:0], seen[28:25], seen[24:20], seen[19:10], seen[9:0]));
    out_history[c & 7]++;
    latency = c + 3 - jet.header_cycle;
    last_latency = latency;
    if (latency > worst_latency)
      worst_latency = latency;
    result_cycles.push_back(c + 3);
  endtask

  task automatic check_status(input int c, input logic [30:0] seen);
    int match;
    if (statuses.size() == 0) begin
      fail($sformatf("status word %h inserted at %0d with none expected", seen, c));
      return;
    end

    // words made in one cycle may leave in either order
    match = -1;
    foreach (statuses[i])
      if (match < 0 && statuses[i].made_cycle == statuses[0].made_cycle && statuses[i].word == seen)
        match = i;
    if (match < 0) begin
      fail($sformatf("status word at %0d: expected engine %0d code %0d data %h, seen engine %0d code %0d data %h",
                     c, statuses[0].word[28:25], statuses[0].word[24:20], statuses[0].word[19:0],
                     seen[28:25], seen[24:20], seen[19:0]));
      match = 0;
    end
    if (results_out < statuses[match].results_before)
      fail($sformatf("status word %h inserted at %0d after %0d results, but %0d were queued before it was made",
                     seen, c, results_out, statuses[match].results_before));
    statuses.delete(match);
  endtask

  // Every word waits in the queue for the first empty slot at the middle stage, but the bench cannot see when a
  // word becomes ready. So an empty slot may pass unfilled only while no word is certainly queued: no pending jet
  // beyond the bank capacity, and none that the run knows to be ready.
  task automatic check_waiting(input int c);
    int results;
    int words;
    results = queued_results(c);
    words = 0;
    foreach (statuses[i])
      if (statuses[i].ready_by <= c)
        words++;
    if (results + words > 0)
      fail($sformatf("empty result slot in at %0d passed with %0d results and %0d status words waiting", c,
                     results, words));
  endtask

  task automatic check_chain(input int c, input logic [30:0] word, input bit reset_low, input logic [30:0] seen);
    if (!reset_low && !word[30] && !seen[30])
      check_waiting(c);
    if (seen == word)
      return;
    if (word[30])
      fail($sformatf("result chain word in at %0d: sent %h, seen %h", c, word, seen));
    else if (reset_low)
      fail($sformatf("word %h inserted at %0d during reset", seen, c));
    else if (!seen[30])
      fail($sformatf("empty result slot in at %0d altered: sent %h, seen %h", c, word, seen));
    else if (!seen[29])
      check_result(c, seen);
    else
      check_status(c, seen);
  endtask

  // ring and chain latency over the random words
  task automatic measure_lag();
    int word_cycle;
    for (int lag = 1; lag < 8; lag++) begin
      word_cycle = cycle - lag;
      if (word_cycle >= lag_from && word_cycle <= lag_to)
        if (ring_out != ring_history[word_cycle & 7] || res_out != res_history[word_cycle & 7])
          lag_match[lag] = 0;
    end
  endtask

  // background result chain
  function automatic logic [30:0] chain_word();
    logic [30:0] word;
    word = 31'($urandom);
    if (res_gap > 0) begin
      res_gap--;
      return '0;
    end
    case (res_mode)
      RES_SOME: begin
        word[30] = 1'b1;
        if ($urandom_range(99) >= 30)
          word = '0;
      end
      RES_FULL:
        word[30] = 1'b1;
      RES_RANDOM: ;
      default:
        word = '0;
    endcase
    return word;
  endfunction

  // Checks and drive share one block at the falling edge. The ring and chain words of cycle c - 3 are judged
  // first, the ring word ahead of the chain word so that a status word made by it may leave at once, and then
  // the inputs of cycle c are applied.
  always @(negedge clk) begin
    if (!finished) begin
      cycle++;
      if (cycle >= 3) begin
        out_history[(cycle - 3) & 7] = 0;
        check_ring(cycle - 3, ring_history[(cycle - 3) & 7], !rst_history[(cycle - 3) & 7], ring_out,
                   tag_history[(cycle - 3) & 7]);
        check_chain(cycle - 3, res_history[(cycle - 3) & 7], !rst_history[(cycle - 3) & 7], res_out);
      end
      if (lag_from >= 0)
        measure_lag();

      rst_n = stim_rst;
      ring_in = stim_valid ? stim_ring : '0;
      res_in = chain_word();
      ring_history[cycle & 7] = ring_in;
      res_history[cycle & 7] = res_in;
      rst_history[cycle & 7] = stim_rst;
      tag_history[cycle & 7] = stim_valid ? stim_tag : -1;
      stim_valid = 0;

      if (cycle - cycle_base >= cycle_limit) begin
        $display("ERROR cycle %0d: watchdog limit of run %s reached", cycle, test_name);
        finished = 1;
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // stimulus steps

  task automatic slot(input logic [146:0] word, input int tag = -1);
    @(posedge clk);
    stim_ring = word;
    stim_tag = tag;
    stim_valid = 1;
    last_slot_cycle = cycle + 1;
  endtask

  task automatic idle(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic power_up();
    stim_rst = 0;
    idle(8);
    stim_rst = 1;
    idle(2);
  endtask

  task automatic enumerate(input logic [3:0] value, input logic [3:0] address = 4'd0);
    slot(ring_word(ENUMERATION, address, 4'd0, {132'd0, value}));
    idle(3);
  endtask

  task automatic configure(input logic [3:0] address, input logic [3:0] select, input logic [135:0] payload);
    slot(ring_word(CONFIG, address, select, payload));
    idle(4);
  endtask

  task automatic bring_up();
    power_up();
    enumerate(ENGINE);
    configure(ENGINE, SELECT_ENABLE, 136'd1);
  endtask

  task automatic offer_jet(input int tag, input logic [3:0] address, output int outcome, input int symmetry = 0,
                           input bit softened = 0);
    int header_cycle;
    int divisor;
    divisor = softened ? common_pt(tag) : 1;
    slot(ring_word(HEADER, address, 4'd0, 136'd0), tag);
    header_cycle = last_slot_cycle;
    for (int beat = 0; beat < 8; beat++)
      slot(ring_word(DATA, address, 4'(beat), soften(mirror(beat_of(tag, beat), symmetry), divisor)));
    outcome = fate.exists(header_cycle) ? fate[header_cycle] : PASSED;
  endtask

  // Jets back to back; a refused jet is offered again in the next slot.
  task automatic send_jets(input int set, input int first, input int count, input logic [3:0] address,
                           input int symmetry = 0, input bit softened = 0);
    int outcome;
    int index;
    index = first;
    while (index < first + count) begin
      outcome = PASSED;
      if (can_mirror(tag_of(set, index), symmetry))
        offer_jet(tag_of(set, index), address, outcome, symmetry, softened);
      if (outcome != REFUSED)
        index++;
    end
  endtask

  task automatic wait_drain();
    int limit;
    idle(4);
    limit = cycle + 400 + (pending.size() + 2) * JET_INTERVAL * 2;
    while ((pending.size() != 0 || statuses.size() != 0) && cycle < limit)
      idle(1);
    if (pending.size() != 0)
      fail($sformatf("%0d results never left, the first of seq %0d (%s)", pending.size(), pending[0].seq,
                     tag_name(pending[0].tag)));
    if (statuses.size() != 0)
      fail($sformatf("%0d status words never left, the first %h", statuses.size(), statuses[0].word));
    pending.delete();
    statuses.delete();
    idle(8);
  endtask

  task automatic break_jet(input int tag, input int broken_slot, input logic [146:0] intruder);
    int beat;
    slot(ring_word(HEADER, ENGINE, 4'd0, 136'd0), tag);
    beat = 0;
    for (int k = 1; k <= 8; k++)
      if (k == broken_slot)
        slot(intruder);
      else begin
        slot(ring_word(DATA, ENGINE, 4'(beat), beat_of(tag, beat)));
        beat++;
      end
  endtask

  // runs

  // A dispatcher restarts an engine with a one-cycle reset, two empty slots, the number and the enable, and sends
  // the first header in the next slot.
  task automatic restart_engine();
    slot('0);
    stim_rst = 0;
    slot('0);
    stim_rst = 1;
    slot('0);
    slot(ring_word(ENUMERATION, 4'd0, 4'd0, {132'd0, ENGINE}));
    slot(ring_word(CONFIG, ENGINE, SELECT_ENABLE, 136'd1));
  endtask

  // Jets of one set in fixed header slots, each followed by gap empty slots (first_gap after the first jet), a
  // refused jet offered again in the next. The banks count as full from the first refusal that the bench sees
  // with the capacity outstanding.
  task automatic send_stream(input int set, input int count, input int first_gap, input int gap,
                             output int full_cycle, output int last_taken);
    int outcome;
    int index;
    int header_cycle;
    full_cycle = NEVER;
    last_taken = -1;
    index = 0;
    while (index < count) begin
      offer_jet(tag_of(set, index), ENGINE, outcome);
      header_cycle = last_slot_cycle - 8;
      if (outcome == REFUSED && full_cycle == NEVER && pending.size() >= CAPACITY)
        full_cycle = header_cycle;
      if (outcome != REFUSED) begin
        last_taken = header_cycle;
        index++;
      end
      idle((index == 1 && outcome != REFUSED) ? first_gap : gap);
    end
  endtask

  // The interval record holds a line for each stream: its window's cycles and intervals in hex, then its figure
  // after "//", as +record_interval prints them. A line that is neither that nor a comment fails the run.
  task automatic read_interval_record(input string path);
    string figures [$];
    string line;
    string word;
    string figure;
    string rest;
    int cycles;
    int intervals;
    int fd;
    bit known;
    figures = '{"jet_interval_cases_cycles", "jet_interval_slowest_cycles", "jet_interval_dispatch_cycles"};
    interval_cycles_record.delete();
    interval_count_record.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      word = "";
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 1) == "//")
        continue;
      figure = "";
      known = 0;
      if ($sscanf(line, "%h %h // %s", cycles, intervals, figure) == 3)
        foreach (figures[k])
          if (figure == figures[k])
            known = 1;
      if ($sscanf(line, "%s %s %s %s %s", word, word, word, word, rest) == 5)
        known = 0;
      if (!known)
        fail($sformatf("%s: cannot read the line '%s'", path, line));
      else if (interval_cycles_record.exists(figure))
        fail($sformatf("%s holds %s twice", path, figure));
      else begin
        interval_cycles_record[figure] = cycles;
        interval_count_record[figure] = intervals;
      end
    end
    $fclose(fd);
    foreach (figures[k])
      if (!interval_cycles_record.exists(figures[k]))
        fail($sformatf("%s holds no interval for %s", path, figures[k]));
  endtask

  // mean interval from result first to result last, rounded up; the record holds the window's cycles and intervals
  task automatic report_interval(input string figure, input int first, input int last, input int limit,
                                 inout int worst);
    int cycles;
    int intervals;
    int mean;
    if (first < 0 || last - first < STEADY_INTERVALS) begin
      fail($sformatf("%s: %0d intervals in the steady state, at least %0d needed", figure, last - first,
                     STEADY_INTERVALS));
      return;
    end
    cycles = result_cycles[last] - result_cycles[first];
    intervals = last - first;
    mean = (cycles + intervals - 1) / intervals;
    $display("workload: %s over results %0d to %0d, %0d cycles for %0d intervals", figure, first, last, cycles,
             intervals);
    $display("FIGURE %s %0d", figure, mean);
    if (mean > worst)
      worst = mean;
    if (mean > limit)
      fail($sformatf("%s: %0d cycles a jet over results %0d to %0d, limit %0d", figure, mean, first, last, limit));
    if ($test$plusargs("record_interval"))
      $display("RECORD %04h %04h // %s", cycles, intervals, figure);
    else if (!interval_cycles_record.exists(figure))
      fail($sformatf("no recorded interval for %s", figure));
    else if (cycles != interval_cycles_record[figure] || intervals != interval_count_record[figure])
      fail($sformatf("%s: %0d cycles for %0d intervals over results %0d to %0d, recorded %0d cycles for %0d intervals",
                     figure, cycles, intervals, first, last, interval_cycles_record[figure],
                     interval_count_record[figure]));
  endtask

  // Results that left while the banks were full, after the stream's first refusal at capacity and before its
  // last header was taken. The first eight of them are left out, as in the case sets' window.
  task automatic steady_window(input int from, input int full_cycle, input int last_taken, output int first,
                               output int last);
    first = -1;
    last = -1;
    if (full_cycle == NEVER)
      return;
    for (int i = from; i < result_cycles.size(); i++) begin
      if (first < 0 && result_cycles[i] > full_cycle + 3)
        first = i + SETTLE_RESULTS;
      if (result_cycles[i] <= last_taken + 3)
        last = i;
    end
  endtask

  // Each stream's window, its cycles and its intervals, must equal its entry in interval_lanesN.mem, a record of
  // the RTL that `make interval-record` writes with +record_interval. The specification bounds the interval and
  // leaves the schedule free. The record pins the scheduler's choice of pass, so any change to a stream's cycles
  // or intervals fails.
  // +interval_record=FILE names another record in the case folder.
  task automatic run_workload();
    int count;
    int first;
    int last;
    int limit;
    int worst;
    int from;
    int full_cycle;
    int last_taken;
    int errors_before;
    string record_name;
    cycle_limit = (128 + 2 * STREAM_JETS) * JET_INTERVAL * 2 + 6000;

    if (!$test$plusargs("record_interval")) begin
      if (!$value$plusargs("interval_record=%s", record_name))
        record_name = $sformatf("interval_lanes%0d.mem", LANES);
      errors_before = errors;
      read_interval_record({case_dir, "/", record_name});
      if (errors != errors_before)
        return;
    end

    // +hold_interval fails the run on a stream over the jet interval, +hold_interval=N over N cycles
    limit = NEVER;
    if ($test$plusargs("hold_interval"))
      if (!$value$plusargs("hold_interval=%d", limit))
        limit = JET_INTERVAL;
    worst = 0;

    bring_up();
    res_mode = RES_SOME;

    // case sets, 128 stored jets so that every bank slot is written twice at four lanes
    send_jets(WORKLOAD, 0, case_jets[WORKLOAD], ENGINE);
    send_jets(RANDOM, 0, 128 - case_jets[WORKLOAD], ENGINE);
    wait_drain();
    configure(ENGINE, SELECT_STATUS, 136'd0);
    wait_drain();

    count = result_cycles.size();
    first = SETTLE_RESULTS;
    last = count - 1 - SETTLE_RESULTS;
    report_interval("jet_interval_cases_cycles", first, last, limit, worst);
    if (last - first >= STEADY_INTERVALS) begin
      $display("FIGURE steady_start_ns %0d", int'((result_cycles[first] + 1) * period_ns));
      $display("FIGURE steady_end_ns %0d", int'((result_cycles[last] + 1) * period_ns));
    end
    $display("workload: %0d results, %0d refused offers", count, bench_refusals);

    // seeder's slowest jets at the dispatcher's spacing, on an empty chain from here on
    res_mode = RES_EMPTY;
    restart_engine();
    from = result_cycles.size();
    send_stream(SLOWEST, STREAM_JETS, DISPATCH_GAP, DISPATCH_GAP, full_cycle, last_taken);
    wait_drain();
    steady_window(from, full_cycle, last_taken, first, last);
    report_interval("jet_interval_slowest_cycles", first, last, limit, worst);

    // The phase that the engine settles into once its banks are full depends on the earlier traffic. Six empty
    // slots after the first jet, where a dispatcher leaves three, lead minke_l3 into a slower phase.
    restart_engine();
    from = result_cycles.size();
    send_stream(RANDOM, STREAM_JETS, 6, DISPATCH_GAP, full_cycle, last_taken);
    wait_drain();
    steady_window(from, full_cycle, last_taken, first, last);
    report_interval("jet_interval_dispatch_cycles", first, last, limit, worst);

    $display("FIGURE jet_interval_cycles %0d", worst);
    $display("workload: %0d results in all, %0d refused offers", result_cycles.size(), bench_refusals);
  endtask

  // Each isolated jet's latency must equal its entry in latency_lanesN.mem, a record of the RTL at freeze that
  // `make latency-record` writes with +record_latency. The specification bounds the latency at 200 cycles and
  // leaves the exact cycle free; the record pins the seeder's schedule, so that a change in its cycle count fails.
  task automatic run_latency();
    int outcome;
    int tags [$];
    bit recording;
    string path;
    logic [15:0] record [0:7];
    jet_t jet;
    cycle_limit = 16 * 400 + 1000;
    recording = $test$plusargs("record_latency");
    path = {case_dir, $sformatf("/latency_lanes%0d.mem", LANES)};
    foreach (record[i])
      record[i] = 'x;
    if (!recording) begin
      if (!readable(path)) begin
        fail($sformatf("cannot read %s", path));
        return;
      end
      $readmemh(path, record);
    end
    bring_up();
    tags = '{tag_of(WORKLOAD, 0), tag_of(WORKLOAD, 1), tag_of(WORKLOAD, 2), tag_of(FULL, 0),
             tag_of(FULL, 1), tag_of(EDGE, 0), tag_of(EDGE, case_jets[EDGE] - 1), tag_of(RANDOM, 0)};
    foreach (tags[i]) begin
      last_latency = -1;
      offer_jet(tags[i], ENGINE, outcome);
      if (outcome != TAKEN)
        fail($sformatf("isolated %s not taken", tag_name(tags[i])));
      wait_drain();
      if (recording)
        $display("RECORD %04h // %s", last_latency, tag_name(tags[i]));
      else if ($isunknown(record[i]))
        fail($sformatf("%s holds no latency for isolated jet %0d", path, i));
      else if (last_latency != int'(record[i]))
        fail($sformatf("isolated %s: latency %0d cycles, recorded %0d", tag_name(tags[i]), last_latency,
                       int'(record[i])));
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (recording)
      return;

    // Again with other engines' words in the chain. Each result is ready in the cycle that the record gives, and
    // must take the first empty slot from then on. +fault=ready claims it a cycle early.
    res_mode = RES_SOME;
    foreach (tags[i]) begin
      offer_jet(tags[i], ENGINE, outcome);
      if (outcome != TAKEN || pending.size() != 1) begin
        fail($sformatf("isolated %s not taken among other words", tag_name(tags[i])));
        continue;
      end
      jet = pending.pop_back();
      jet.ready_by = jet.header_cycle + int'(record[i]) - 3 - ((fault == "ready") ? 1 : 0);
      jet.exact = 1;
      pending.push_back(jet);
      wait_drain();
    end
    res_mode = RES_EMPTY;
  endtask

  task automatic run_idle();
    cycle_limit = 128 * 9 + 1000;
    bring_up();
    res_mode = RES_SOME;
    $display("FIGURE idle_start_ns %0d", int'((cycle + 2) * period_ns));
    gates_start();
    send_jets(WORKLOAD, 0, case_jets[WORKLOAD], OTHER);
    send_jets(RANDOM, 0, 128 - case_jets[WORKLOAD], OTHER);
    $display("FIGURE idle_end_ns %0d", int'((cycle + 1) * period_ns));
    gates_stop("while the ring carried only another engine's jets");
    res_mode = RES_EMPTY;
    wait_drain();
  endtask

  task automatic run_passthrough();
    logic [146:0] word;
    int lag;
    cycle_limit = 2000;
    bring_up();
    foreach (lag_match[i])
      lag_match[i] = 1;
    res_mode = RES_RANDOM;
    lag_to = cycle + 1000;

    // random words that the engine must not act on
    for (int i = 0; i < 400; i++) begin
      word = 147'({$urandom, $urandom, $urandom, $urandom, $urandom});
      if (word[146] && word[145:144] == ENUMERATION)
        word[146] = 1'b0;
      if (word[146] && word[145:144] != DATA && word[143:140] == ENGINE)
        word[143:140] = OTHER;
      slot(word);
      if (i == 0)
        lag_from = last_slot_cycle;
    end
    lag_to = last_slot_cycle;
    res_mode = RES_EMPTY;
    idle(10);
    lag_from = -1;

    lag = 0;
    for (int i = 7; i >= 1; i--)
      if (lag_match[i])
        lag = i;
    if (lag != 3)
      fail($sformatf("ring and chain words did not all pass with a latency of 3 cycles (found %0d)", lag));
    $display("FIGURE ring_latency_cycles %0d", lag);
  endtask

  task automatic run_config();
    int outcome;
    cycle_limit = 9000;
    power_up();
    res_mode = RES_SOME;

    // unnumbered engine forwards everything but enumeration
    offer_jet(tag_of(RANDOM, 0), 4'd0, outcome);
    offer_jet(tag_of(RANDOM, 0), ENGINE, outcome);
    configure(4'd0, SELECT_ENABLE, 136'd1);
    configure(ENGINE, SELECT_STATUS, 136'd0);
    configure(4'd0, SELECT_ROUNDS, 136'd1);

    // numbered but disabled, address of the enumeration beat ignored
    enumerate(ENGINE, 4'd9);
    offer_jet(tag_of(RANDOM, 1), ENGINE, outcome);
    configure(ENGINE, SELECT_STATUS, 136'd0);
    configure(ENGINE, SELECT_ENABLE, 136'd1);

    // each round count
    for (int r = 1; r <= 3; r++) begin
      configure(ENGINE, SELECT_ROUNDS, 136'(r));
      send_jets(RANDOM, 2 + 3 * r, 3, ENGINE);
    end
    wait_drain();

    // round count changed with jets in flight
    offer_jet(tag_of(WORKLOAD, 10), ENGINE, outcome);
    configure(ENGINE, SELECT_ROUNDS, 136'd1);
    offer_jet(tag_of(WORKLOAD, 11), ENGINE, outcome);
    configure(ENGINE, SELECT_ROUNDS, 136'd2);
    offer_jet(tag_of(WORKLOAD, 12), ENGINE, outcome);
    configure(ENGINE, SELECT_ROUNDS, 136'd1);
    offer_jet(tag_of(WORKLOAD, 13), ENGINE, outcome);
    configure(ENGINE, SELECT_ROUNDS, 136'd3);
    offer_jet(tag_of(WORKLOAD, 14), ENGINE, outcome);
    wait_drain();

    // invalid settings leave the registers as they were
    configure(ENGINE, SELECT_ROUNDS, {120'd0, 16'ha5c4});
    configure(ENGINE, 4'd3, 136'({$urandom, $urandom, $urandom, $urandom, $urandom}));
    configure(ENGINE, 4'd9, {120'd0, 16'h1234});
    configure(ENGINE, 4'd15, 136'({$urandom, $urandom, $urandom, $urandom, $urandom}));
    configure(ENGINE, SELECT_STATUS, 136'd0);
    send_jets(RANDOM, 20, 1, ENGINE);

    // enable cleared with a jet in flight
    offer_jet(tag_of(RANDOM, 21), ENGINE, outcome);
    configure(ENGINE, SELECT_ENABLE, 136'd0);
    offer_jet(tag_of(RANDOM, 22), ENGINE, outcome);
    configure(ENGINE, SELECT_STATUS, 136'd0);
    wait_drain();
    configure(ENGINE, SELECT_ENABLE, {135'd0, 1'b1});

    // renumbering during traffic
    send_jets(RANDOM, 23, 2, ENGINE);
    enumerate(4'd9, ENGINE);
    offer_jet(tag_of(RANDOM, 25), ENGINE, outcome);
    offer_jet(tag_of(RANDOM, 26), 4'd9, outcome);
    configure(4'd9, SELECT_STATUS, 136'd0);
    enumerate(4'd15, 4'd2);
    offer_jet(tag_of(RANDOM, 27), 4'd15, outcome);
    configure(4'd15, SELECT_ROUNDS, 136'd2);
    offer_jet(tag_of(RANDOM, 28), 4'd15, outcome);
    wait_drain();
  endtask

  task automatic run_full();
    int outcome;
    int taken;
    int refused_after;
    int offers;
    cycle_limit = 9 * (CAPACITY + QUEUE_WORDS + 300) + (CAPACITY + QUEUE_WORDS + 4) * JET_INTERVAL * 2 + 2000;
    bring_up();

    // no empty result slot, so no result leaves
    res_mode = RES_FULL;
    idle(4);
    taken = 0;
    refused_after = 0;
    offers = 0;
    while (refused_after < 12 && offers < CAPACITY + QUEUE_WORDS + 300) begin
      offer_jet(tag_of(WORKLOAD, taken), ENGINE, outcome);
      offers++;
      if (outcome == TAKEN)
        taken++;
      else if (taken >= CAPACITY + QUEUE_WORDS)
        refused_after++;
    end
    if (taken != CAPACITY + QUEUE_WORDS)
      fail($sformatf("%0d jets taken with the chain full, expected %0d stored and %0d queued", taken,
                     CAPACITY, QUEUE_WORDS));

    // queue full of results, so this reply is discarded
    configure(ENGINE, SELECT_STATUS, 136'd0);
    idle(20);

    res_mode = RES_EMPTY;
    wait_drain();
    configure(ENGINE, SELECT_STATUS, 136'd0);
    wait_drain();
    $display("full: %0d jets taken, %0d refused offers", taken, bench_refusals);
  endtask

  task automatic run_broken();
    cycle_limit = 6000;
    bring_up();
    res_mode = RES_SOME;
    send_jets(RANDOM, 30, 1, ENGINE);

    // empty slot, wrong index, wrong address, configuration, new header, enumeration
    break_jet(tag_of(RANDOM, 31), 1, '0);
    break_jet(tag_of(RANDOM, 32), 4, '0);
    break_jet(tag_of(RANDOM, 33), 3, ring_word(DATA, ENGINE, 4'd5, beat_of(tag_of(RANDOM, 33), 5)));
    break_jet(tag_of(RANDOM, 34), 5, ring_word(DATA, ENGINE, 4'd3, beat_of(tag_of(RANDOM, 34), 3)));
    break_jet(tag_of(RANDOM, 35), 6, ring_word(DATA, OTHER, 4'd5, beat_of(tag_of(RANDOM, 35), 5)));
    break_jet(tag_of(RANDOM, 36), 2, ring_word(CONFIG, ENGINE, SELECT_ROUNDS, 136'd2));
    idle(4);

    // a header in the seventh slot breaks one jet and starts the next
    slot(ring_word(HEADER, ENGINE, 4'd0, 136'd0), tag_of(RANDOM, 37));
    for (int beat = 0; beat < 6; beat++)
      slot(ring_word(DATA, ENGINE, 4'(beat), beat_of(tag_of(RANDOM, 37), beat)));
    send_jets(RANDOM, 38, 1, ENGINE);

    // renumbered from the last beat slot, with the old jet's last beat following
    break_jet(tag_of(RANDOM, 39), 8, ring_word(ENUMERATION, ENGINE, 4'd0, 136'd7));
    slot(ring_word(DATA, ENGINE, 4'd7, beat_of(tag_of(RANDOM, 39), 7)));
    idle(4);
    send_jets(RANDOM, 40, 2, 4'd7);
    configure(4'd7, SELECT_ROUNDS, 136'd3);
    send_jets(RANDOM, 42, 1, 4'd7);
    wait_drain();
    configure(4'd7, SELECT_STATUS, 136'd0);
    wait_drain();
  endtask

  task automatic run_backtoback();
    cycle_limit = case_jets[FULL] * JET_INTERVAL * 2 + 2000;
    bring_up();
    res_mode = RES_SOME;
    send_jets(FULL, 0, case_jets[FULL], ENGINE);
    wait_drain();
  endtask

  task automatic run_reset_traffic();
    int outcome;
    cycle_limit = 8000;
    bring_up();
    res_mode = RES_SOME;

    // own jets between other engines' jets
    for (int i = 0; i < 6; i++) begin
      send_jets(RANDOM, i, 1, ENGINE);
      send_jets(RANDOM, 10 + i, 1, OTHER);
    end

    // reset during an own jet, while other engines' words pass
    slot(ring_word(HEADER, ENGINE, 4'd0, 136'd0), tag_of(RANDOM, 6));
    for (int beat = 0; beat < 4; beat++)
      slot(ring_word(DATA, ENGINE, 4'(beat), beat_of(tag_of(RANDOM, 6), beat)));
    stim_rst = 0;
    for (int beat = 4; beat < 8; beat++)
      slot(ring_word(DATA, ENGINE, 4'(beat), beat_of(tag_of(RANDOM, 6), beat)));
    slot(ring_word(ENUMERATION, 4'd0, 4'd0, 136'd3));
    slot(ring_word(HEADER, OTHER, 4'd0, 136'd0));
    slot(ring_word(CONFIG, ENGINE, SELECT_ENABLE, 136'd1));
    slot(ring_word(HEADER, ENGINE, 4'd0, 136'd0), tag_of(RANDOM, 7));
    for (int beat = 0; beat < 3; beat++)
      slot(ring_word(DATA, OTHER, 4'(beat), beat_of(tag_of(RANDOM, 8), beat)));
    stim_rst = 1;

    // numbered in the first cycle out of reset
    slot(ring_word(ENUMERATION, 4'd0, 4'd0, {132'd0, ENGINE}));
    for (int beat = 3; beat < 8; beat++)
      slot(ring_word(DATA, OTHER, 4'(beat), beat_of(tag_of(RANDOM, 8), beat)));
    configure(ENGINE, SELECT_ENABLE, 136'd1);
    send_jets(RANDOM, 9, 1, ENGINE);
    send_jets(RANDOM, 16, 1, OTHER);
    send_jets(RANDOM, 17, 3, ENGINE);

    // one-cycle reset with results leaving and a jet arriving
    idle(170);
    slot(ring_word(HEADER, ENGINE, 4'd0, 136'd0), tag_of(RANDOM, 20));
    for (int beat = 0; beat < 2; beat++)
      slot(ring_word(DATA, ENGINE, 4'(beat), beat_of(tag_of(RANDOM, 20), beat)));
    stim_rst = 0;
    slot(ring_word(DATA, ENGINE, 4'd2, beat_of(tag_of(RANDOM, 20), 2)));
    stim_rst = 1;
    slot(ring_word(ENUMERATION, OTHER, 4'd0, {132'd0, ENGINE}));
    for (int beat = 3; beat < 8; beat++)
      slot(ring_word(DATA, ENGINE, 4'(beat), beat_of(tag_of(RANDOM, 20), beat)));
    offer_jet(tag_of(RANDOM, 21), ENGINE, outcome);
    configure(ENGINE, SELECT_ENABLE, 136'd1);
    send_jets(RANDOM, 22, 2, ENGINE);
    wait_drain();
  endtask

  task automatic run_reset_idle();
    int outcome;
    cycle_limit = 17 * JET_INTERVAL * 2 + 3000;
    bring_up();
    res_mode = RES_SOME;
    configure(ENGINE, SELECT_ROUNDS, 136'd1);
    send_jets(RANDOM, 0, 17, ENGINE);
    break_jet(tag_of(RANDOM, 17), 3, '0);
    wait_drain();
    idle(60);

    // counts, number, enable and round count all cleared
    stim_rst = 0;
    idle(4);
    stim_rst = 1;
    idle(2);
    enumerate(ENGINE);
    configure(ENGINE, SELECT_STATUS, 136'd0);
    offer_jet(tag_of(RANDOM, 18), ENGINE, outcome);
    configure(ENGINE, SELECT_ENABLE, 136'd1);
    send_jets(RANDOM, 19, 2, ENGINE);
    wait_drain();
  endtask

  task automatic run_edge();
    cycle_limit = (case_jets[EDGE] + 2 * case_jets[TIES] + 6) * JET_INTERVAL * 2 + 3000;
    bring_up();
    res_mode = RES_SOME;
    send_jets(EDGE, 0, case_jets[EDGE], ENGINE);
    send_jets(TIES, 0, case_jets[TIES], ENGINE);
    wait_drain();
    configure(ENGINE, SELECT_ROUNDS, 136'd1);
    send_jets(EDGE, 0, 6, ENGINE);
    send_jets(TIES, 0, case_jets[TIES], ENGINE);
    wait_drain();
  endtask

  // The hard seeding jets back to back at R = 1, where a wrong seed is least hidden by the refits.
  task automatic run_seeding();
    cycle_limit = case_jets[HARD] * JET_INTERVAL * 2 + 3000;
    bring_up();
    res_mode = RES_SOME;
    configure(ENGINE, SELECT_ROUNDS, 136'd1);
    send_jets(HARD, 0, case_jets[HARD], ENGINE);
    wait_drain();
  endtask

  // case jets mirrored or softened, at each round count
  task automatic run_transformed();
    cycle_limit = (case_jets[WORKLOAD] + case_jets[RANDOM] + 3 * case_jets[EDGE]) * JET_INTERVAL * 2 + 3000;
    bring_up();
    res_mode = RES_SOME;
    configure(ENGINE, SELECT_ROUNDS, 136'd1);
    send_jets(WORKLOAD, 0, case_jets[WORKLOAD], ENGINE, 4);
    send_jets(EDGE, 0, case_jets[EDGE], ENGINE, 0, 1);
    configure(ENGINE, SELECT_ROUNDS, 136'd2);
    send_jets(RANDOM, 0, case_jets[RANDOM], ENGINE, 7);
    configure(ENGINE, SELECT_ROUNDS, 136'd3);
    send_jets(EDGE, 0, case_jets[EDGE], ENGINE, 1);
    send_jets(EDGE, 0, case_jets[EDGE], ENGINE, 6, 1);
    wait_drain();
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      TAKEN: return "taken";
      REFUSED: return "refused";
      default: return "passed";
    endcase
  endfunction

  // first jet from index on whose ratios differ between two round counts
  function automatic int differing_jet(input int set, input int index, input int rounds_a, input int rounds_b);
    int tag;
    for (int i = index; i < case_jets[set]; i++) begin
      tag = tag_of(set, i);
      if (case_ratio[rounds_a - 1][tag] != case_ratio[rounds_b - 1][tag])
        return i;
    end
    return index;
  endfunction

  task automatic setting_then_header(input logic [146:0] beat, input int gap, input int tag,
                                     input logic [3:0] address, input int expected, input string what);
    int outcome;
    string distance;
    idle(6);
    slot(beat);
    for (int k = 1; k < gap; k++)
      slot(ring_word(DATA, OTHER, 4'(k), beat_of(tag, k)));
    offer_jet(tag, address, outcome);
    distance = $sformatf("%0d slots", gap);
    if (gap == 1)
      distance = "1 slot";
    if (outcome != expected)
      fail($sformatf("header %s behind %s: %s, expected %s", distance, what, outcome_name(outcome),
                     outcome_name(expected)));
  endtask

  // headers 1 to 4 slots behind each setting
  task automatic run_settings();
    int index;
    int previous;
    int next;
    cycle_limit = 12000;
    power_up();
    res_mode = RES_SOME;
    enumerate(ENGINE);
    previous = 3;
    index = 0;
    for (int gap = 1; gap <= 4; gap++) begin
      // +fault=settings expects the first to pass
      setting_then_header(ring_word(CONFIG, ENGINE, SELECT_ENABLE, 136'd1), gap, tag_of(RANDOM, index), ENGINE,
                          (gap == 1 && fault == "settings") ? PASSED : TAKEN, "the enable set");
      index++;

      // ratios differ between the two counts
      next = previous % 3 + 1;
      index = differing_jet(RANDOM, index, previous, next);
      setting_then_header(ring_word(CONFIG, ENGINE, SELECT_ROUNDS, 136'(next)), gap, tag_of(RANDOM, index), ENGINE,
                          TAKEN, $sformatf("the round count set from %0d to %0d", previous, next));
      previous = next;
      index++;

      setting_then_header(ring_word(ENUMERATION, 4'd0, 4'd0, 136'd11), gap, tag_of(RANDOM, index), 4'd11, TAKEN,
                          "an enumeration, with the new number");
      index++;
      setting_then_header(ring_word(ENUMERATION, 4'd0, 4'd0, 136'd12), gap, tag_of(RANDOM, index), 4'd11, PASSED,
                          "an enumeration, with the old number");
      index++;
      enumerate(ENGINE);

      setting_then_header(ring_word(CONFIG, ENGINE, SELECT_ENABLE, 136'd0), gap, tag_of(RANDOM, index), ENGINE,
                          PASSED, "the enable cleared");
      index++;
    end
    wait_drain();
  endtask

  // queue fillers behind a full chain
  task automatic fill_queue(input int count, inout int index);
    int outcome;
    jet_t jet;
    repeat (count) begin
      offer_jet(tag_of(WORKLOAD, index), ENGINE, outcome);
      index++;
      if (outcome != TAKEN)
        fail($sformatf("filler jet %0d %s", index - 1, outcome_name(outcome)));
      else begin
        jet = pending.pop_back();
        jet.ready_by = jet.header_cycle + READY_BOUND;
        pending.push_back(jet);
      end
      idle(READY_BOUND + 4);
    end
  endtask

  task automatic probe(input logic [3:0] select, input logic [135:0] payload, input int expected);
    slot(ring_word(CONFIG, ENGINE, select, payload));
    probe_fate[last_slot_cycle] = expected;
  endtask

  // A jet reserves its place at some cycle between its last beat and its ready bound, and nothing fixes which.
  // Requests go outside that window, where their fate follows from the rule, or where both fates agree.
  task automatic run_reservations();
    int index;
    int outcome;
    jet_t jet;
    cycle_limit = 12000;
    bring_up();
    res_mode = RES_FULL;
    idle(4);
    index = 0;

    // two places left, the last reserved
    fill_queue(6, index);
    offer_jet(tag_of(WORKLOAD, index), ENGINE, outcome);
    index++;
    if (outcome != TAKEN)
      fail($sformatf("jet behind six results %s", outcome_name(outcome)));
    else begin
      jet = pending.pop_back();
      jet.ready_by = jet.header_cycle + READY_BOUND;
      pending.push_back(jet);
    end
    probe(SELECT_STATUS, 136'd0, ACCEPT);
    idle(READY_BOUND);

    // full, the last place reserved or filled; +fault=reservation expects the first request to be answered
    probe(4'd9, {120'd0, 16'h0c5a}, (fault == "reservation") ? ACCEPT : DISCARD);
    probe(SELECT_STATUS, 136'd0, DISCARD);
    probe(SELECT_ROUNDS, {120'd0, 16'h8000}, DISCARD);
    idle(8);
    res_mode = RES_SOME;
    wait_drain();

    // one place left, taken by a status word, so the next jet waits for room
    res_mode = RES_FULL;
    idle(4);
    fill_queue(7, index);
    probe(SELECT_STATUS, 136'd0, ACCEPT);
    idle(STATUS_LEAD);
    offer_jet(tag_of(WORKLOAD, index), ENGINE, outcome);
    index++;
    if (outcome != TAKEN)
      fail($sformatf("jet behind a full queue %s", outcome_name(outcome)));
    idle(READY_BOUND);
    probe(4'd15, {120'd0, 16'hffff}, DISCARD);

    // A result that waits for room claims the last place as it frees, so a status word that finds it free meets
    // that reservation and loses. Requests go in every slot across one empty chain slot.
    for (int k = 0; k < 24; k++) begin
      probe(k[0] ? SELECT_STATUS : 4'd3, {120'd0, 16'(k)}, DISCARD);
      if (k == 6)
        res_gap = 1;
    end
    idle(READY_BOUND);

    // full again, with the waiting result
    probe(4'd7, {120'd0, 16'h7777}, DISCARD);
    idle(8);
    res_mode = RES_SOME;
    wait_drain();
  endtask

  // Clock gates. The specification (Clocking, reset and test) has a gate open only while its unit has work or
  // its reset copy is asserted: an engine whose ring carries only other engines' traffic runs just the ring path,
  // the configuration and the trunk. gate_watch marks windows in which no unit has work: the idle run's traffic
  // to another engine, and a stretch after each run's last result has left. Sign-off's bench may not reach inside
  // the engine, so the monitor that counts gated edges in these windows is a file of its own
  // (tb/gate_monitor.sv), built only by make gate-monitor; without it the windows only add idle cycles.
  bit gate_watch;
  string gate_window;

  task automatic gates_start();
    gate_watch = 1;
  endtask

  // each monitor reports and counts its own error as the window closes, before the next edge of clk
  task automatic gates_stop(input string window);
    gate_window = window;
    gate_watch = 0;
    idle(1);
  endtask

  // after the last result: the longest hold of a gate's enable is 12 cycles
  task automatic gates_after_run();
    idle(24);
    gates_start();
    idle(32);
    gates_stop("in the 32 cycles from 24 cycles after the run's last result");
  endtask

  // clock
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk = 1'b0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  task automatic run_one(input string name);
    cycle_base = cycle;
    res_mode = RES_EMPTY;
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "idle": run_idle();
      "passthrough": run_passthrough();
      "config": run_config();
      "full": run_full();
      "broken": run_broken();
      "backtoback": run_backtoback();
      "reset_traffic": run_reset_traffic();
      "reset_idle": run_reset_idle();
      "edge": run_edge();
      "seeding": run_seeding();
      "transformed": run_transformed();
      "settings": run_settings();
      "reservations": run_reservations();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // main
  initial begin
    int seed;
    string name;
    cycle = -1;
    cycle_base = 0;
    cycle_limit = 1000;
    errors = 0;
    finished = 0;
    gate_watch = 0;
    stim_ring = '0;
    stim_tag = -1;
    stim_valid = 0;
    stim_rst = 0;
    res_mode = RES_EMPTY;
    res_gap = 0;
    results_out = 0;
    last_slot_cycle = 0;
    lag_from = -1;
    lag_to = -1;
    worst_latency = 0;
    bench_refusals = 0;
    last_beat_cycle = -100;
    receive_header = 0;
    foreach (out_history[i])
      out_history[i] = 0;
    foreach (lag_match[i])
      lag_match[i] = 0;
    reset_engine();

    rst_n = 1'b0;
    ring_in = '0;
    res_in = '0;
    // +scan_en_high holds the gates' test enable at 1, the bad input on which the gate monitor must fail
    scan_en = $test$plusargs("scan_en_high") ? 1'b1 : 1'b0;
    scan_in = '0;

    // seeded chain occupancy
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("fault=%s", fault))
      fault = "";

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_cases();
    if (errors != 0)
      finish_run();

    // Sign-off takes at most twelve runs, so one simulation may hold several, separated by commas.
    name = "";
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_one(name);
        name = "";
      end else
        name = {name, string'(test_name[i])};
    gates_after_run();
    finish_run();
  end

endmodule
