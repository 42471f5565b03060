// Four-state run of minke (Icarus): after reset, no bit of ring_out or res_out may be unknown
module four_state_tb;

  // The ring and chain registers have no reset, so the engine's output words are only defined once three cycles
  // of empty slots have passed, and the reset reaches the units two cycles after the pin (3N + 2 with N = 1).
  localparam int RESET_CYCLES = 16;
  localparam int FLUSH_CYCLES = 5;
  localparam int RUN_CYCLES = 700;
  localparam int JET_BEATS = 8;
  localparam int CASE_JETS = 96;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_ENUMERATE = 2'd3;

  localparam logic [3:0] OWN_NUMBER = 4'd0;
  localparam logic [3:0] OTHER_NUMBER = 4'd5;
  localparam logic [3:0] WEST_NUMBER = 4'd9;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [146:0] ring_in;
  logic [30:0]  res_in;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [146:0] ring_out;
  wire  [30:0]  res_out;
  wire  [7:0]   scan_out;

  minke dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .ring_in  (ring_in),
    .ring_out (ring_out),
    .res_in   (res_in),
    .res_out  (res_out),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clk = !clk;

  // stimulus, one word a cycle from the release of rst_n
  logic [135:0] case_beats [0:CASE_JETS*JET_BEATS-1];
  logic [146:0] ring_plan [0:RUN_CYCLES-1];
  logic [30:0]  res_plan [0:RUN_CYCLES-1];
  int           west_words;

  function automatic logic [146:0] ring_word(input logic [1:0] kind, input logic [3:0] address,
                                             input logic [3:0] index, input logic [135:0] payload);
    return {1'b1, kind, address, index, payload};
  endfunction

  task automatic plan_jet(input int start, input logic [3:0] address, input int first_beat, input int beats);
    ring_plan[start] = ring_word(KIND_HEADER, address, 4'd0, '0);
    for (int beat = 0; beat < beats; beat++)
      ring_plan[start + 1 + beat] = ring_word(KIND_DATA, address, 4'(beat), case_beats[first_beat + beat]);
  endtask

  initial begin
    $readmemh("tests/cases/jets_workload.mem", case_beats);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      ring_plan[cycle] = '0;
      res_plan[cycle] = '0;
    end

    // Numbering in the first cycle out of reset, then a hundred idle cycles and the configuration.
    ring_plan[0] = ring_word(KIND_ENUMERATE, 4'd0, 4'd0, 136'd0);
    ring_plan[104] = ring_word(KIND_CONFIG, OWN_NUMBER, 4'd1, 136'd1);
    ring_plan[106] = ring_word(KIND_CONFIG, OWN_NUMBER, 4'd0, 136'd2);
    ring_plan[108] = ring_word(KIND_CONFIG, OWN_NUMBER, 4'd2, 136'd0);
    ring_plan[110] = ring_word(KIND_CONFIG, OWN_NUMBER, 4'd7, 136'h5a5a);

    // Two whole jets for this engine, one for another engine, and one cut after three beats by an empty slot,
    // whose last five beats then pass unchanged.
    plan_jet(120, OWN_NUMBER, 0, JET_BEATS);
    plan_jet(140, OTHER_NUMBER, 0, JET_BEATS);
    plan_jet(160, OWN_NUMBER, JET_BEATS, 3);
    for (int beat = 3; beat < JET_BEATS; beat++)
      ring_plan[162 + beat] = ring_word(KIND_DATA, OWN_NUMBER, 4'(beat), case_beats[JET_BEATS + beat]);
    plan_jet(180, OWN_NUMBER, JET_BEATS, JET_BEATS);

    // Words from the west neighbour, including a run of full slots while the results are due.
    west_words = 0;
    for (int cycle = 50; cycle < RUN_CYCLES - 20; cycle += 37) begin
      res_plan[cycle] = {1'b1, 1'b0, WEST_NUMBER, 5'(cycle), 20'(cycle * 977)};
      west_words++;
    end
    for (int cycle = 290; cycle < 330; cycle++) begin
      if (!res_plan[cycle][30]) begin
        res_plan[cycle] = {1'b1, 1'b1, WEST_NUMBER, 5'd1, 20'(cycle)};
        west_words++;
      end
    end
  end

  // checks
  int cycle = -RESET_CYCLES;
  int checked;
  int results;
  int status_words;
  int west_seen;
  bit failed;

  task automatic report_unknown(input string port, input string field, input string value);
    $display("first unknown at cycle %0d from the release of rst_n: %0s %0s = %0s", cycle, port, field, value);
    failed = 1'b1;
  endtask

  // The interface defines every output bit, since an empty slot made by the engine is all zeros and every other
  // word is passed on or inserted whole. So the payload and data bits are checked as well as the control fields.
  always @(negedge clk) begin
    if (!failed && cycle >= FLUSH_CYCLES - RESET_CYCLES) begin
      checked++;
      if ($isunknown(ring_out[146:136]))
        report_unknown("ring_out", "[146:136] valid, kind, address, index", $sformatf("%b", ring_out[146:136]));
      else if ($isunknown(res_out[30:20]))
        report_unknown("res_out", "[30:20] valid, kind, engine, sequence or code", $sformatf("%b", res_out[30:20]));
      else if ($isunknown(ring_out[135:0]))
        report_unknown("ring_out", "[135:0] payload", $sformatf("%h", ring_out[135:0]));
      else if ($isunknown(res_out[19:0]))
        report_unknown("res_out", "[19:0] ratios or status data", $sformatf("%b", res_out[19:0]));
      else if (res_out[30] && res_out[28:25] == WEST_NUMBER)
        west_seen++;
      else if (res_out[30] && !res_out[29])
        results++;
      else if (res_out[30])
        status_words++;
    end
  end

  // drive
  initial begin
    failed = 1'b0;
    checked = 0;
    results = 0;
    status_words = 0;
    west_seen = 0;
    rst_n = 1'b0;
    ring_in = '0;
    res_in = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Inputs change two time units after the rising edge, and the checks sample on the falling edge.
    for (cycle = -RESET_CYCLES; cycle < RUN_CYCLES && !failed; cycle++) begin
      rst_n = cycle >= 0;
      ring_in = cycle >= 0 ? ring_plan[cycle] : '0;
      res_in = cycle >= 0 ? res_plan[cycle] : '0;
      @(posedge clk);
      #2;
    end

    $display("FIGURE cycles_checked %0d", checked);
    $display("FIGURE results %0d", results);
    $display("FIGURE status_words %0d", status_words);
    $display("FIGURE west_words %0d of %0d", west_seen, west_words);

    // Without the traffic's words coming back, an engine stuck in a quiet state would pass.
    if (!failed && (results != 2 || status_words != 3 || west_seen != west_words)) begin
      $display("traffic incomplete: 2 results, 3 status words and every west word expected");
      failed = 1'b1;
    end

    if (failed)
      $display("FOUR-STATE FAIL");
    else
      $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
