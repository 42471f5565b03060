// Runs the jets in flight through the seeder, the lanes, the reduction and the divider. A jet is seeded straight
// from ingest when nothing older waits, and otherwise its leading eight constituents are read back from the banks
// into the seeder's load registers while the seeder still works on the previous jet, in cycles when that bank is
// neither written nor streamed, beside the pass. Each seeded jet holds one of six contexts until its final pass has
// taken its axes. Passes go to the oldest ready jet whose bank is not being written, else to the oldest ready jet,
// and a final pass only after every older jet's final pass. Ingest's writes pass through registers here on their
// way to the lanes, so each read is checked against exactly the writes that reach the lanes with it.
module pass_scheduler #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,

  // ingest
  input  logic                jet_header,
  input  logic                jet_stored,
  input  logic                jet_dropped,
  input  logic [10:0]         jet_info,
  input  logic                stored_bank,
  input  logic [4:0]          stored_slot,
  output logic                slot_release,
  input  logic [LANES-1:0]    ingest_wr_en,
  input  logic [LANES-1:0]    ingest_wr_bank,
  input  logic [LANES*8-1:0]  ingest_wr_addr,
  input  logic [LANES*34-1:0] ingest_wr_data,
  input  logic [7:0]          direct_load,
  input  logic [271:0]        direct_data,

  // lanes
  output logic [LANES-1:0]    wr_en,
  output logic [LANES-1:0]    wr_bank,
  output logic [LANES*8-1:0]  wr_addr,
  output logic [LANES*34-1:0] wr_data,
  output logic                rd_en,
  output logic                rd_bank,
  output logic [7:0]          rd_addr,
  output logic                seed_en,
  output logic                seed_bank,
  output logic [7:0]          seed_addr,
  output logic                rd_first,
  output logic                rd_last,
  output logic                rd_final,
  output logic                axes_load,
  output logic [119:0]        axes_in,
  input  logic                seed_valid,
  input  logic [LANES*34-1:0] seed_data,
  input  logic                sums_valid,

  // seeder
  output logic [7:0]          seeder_load,
  output logic [271:0]        seeder_load_data,
  output logic                seeder_start,
  input  logic                seeder_done,
  output logic                seeder_active,

  // contexts
  output logic                context_allocate,
  output logic [2:0]          context_index,
  output logic [10:0]         context_info,
  output logic                context_bank,
  output logic [4:0]          context_slot,
  output logic [2:0]          context_read,
  input  logic [119:0]        context_axes,
  input  logic [65:0]         context_jet_info,
  input  logic [5:0]          context_bank_all,
  input  logic [29:0]         context_slot_all,
  input  logic [11:0]         context_rounds_done,

  // pass reduction
  input  logic                reduce_valid,
  input  logic                reduce_final,
  input  logic [461:0]        reduce_sums,
  input  logic [119:0]        reduce_taus,
  output logic                reduce_release,

  // divider
  output logic                div_valid,
  output logic                div_ratio,
  output logic [28:0]         div_sum_eta,
  output logic [28:0]         div_sum_phi,
  output logic [18:0]         div_sum_pt,
  output logic [39:0]         div_tau_num,
  output logic [39:0]         div_tau_den,
  output logic [5:0]          div_tag,
  input  logic                div_out_valid,
  input  logic                div_out_ratio,
  input  logic [5:0]          div_out_tag,
  input  logic [9:0]          div_out_value,

  // result queue
  input  logic                can_reserve,
  output logic                reserve,
  output logic                result_push,
  output logic [30:0]         result_word,

  output logic                active
);

  localparam int CONTEXTS = 6;
  localparam int POSITIONS = (32 + LANES - 1) / LANES;
  localparam int POSITION_BITS = $clog2(POSITIONS);
  localparam int SLOT_BITS = 8 - POSITION_BITS;
  localparam int STORE_BITS = SLOT_BITS + 1;
  localparam int QUEUE_DEPTH = 1 << STORE_BITS;
  localparam int SEED_POSITIONS = (8 + LANES - 1) / LANES;
  localparam int PASS_DEPTH = 4;
  localparam int RESULT_DEPTH = 4;

  localparam logic [1:0] SEED_IDLE = 2'd0;
  localparam logic [1:0] SEED_DIRECT = 2'd1;
  localparam logic [1:0] SEED_RUN = 2'd2;
  localparam logic [1:0] SEED_HOLD = 2'd3;

  localparam logic [1:0] FETCH_IDLE = 2'd0;
  localparam logic [1:0] FETCH_READ = 2'd1;
  localparam logic [1:0] FETCH_FULL = 2'd2;

  // reception
  logic                    receive_active;
  logic                    receive_direct;
  logic                    direct_receiving;
  logic                    direct_stored_now;
  logic                    direct_dropped_now;
  logic                    direct_start;

  // stored jets waiting for the seeder
  logic [10:0]             info_queue [QUEUE_DEPTH];
  logic [STORE_BITS:0]     stored_count;
  logic [STORE_BITS:0]     seeded_count;
  logic                    jets_waiting;

  // read-back of the next jet's leading eight
  logic [1:0]              fetch_state;
  logic [STORE_BITS-1:0]   fetch_number;
  logic [10:0]             fetch_info;
  logic [1:0]              fetch_issued;
  logic [1:0]              fetch_returned;
  logic                    fetch_bank;
  logic [SLOT_BITS-1:0]    fetch_slot;
  logic                    fetch_start;
  logic                    fetch_return;
  logic                    seed_read;

  // seeder
  logic [1:0]              seed_state;
  logic                    seed_direct;
  logic                    seed_discard;
  logic [STORE_BITS-1:0]   seed_number;
  logic [10:0]             seed_info;
  logic                    fetched_start;
  logic                    seeder_finish;
  logic                    context_free;
  logic                    seeder_free;
  logic                    start_pulse;

  // contexts
  logic [CONTEXTS-1:0]     used;
  logic [CONTEXTS-1:0]     busy;
  logic [CONTEXTS-1:0]     final_started;
  logic [2:0]              head;
  logic [2:0]              tail;
  logic [2:0]              final_pointer;
  logic [2:0]              count;
  logic                    release_context;
  logic [CONTEXTS-1:0]     refit_ready;
  logic [CONTEXTS-1:0]     final_ready;
  logic [1:0]              bank_receiving;
  logic [1:0]              bank_fetching;
  logic [CONTEXTS-1:0]     clear_ready;
  logic                    choose;
  logic                    chosen_found;
  logic [2:0]              chosen;
  logic                    chosen_final;
  logic                    chosen_bank;
  logic [SLOT_BITS-1:0]    chosen_slot;

  // pass in the lanes
  logic [1:0]              bank_written;
  logic                    pass_active;
  logic [2:0]              pass_context;
  logic                    pass_bank;
  logic [SLOT_BITS-1:0]    pass_slot;
  logic [POSITION_BITS-1:0] pass_position;
  logic                    pass_final;
  logic                    pass_read;
  logic                    pass_end;
  logic                    launch;
  logic                    launch_read;
  logic                    lane_read;
  logic                    lane_bank;
  logic                    first_read;
  logic [2:0]              first_context;
  logic                    first_final;
  logic                    axes_pending;
  logic [2:0]              axes_context;

  // passes between the lanes and the divider
  logic [2:0]              pass_queue [PASS_DEPTH];
  logic [1:0]              pass_write;
  logic [1:0]              pass_read_pointer;
  logic [2:0]              pass_count;
  logic [1:0]              reduce_entries;

  // divider issue and results
  logic [2:0]              issue_count;
  logic [2:0]              issue_context;
  logic                    refit_back;
  logic                    round_back;
  logic [CONTEXTS-1:0]     round_next;
  logic                    ratio_back;
  logic [2:0]              back_context;
  logic [9:0]              first_ratio;
  logic                    result_done;

  // engine and sequence numbers of the jets between their final pass and their result
  logic [8:0]              result_fields [RESULT_DEPTH];
  logic [1:0]              result_write;
  logic [1:0]              result_read;
  logic [2:0]              result_count;

  function automatic logic [2:0] next_context(input logic [2:0] index);
    return (index == 3'(CONTEXTS - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // lane writes, one cycle behind ingest
  always_ff @(posedge clk) begin
    if (rst)
      wr_en <= '0;
    else
      wr_en <= ingest_wr_en;
  end

  always_ff @(posedge clk) begin
    wr_bank <= ingest_wr_bank;
    wr_addr <= ingest_wr_addr;
    wr_data <= ingest_wr_data;
  end

  // banks that the lanes write in the next cycle
  assign bank_written[0] = |(ingest_wr_en & ~ingest_wr_bank);
  assign bank_written[1] = |(ingest_wr_en & ingest_wr_bank);

  // jet being received
  assign direct_receiving = receive_active && receive_direct;
  assign direct_stored_now = jet_stored && direct_receiving;
  assign direct_dropped_now = jet_dropped && direct_receiving;

  // The direct feed is used only when nothing older waits, so contexts still go out in acceptance order.
  assign direct_start = jet_header && seed_state == SEED_IDLE && fetch_state == FETCH_IDLE && !jets_waiting
                        && count != 3'(CONTEXTS);

  always_ff @(posedge clk) begin
    if (rst) begin
      receive_active <= 1'b0;
      receive_direct <= 1'b0;
    end else if (jet_header) begin
      receive_active <= 1'b1;
      receive_direct <= direct_start;
    end else if (jet_stored || jet_dropped) begin
      receive_active <= 1'b0;
    end
  end

  // stored-jet queue
  assign jets_waiting = stored_count != seeded_count;

  always_ff @(posedge clk) begin
    if (jet_stored)
      info_queue[stored_count[STORE_BITS-1:0]] <= jet_info;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_count <= '0;
      seeded_count <= '0;
    end else begin
      stored_count <= stored_count + (STORE_BITS+1)'(jet_stored);
      seeded_count <= seeded_count + (STORE_BITS+1)'(fetch_start || direct_stored_now);
    end
  end

  // read-back into the seeder's load registers
  assign fetch_start = fetch_state == FETCH_IDLE && jets_waiting;
  assign fetch_bank = fetch_number[0];
  assign fetch_slot = fetch_number[STORE_BITS-1:1];
  assign fetch_return = fetch_state == FETCH_READ && seed_valid;
  assign seed_read = fetch_state == FETCH_READ && fetch_issued != 2'(SEED_POSITIONS) && !bank_written[fetch_bank]
                     && !(lane_read && lane_bank == fetch_bank);

  always_ff @(posedge clk) begin
    if (rst)
      fetch_state <= FETCH_IDLE;
    else if (fetch_start)
      fetch_state <= FETCH_READ;
    else if (fetch_return && fetch_returned == 2'(SEED_POSITIONS - 1))
      fetch_state <= FETCH_FULL;
    else if (fetched_start)
      fetch_state <= FETCH_IDLE;
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_number <= seeded_count[STORE_BITS-1:0];
      fetch_info <= info_queue[seeded_count[STORE_BITS-1:0]];
    end
  end

  // A read-back never holds a pass. It waits for a cycle in which its bank is free, and the seeder waits for it.
  always_ff @(posedge clk) begin
    if (rst || fetch_start) begin
      fetch_issued <= '0;
      fetch_returned <= '0;
    end else begin
      fetch_issued <= fetch_issued + 2'(seed_read);
      fetch_returned <= fetch_returned + 2'(fetch_return);
    end
  end

  // The seeder copies its load registers when it starts, so the next jet can be loaded while it runs, and it
  // keeps its axes until the next start. A jet that finishes with every context taken holds the seeder until one is
  // free. A fetched jet starts as soon as the seeder is free, in the done cycle of the previous jet at the earliest,
  // because the seeder takes a start in that cycle and it is the slowest step of the sustained rate.
  assign seeder_finish = seed_state == SEED_RUN && seeder_done;
  assign context_free = count != 3'(CONTEXTS);
  assign seeder_free = seed_state == SEED_IDLE || (seeder_finish && (seed_discard || context_free))
                       || (seed_state == SEED_HOLD && context_free)
                       || (seed_state == SEED_DIRECT && direct_dropped_now);
  assign fetched_start = seeder_free && fetch_state == FETCH_FULL;
  assign seeder_active = seed_state != SEED_IDLE || fetch_state == FETCH_READ || fetched_start;
  assign seeder_start = start_pulse || fetched_start;

  // constituent p*LANES+L comes from lane L at position p
  for (genvar index = 0; index < 8; index++) begin : g_load
    assign seeder_load[index] = (seed_state == SEED_DIRECT) ? direct_load[index]
                                                            : fetch_return && fetch_returned == 2'(index / LANES);
    assign seeder_load_data[34*index +: 34] = (seed_state == SEED_DIRECT) ? direct_data[34*index +: 34]
                                                                        : seed_data[34*(index % LANES) +: 34];
  end

  // A directly seeded jet that breaks while the seeder runs has its axes discarded.
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_state <= SEED_IDLE;
      start_pulse <= 1'b0;
      seed_discard <= 1'b0;
    end else begin
      start_pulse <= 1'b0;
      if (fetched_start) begin
        seed_state <= SEED_RUN;
        seed_discard <= 1'b0;
      end else if (direct_start) begin
        seed_state <= SEED_DIRECT;
        seed_discard <= 1'b0;
      end else if (seed_state != SEED_IDLE && seeder_free) begin
        seed_state <= SEED_IDLE;
      end else if (seeder_finish) begin
        seed_state <= SEED_HOLD;
      end else if (seed_state == SEED_DIRECT && direct_load[7]) begin
        seed_state <= SEED_RUN;
        start_pulse <= 1'b1;
      end
      if (seed_direct && direct_dropped_now && seed_state == SEED_RUN)
        seed_discard <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_start) begin
      seed_direct <= 1'b1;
      seed_number <= stored_count[STORE_BITS-1:0];
      seed_info <= jet_info;
    end else if (fetched_start) begin
      seed_direct <= 1'b0;
      seed_number <= fetch_number;
      seed_info <= fetch_info;
    end
  end

  // Context allocation when the seeder's jet leaves it. The seeder needs more cycles than the rest of a jet's
  // beats, so a directly seeded jet is always complete by then, or dropped and its seeds discarded.
  assign context_allocate = context_free && ((seeder_finish && !seed_discard) || seed_state == SEED_HOLD);
  assign context_index = tail;
  assign context_info = seed_info;
  assign context_bank = seed_number[0];
  assign context_slot = 5'(seed_number[STORE_BITS-1:1]);

  // Ready jets, oldest first. A jet whose last refit of a round comes back in this cycle counts as ready already,
  // since its axes are taken a cycle after its first read, when that axis is in place. The refits of a round come back in
  // consecutive cycles, so the flag is registered one result ahead, which keeps the divider outputs off the choice.
  always_ff @(posedge clk) begin
    if (rst)
      round_next <= '0;
    else
      for (int index = 0; index < CONTEXTS; index++)
        round_next[index] <= refit_back && back_context == 3'(index) && div_out_tag[2:0] == 3'd4;
  end

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_ready

    logic       open;
    logic [1:0] rounds;
    logic [1:0] rounds_done;

    assign rounds = context_jet_info[11*index +: 2];
    assign rounds_done = context_rounds_done[2*index +: 2] + 2'(round_next[index]);
    assign open = used[index] && (!busy[index] || round_next[index]) && !final_started[index];
    assign refit_ready[index] = open && rounds_done != rounds;
    assign final_ready[index] = open && rounds_done == rounds && final_pointer == 3'(index) && can_reserve;

  end

  // A bank that takes a jet's words soon is passed over while another jet is ready, since a write wins over the
  // pass and each collision costs the lanes a cycle. So is the bank of a read-back, so that the seeder's next jet
  // is not kept waiting behind passes.
  assign bank_receiving[0] = (receive_active && !stored_count[0]) || bank_written[0];
  assign bank_receiving[1] = (receive_active && stored_count[0]) || bank_written[1];
  assign bank_fetching[0] = fetch_state == FETCH_READ && !fetch_bank;
  assign bank_fetching[1] = fetch_state == FETCH_READ && fetch_bank;

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_clear
    assign clear_ready[index] = !bank_receiving[context_bank_all[index]] && !bank_fetching[context_bank_all[index]];
  end

  always_comb begin
    logic [2:0] index;
    logic       any_found;
    logic [2:0] any;
    any_found = 1'b0;
    any = head;
    chosen_found = 1'b0;
    chosen = head;
    index = head;
    for (int step = 0; step < CONTEXTS; step++) begin
      if (!any_found && (refit_ready[index] || final_ready[index])) begin
        any_found = 1'b1;
        any = index;
      end
      if (!chosen_found && (refit_ready[index] || final_ready[index]) && clear_ready[index]) begin
        chosen_found = 1'b1;
        chosen = index;
      end
      index = next_context(index);
    end
    if (!chosen_found) begin
      chosen_found = any_found;
      chosen = any;
    end
  end

  assign chosen_final = final_ready[chosen];
  assign chosen_bank = context_bank_all[chosen];
  assign chosen_slot = context_slot_all[5*chosen +: SLOT_BITS];

  // pass reads, writes first
  // A pass chosen while the lanes are idle reads its first word in the same cycle.
  assign pass_read = pass_active && !bank_written[pass_bank];
  assign pass_end = pass_read && pass_position == POSITION_BITS'(POSITIONS - 1);
  assign choose = chosen_found && (!pass_active || pass_end);
  assign launch = choose && !pass_active;
  assign launch_read = launch && !bank_written[chosen_bank];
  assign lane_read = pass_read || launch_read;
  assign lane_bank = launch_read ? chosen_bank : pass_bank;
  assign first_read = (pass_read && pass_position == '0) || launch_read;
  assign first_context = launch_read ? chosen : pass_context;
  assign first_final = launch_read ? chosen_final : pass_final;

  always_ff @(posedge clk) begin
    if (rst)
      pass_active <= 1'b0;
    else if (choose)
      pass_active <= 1'b1;
    else if (pass_end)
      pass_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      pass_context <= chosen;
      pass_bank <= chosen_bank;
      pass_slot <= chosen_slot;
      pass_final <= chosen_final;
      pass_position <= POSITION_BITS'(launch_read);
    end else if (pass_read) begin
      pass_position <= pass_position + 1'b1;
    end
  end

  // The axes are taken from the context a cycle after the first read, which is still ahead of the first word's
  // distance stage, so that a jet whose last refit comes back in its choice cycle has that axis in place.
  always_ff @(posedge clk) begin
    if (rst)
      axes_pending <= 1'b0;
    else
      axes_pending <= first_read;
  end

  always_ff @(posedge clk) begin
    if (first_read)
      axes_context <= first_context;
  end

  assign context_read = axes_context;

  // lane read ports: the pass on one bank, the read-back on the other
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      seed_en <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      axes_load <= 1'b0;
    end else begin
      rd_en <= lane_read;
      seed_en <= seed_read;
      rd_first <= first_read;
      rd_last <= pass_end;
      axes_load <= axes_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_read) begin
      rd_bank <= chosen_bank;
      rd_addr <= {chosen_slot, POSITION_BITS'(0)};
      rd_final <= chosen_final;
    end else if (pass_read) begin
      rd_bank <= pass_bank;
      rd_addr <= {pass_slot, pass_position};
      rd_final <= pass_final;
    end
    if (seed_read) begin
      seed_bank <= fetch_bank;
      seed_addr <= {fetch_slot, POSITION_BITS'(fetch_issued)};
    end
    if (axes_pending)
      axes_in <= context_axes;
  end

  // A context is free once its final pass has read its first word. Final passes go in acceptance order, so that
  // context is always the oldest. Its axes are read in the next cycle, before a new jet can be allocated there.
  assign release_context = first_read && first_final;

  // context flags and order
  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      busy <= '0;
      final_started <= '0;
      head <= '0;
      tail <= '0;
      final_pointer <= '0;
      count <= '0;
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (context_allocate && tail == 3'(index)) begin
          used[index] <= 1'b1;
          busy[index] <= 1'b0;
          final_started[index] <= 1'b0;
        end
        if (release_context && head == 3'(index))
          used[index] <= 1'b0;
        if (round_back && back_context == 3'(index))
          busy[index] <= 1'b0;
        if (choose && chosen == 3'(index)) begin
          busy[index] <= !chosen_final;
          final_started[index] <= chosen_final;
        end
      end
      if (context_allocate)
        tail <= next_context(tail);
      if (release_context)
        head <= next_context(head);
      if (choose && chosen_final)
        final_pointer <= next_context(final_pointer);
      count <= count + 3'(context_allocate) - 3'(release_context);
    end
  end

  // passes in order from the lanes to the divider
  always_ff @(posedge clk) begin
    if (choose)
      pass_queue[pass_write] <= chosen;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_write <= '0;
      pass_read_pointer <= '0;
      pass_count <= '0;
      reduce_entries <= '0;
    end else begin
      pass_write <= pass_write + 2'(choose);
      pass_read_pointer <= pass_read_pointer + 2'(reduce_release);
      pass_count <= pass_count + 3'(choose) - 3'(reduce_release);
      reduce_entries <= reduce_entries + 2'(sums_valid) - 2'(reduce_release);
    end
  end

  // divider issue from the head of the reduction: six refits, or the two ratios
  assign issue_context = pass_queue[pass_read_pointer];
  assign div_valid = reduce_valid;
  assign div_ratio = reduce_final;
  assign div_tag = {issue_context, issue_count};
  assign reduce_release = reduce_valid && issue_count == (reduce_final ? 3'd1 : 3'd5);

  always_comb begin
    div_sum_pt = '0;
    div_sum_eta = '0;
    div_sum_phi = '0;
    for (int axis = 0; axis < 6; axis++) begin
      if (issue_count == 3'(axis)) begin
        div_sum_pt = reduce_sums[77*axis + 58 +: 19];
        div_sum_eta = reduce_sums[77*axis + 29 +: 29];
        div_sum_phi = reduce_sums[77*axis +: 29];
      end
    end
  end

  assign div_tau_num = issue_count[0] ? reduce_taus[119:80] : reduce_taus[79:40];
  assign div_tau_den = issue_count[0] ? reduce_taus[79:40] : reduce_taus[39:0];

  always_ff @(posedge clk) begin
    if (rst)
      issue_count <= '0;
    else if (reduce_release)
      issue_count <= '0;
    else if (reduce_valid)
      issue_count <= issue_count + 3'd1;
  end

  // divider results
  assign back_context = div_out_tag[5:3];
  assign refit_back = div_out_valid && !div_out_ratio;
  assign round_back = refit_back && div_out_tag[2:0] == 3'd5;
  assign ratio_back = div_out_valid && div_out_ratio;
  assign result_done = ratio_back && div_out_tag[0];

  always_ff @(posedge clk) begin
    if (release_context)
      result_fields[result_write] <= {context_jet_info[11*head + 2 +: 4], context_jet_info[11*head + 6 +: 5]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write <= '0;
      result_read <= '0;
      result_count <= '0;
    end else begin
      result_write <= result_write + 2'(release_context);
      result_read <= result_read + 2'(result_done);
      result_count <= result_count + 3'(release_context) - 3'(result_done);
    end
  end

  always_ff @(posedge clk) begin
    if (ratio_back && !div_out_tag[0])
      first_ratio <= div_out_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_push <= 1'b0;
      slot_release <= 1'b0;
      reserve <= 1'b0;
    end else begin
      result_push <= result_done;
      slot_release <= result_done;
      reserve <= choose && chosen_final;
    end
  end

  always_ff @(posedge clk) begin
    if (result_done)
      result_word <= {1'b1, 1'b0, result_fields[result_read], first_ratio, div_out_value};
  end

  // The gated clock of the scheduler, the contexts and the reduction runs while any of this is pending.
  assign active = receive_active || seed_state != SEED_IDLE || fetch_state != FETCH_IDLE || jets_waiting
                  || count != '0 || pass_active || rd_en || seed_en || axes_pending || axes_load || |wr_en
                  || pass_count != '0
                  || result_count != '0 || result_push || slot_release || reserve || start_pulse;

  // rules the schedule relies on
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

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(rd_en && wr_en[lane] && wr_bank[lane] == rd_bank))
          else $error("pass_scheduler: read and write of one bank in lane %0d", lane);
        assert (!(seed_en && wr_en[lane] && wr_bank[lane] == seed_bank))
          else $error("pass_scheduler: read-back and write of one bank in lane %0d", lane);
      end
      assert (!(seed_en && rd_en && seed_bank == rd_bank))
        else $error("pass_scheduler: read-back and pass read of one bank");
      assert (reduce_entries != 2'd3)
        else $error("pass_scheduler: pass reduction overflow");
      assert (!(reduce_release && !reduce_valid))
        else $error("pass_scheduler: release of an empty reduction buffer");
      assert (!(choose && pass_count == 3'(PASS_DEPTH)))
        else $error("pass_scheduler: more passes in flight than the pass queue holds");
      assert (!(context_allocate && (count == 3'(CONTEXTS) || used[tail])))
        else $error("pass_scheduler: context overflow");
      assert (!(context_allocate && seed_direct && direct_receiving))
        else $error("pass_scheduler: seeder finished before the jet's last beat");
      assert (!(release_context && first_context != head))
        else $error("pass_scheduler: final pass out of acceptance order");
      assert (!(release_context && result_count == 3'(RESULT_DEPTH)))
        else $error("pass_scheduler: more final passes in flight than the result queue holds");
      assert (!(result_done && result_count == '0))
        else $error("pass_scheduler: result without a final pass");
      assert (round_next == '0 || (round_back && round_next == CONTEXTS'(1) << back_context))
        else $error("pass_scheduler: the last refit of a round did not follow the one before");
      assert (!(refit_back && !busy[back_context]))
        else $error("pass_scheduler: refit result for a context without a pass");
      assert (!(jet_stored && stored_count - seeded_count == (STORE_BITS+1)'(QUEUE_DEPTH)))
        else $error("pass_scheduler: stored-jet queue overflow");
      assert (!(jet_stored && {stored_slot, stored_bank} != {5'(stored_count[STORE_BITS-1:1]), stored_count[0]}))
        else $error("pass_scheduler: ingest stored a jet out of the expected bank and slot");
      assert (!(seeder_done && seed_state != SEED_RUN))
        else $error("pass_scheduler: seeder finished without a job");
    end
  end
`endif

endmodule
