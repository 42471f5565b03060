// Eight words, results and status words, waiting for an empty slot at the middle result stage, oldest first.
// A result's place is reserved when its final pass starts, so a result always finds room. A status word takes a
// place that is neither filled nor reserved, or is discarded.
module result_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        reserve,
  output logic        can_reserve,
  input  logic        result_push,
  input  logic [30:0] result_word,
  input  logic        status_push,
  input  logic [30:0] status_word,
  input  logic [30:0] res_mid,
  output logic        insert,
  output logic [30:0] insert_word
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][30:0] entry;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [2:0]             status_place;
  logic [3:0]             count;
  logic [3:0]             reserved;
  logic [3:0]             occupied;
  logic                   status_accept;
  logic                   evict;
  logic [2:0]             last;
  logic [DEPTH-1:0]       result_here;
  logic [DEPTH-1:0]       status_here;

  // A reservation arriving in the same cycle comes first. A place freed by an insertion counts from the next
  // cycle.
  assign occupied = count + reserved;
  assign can_reserve = occupied != 4'(DEPTH);
  assign status_accept = !rst && status_push && occupied + 4'(reserve) < 4'(DEPTH);

  // The scheduler registers its reservation, so a status word accepted in the cycle of the choice can take the
  // place that was chosen for. The reservation wins: that word, the newest, is dropped again on arrival.
  assign evict = reserve && occupied == 4'(DEPTH);
  assign last = tail - 3'(evict);
  assign status_place = last + 3'(result_push);

  // insertion into an empty slot
  assign insert = !rst && count != 4'(evict) && !res_mid[30];

  // Places are selected one-hot and combined by AND-OR, which maps to about one complex gate a bit and takes a
  // third fewer cells than priority multiplexers.
  always_comb begin
    insert_word = '0;
    for (int place = 0; place < DEPTH; place++)
      insert_word = insert_word | (entry[place] & {31{head == 3'(place)}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      head <= head + 3'(insert);
      tail <= last + 3'(result_push) + 3'(status_accept);
      count <= count + 4'(result_push) + 4'(status_accept) - 4'(insert) - 4'(evict);
      reserved <= reserved + 4'(reserve) - 4'(result_push);
    end
  end

  // result first, then status
  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      result_here[place] = result_push && last == 3'(place);
      status_here[place] = status_accept && status_place == 3'(place);
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < DEPTH; place++)
      entry[place] <= (result_word & {31{result_here[place]}}) | (status_word & {31{status_here[place]}})
                      | (entry[place] & {31{!result_here[place] && !status_here[place]}});
  end

endmodule
