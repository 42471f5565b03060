// Scan shift through every chain of the minke netlist, against the chain table traced from the database
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL = 64;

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

  // chain table
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest;
  int shortest;
  int cycles;
  int errors;

  bit shifted_in [CHAINS][$];
  bit shifted_out [CHAINS][$];

  task automatic fail(input string text);
    errors++;
    $display("ERROR %s", text);
  endtask

  task automatic read_table();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverting;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path))
      path = "build/gate/scan/chains.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read the chain table %s", path));
      return;
    end
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        fail($sformatf("chain table line %0d %0d %0d out of range", chain, chain_length, chain_inverting));
        continue;
      end
      length[chain] = chain_length;
      inverting[chain] = chain_inverting[0];
      seen[chain] = 1;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++)
      if (!seen[i])
        fail($sformatf("chain %0d missing from %s", i, path));
  endtask

  // Each chain gets its own xorshift sequence, so a bit that crossed into another chain is caught.
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // The delay and polarity at which every bit after the fill fits, or -1 where none does.
  function automatic string polarity(input bit flipped);
    if (flipped)
      return "inverting";
    return "not inverting";
  endfunction

  function automatic int find_delay(input int chain, output bit flipped);
    for (int delay = 1; delay < cycles - TAIL; delay++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits;
        fits = 1;
        for (int c = delay; c < cycles && fits; c++)
          if (shifted_out[chain][c] != (shifted_in[chain][c - delay] ^ polarity[0]))
            fits = 0;
        if (fits) begin
          flipped = polarity[0];
          return delay;
        end
      end
    flipped = 0;
    return -1;
  endfunction

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    logic [31:0] state [CHAINS];
    errors = 0;
    rst_n = 1'b0;
    ring_in = '0;
    res_in = '0;
    scan_en = 1'b1;
    scan_in = '0;

    read_table();
    if (errors == 0) begin
      longest = length[0];
      shortest = length[0];
      for (int i = 1; i < CHAINS; i++) begin
        longest = (length[i] > longest) ? length[i] : longest;
        shortest = (length[i] < shortest) ? length[i] : shortest;
      end
      if (longest - shortest > 1)
        fail($sformatf("chains from %0d to %0d flip-flops, more than one apart", shortest, longest));
    end
    if (errors != 0) begin
      $display("SCAN-SHIFT FAIL");
      $finish;
    end

    // The pattern runs twice the longest chain and a tail, so every flip-flop carries known bits
    // and at least TAIL + longest of them reach each scan_out.
    cycles = 2 * longest + TAIL;
    for (int i = 0; i < CHAINS; i++)
      state[i] = 32'h9e3779b9 * (i + 1);

    // Inputs change and outputs are sampled at the falling edge, half a period from either capture.
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        shifted_out[i].push_back(scan_out[i]);
        state[i] = next_state(state[i]);
        scan_in[i] = state[i][0];
        shifted_in[i].push_back(state[i][0]);
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      int wrong;
      int first_wrong;
      int delay;
      bit flipped;
      wrong = 0;
      first_wrong = -1;
      for (int c = length[i]; c < cycles; c++)
        if (shifted_out[i][c] != (shifted_in[i][c - length[i]] ^ inverting[i])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = c;
        end
      if (wrong == 0) begin
        $display("chain %0d: %0d flip-flops, %s, %0d bits out checked", i, length[i], polarity(inverting[i]),
                 cycles - length[i]);
        continue;
      end
      delay = find_delay(i, flipped);
      if (delay < 0)
        fail($sformatf("chain %0d: %0d of %0d bits wrong from cycle %0d, and no delay fits the bits out", i,
                       wrong, cycles - length[i], first_wrong));
      else
        fail($sformatf("chain %0d: expected after %0d cycles %s, bits arrive after %0d cycles %s", i, length[i],
                       polarity(inverting[i]), delay, polarity(flipped)));
    end

    $display("%0d chains, %0d to %0d flip-flops, %0d shift cycles", CHAINS, shortest, longest, cycles);
    if (errors == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL");
    $finish;
  end

endmodule
