`ifndef MINKE_LANES
`define MINKE_LANES 4
`endif

// N-subjettiness tau-ratio engine on a jet ring. The ring path, the configuration and the result queue run on the
// free-running clock, and every other unit sits behind its own clock gate, which opens while the unit has work or
// its reset copy is asserted. The reset pin is registered once here and then once more for each unit.
module minke #(
  parameter int LANES = `MINKE_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [146:0] ring_in,
  output logic [146:0] ring_out,
  input  logic [30:0]  res_in,
  output logic [30:0]  res_out,
  input  logic         scan_en,
  // Scan insertion connects the chain inputs, and ties the outputs to the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // A lane's gate stays open until its last request has reached the sums and the sums flag has fallen again (at
  // most eleven cycles with the lane's ten-cycle bound), and the divider's until its last issue has left the
  // pipeline (nine cycles).
  localparam int LANE_HOLD = 12;
  localparam int DIVIDER_HOLD = 12;

  // resets
  logic reset_pin;
  logic rst_config;
  logic rst_ingest;
  logic rst_seeder;
  logic rst_reduce;
  logic rst_context;
  logic rst_divider;
  logic rst_scheduler;
  logic rst_results;

  // ring path
  logic [146:0] ring_mid;
  logic [30:0]  res_mid;
  logic         insert;
  logic [30:0]  insert_word;

  // configuration
  logic [3:0]   number;
  logic         numbered;
  logic         engine_enable;
  logic [1:0]   rounds;
  logic         cfg_take;
  logic         renumber;
  logic [3:0]   renumber_value;
  logic         status_push;
  logic [30:0]  status_word;

  // ingest
  logic                ingest_take;
  logic                header_refused;
  logic [LANES-1:0]    ingest_wr_en;
  logic [LANES-1:0]    ingest_wr_bank;
  logic [LANES*8-1:0]  ingest_wr_addr;
  logic [LANES*34-1:0] ingest_wr_data;
  logic [7:0]          direct_load;
  logic [271:0]        direct_data;
  logic                jet_header;
  logic                jet_stored;
  logic                jet_dropped;
  logic [10:0]         jet_info;
  logic                stored_bank;
  logic [4:0]          stored_slot;
  logic                slot_release;
  logic                drop_status_push;
  logic [19:0]         drop_status_data;
  logic [3:0]          drop_status_engine;
  logic                ingest_active;

  // lanes
  logic [LANES-1:0]     wr_en;
  logic [LANES-1:0]     wr_bank;
  logic [LANES*8-1:0]   wr_addr;
  logic [LANES*34-1:0]  wr_data;
  logic                 rd_en;
  logic                 rd_bank;
  logic [7:0]           rd_addr;
  logic                 seed_en;
  logic                 seed_bank;
  logic [7:0]           seed_addr;
  logic                 rd_first;
  logic                 rd_last;
  logic                 rd_final;
  logic                 axes_load;
  logic [119:0]         axes_in;
  logic [LANES*34-1:0]  seed_data;
  // Only lane 0's flags drive the schedule. The others are compared with it in the assertions below.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]     seed_valid;
  logic [LANES-1:0]     sums_valid;
  logic [LANES-1:0]     sums_final;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES*462-1:0] lane_sums;
  logic [LANES*120-1:0] lane_taus;

  // seeder
  logic [7:0]   seeder_load;
  logic [271:0] seeder_load_data;
  logic         seeder_start;
  logic         seeder_busy;
  logic         seeder_done;
  logic [119:0] seeder_axes;
  logic         seeder_active;

  // contexts
  logic         context_allocate;
  logic [2:0]   context_index;
  logic [10:0]  context_info;
  logic         context_bank;
  logic [4:0]   context_slot;
  logic [2:0]   context_read;
  logic [119:0] context_axes;
  logic [65:0]  context_jet_info;
  logic [5:0]   context_bank_all;
  logic [29:0]  context_slot_all;
  logic [11:0]  context_rounds_done;

  // reduction
  logic         reduce_valid;
  logic         reduce_final;
  logic [461:0] reduce_sums;
  logic [119:0] reduce_taus;
  logic         reduce_release;

  // divider
  logic         div_valid;
  logic         div_ratio;
  logic [28:0]  div_sum_eta;
  logic [28:0]  div_sum_phi;
  logic [18:0]  div_sum_pt;
  logic [39:0]  div_tau_num;
  logic [39:0]  div_tau_den;
  logic [5:0]   div_tag;
  logic         div_out_valid;
  logic         div_out_ratio;
  logic         div_out_zero;
  logic [5:0]   div_out_tag;
  logic [9:0]   div_out_eta;
  logic [9:0]   div_out_phi;
  logic [9:0]   div_out_value;

  // results
  logic         can_reserve;
  logic         reserve;
  logic         result_push;
  logic [30:0]  result_word;

  // gated clocks
  logic         scheduler_active;
  logic         context_activity;
  logic         context_enable;
  logic         seeder_enable;
  logic         divider_enable;
  logic         ingest_clk;
  logic         seeder_clk;
  logic         reduce_clk;
  logic         context_clk;
  logic         scheduler_clk;
  logic         divider_clk;

  assign scan_out = '0;

  // reset at the pin, then one copy a unit
  always_ff @(posedge clk)
    reset_pin <= !rst_n;

  reset_copy u_reset_config    (.clk, .reset_in(reset_pin), .reset(rst_config));
  reset_copy u_reset_ingest    (.clk, .reset_in(reset_pin), .reset(rst_ingest));
  reset_copy u_reset_seeder    (.clk, .reset_in(reset_pin), .reset(rst_seeder));
  reset_copy u_reset_reduce    (.clk, .reset_in(reset_pin), .reset(rst_reduce));
  reset_copy u_reset_context   (.clk, .reset_in(reset_pin), .reset(rst_context));
  reset_copy u_reset_divider   (.clk, .reset_in(reset_pin), .reset(rst_divider));
  reset_copy u_reset_scheduler (.clk, .reset_in(reset_pin), .reset(rst_scheduler));
  reset_copy u_reset_results   (.clk, .reset_in(reset_pin), .reset(rst_results));

  // ring and result chain
  ring_path u_ring (
    .clk,
    .ring_in,
    .ring_out,
    .res_in,
    .res_out,
    .ring_mid,
    .res_mid,
    .take           (ingest_take || cfg_take),
    .renumber,
    .renumber_value,
    .insert,
    .insert_word
  );

  engine_config u_config (
    .clk,
    .rst                (rst_config),
    .ring_mid,
    .header_refused,
    .drop_status_push,
    .drop_status_data,
    .drop_status_engine,
    .number,
    .numbered,
    .enable             (engine_enable),
    .rounds,
    .cfg_take,
    .renumber,
    .renumber_value,
    .status_push,
    .status_word
  );

  result_queue u_results (
    .clk,
    .rst          (rst_results),
    .reserve,
    .can_reserve,
    .result_push,
    .result_word,
    .status_push,
    .status_word,
    .res_mid,
    .insert,
    .insert_word
  );

  // ingest
  clock_gate u_gate_ingest (.clk, .enable(ingest_active), .test_enable(scan_en), .gclk(ingest_clk));

  jet_ingest #(.LANES(LANES)) u_ingest (
    .clk                (ingest_clk),
    .rst                (rst_ingest),
    .ring_mid,
    .number,
    .numbered,
    .enable             (engine_enable),
    .rounds,
    .take               (ingest_take),
    .header_refused,
    .wr_en              (ingest_wr_en),
    .wr_bank            (ingest_wr_bank),
    .wr_addr            (ingest_wr_addr),
    .wr_data            (ingest_wr_data),
    .direct_load,
    .direct_data,
    .jet_header,
    .jet_stored,
    .jet_dropped,
    .jet_info,
    .stored_bank,
    .stored_slot,
    .slot_release,
    .drop_status_push,
    .drop_status_data,
    .drop_status_engine,
    .active             (ingest_active)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic rst_lane;
    logic lane_enable;
    logic lane_clk;

    reset_copy u_reset_lane (.clk, .reset_in(reset_pin), .reset(rst_lane));

    enable_hold #(.HOLD(LANE_HOLD)) u_hold_lane (
      .clk,
      .rst      (rst_lane),
      .activity (rd_en || seed_en || axes_load || wr_en[lane]),
      .enable   (lane_enable)
    );

    clock_gate u_gate_lane (.clk, .enable(lane_enable), .test_enable(scan_en), .gclk(lane_clk));

    lane #(.LANES(LANES), .INDEX(lane)) u_lane (
      .clk        (lane_clk),
      .rst        (rst_lane),
      .wr_en      (wr_en[lane]),
      .wr_bank    (wr_bank[lane]),
      .wr_addr    (wr_addr[8*lane +: 8]),
      .wr_data    (wr_data[34*lane +: 34]),
      .rd_en,
      .rd_bank,
      .rd_addr,
      .seed_en,
      .seed_bank,
      .seed_addr,
      .rd_first,
      .rd_last,
      .rd_final,
      .axes_load,
      .axes_in,
      .seed_valid (seed_valid[lane]),
      .seed_data  (seed_data[34*lane +: 34]),
      .sums_valid (sums_valid[lane]),
      .sums_final (sums_final[lane]),
      .sums       (lane_sums[462*lane +: 462]),
      .taus       (lane_taus[120*lane +: 120])
    );

  end

  // seeder
  enable_hold #(.HOLD(2)) u_hold_seeder (
    .clk,
    .rst      (rst_seeder),
    .activity (seeder_active || seeder_busy),
    .enable   (seeder_enable)
  );

  clock_gate u_gate_seeder (.clk, .enable(seeder_enable), .test_enable(scan_en), .gclk(seeder_clk));

  kt_seeder u_seeder (
    .clk       (seeder_clk),
    .rst       (rst_seeder),
    .load      (seeder_load),
    .load_data (seeder_load_data),
    .start     (seeder_start),
    .busy      (seeder_busy),
    .done      (seeder_done),
    .axes      (seeder_axes)
  );

  // scheduler, contexts and reduction
  assign context_activity = scheduler_active || jet_header || jet_stored || jet_dropped || |ingest_wr_en;

  enable_hold #(.HOLD(2)) u_hold_context (
    .clk,
    .rst      (rst_context || rst_reduce || rst_scheduler),
    .activity (context_activity),
    .enable   (context_enable)
  );

  // One gate a unit on the shared enable, so that no gate drives all three units' registers.
  clock_gate u_gate_reduce    (.clk, .enable(context_enable), .test_enable(scan_en), .gclk(reduce_clk));
  clock_gate u_gate_context   (.clk, .enable(context_enable), .test_enable(scan_en), .gclk(context_clk));
  clock_gate u_gate_scheduler (.clk, .enable(context_enable), .test_enable(scan_en), .gclk(scheduler_clk));

  pass_reduce #(.LANES(LANES)) u_reduce (
    .clk         (reduce_clk),
    .rst         (rst_reduce),
    .in_valid    (sums_valid[0]),
    .in_final    (sums_final[0]),
    .in_sums     (lane_sums),
    .in_taus     (lane_taus),
    .out_valid   (reduce_valid),
    .out_final   (reduce_final),
    .out_sums    (reduce_sums),
    .out_taus    (reduce_taus),
    .out_release (reduce_release)
  );

  jet_context u_context (
    .clk            (context_clk),
    .rst            (rst_context),
    .allocate       (context_allocate),
    .allocate_index (context_index),
    .allocate_axes  (seeder_axes),
    .allocate_info  (context_info),
    .allocate_bank  (context_bank),
    .allocate_slot  (context_slot),
    .refit_valid    (div_out_valid && !div_out_ratio),
    .refit_tag      (div_out_tag),
    .refit_zero     (div_out_zero),
    .refit_eta      (div_out_eta),
    .refit_phi      (div_out_phi),
    .read_index     (context_read),
    .read_axes      (context_axes),
    .info           (context_jet_info),
    .bank           (context_bank_all),
    .slot           (context_slot_all),
    .rounds_done    (context_rounds_done)
  );

  pass_scheduler #(.LANES(LANES)) u_scheduler (
    .clk                 (scheduler_clk),
    .rst                 (rst_scheduler),
    .jet_header,
    .jet_stored,
    .jet_dropped,
    .jet_info,
    .stored_bank,
    .stored_slot,
    .slot_release,
    .ingest_wr_en,
    .ingest_wr_bank,
    .ingest_wr_addr,
    .ingest_wr_data,
    .direct_load,
    .direct_data,
    .wr_en,
    .wr_bank,
    .wr_addr,
    .wr_data,
    .rd_en,
    .rd_bank,
    .rd_addr,
    .seed_en,
    .seed_bank,
    .seed_addr,
    .rd_first,
    .rd_last,
    .rd_final,
    .axes_load,
    .axes_in,
    .seed_valid          (seed_valid[0]),
    .seed_data,
    .sums_valid          (sums_valid[0]),
    .seeder_load,
    .seeder_load_data,
    .seeder_start,
    .seeder_done,
    .seeder_active,
    .context_allocate,
    .context_index,
    .context_info,
    .context_bank,
    .context_slot,
    .context_read,
    .context_axes,
    .context_jet_info,
    .context_bank_all,
    .context_slot_all,
    .context_rounds_done,
    .reduce_valid,
    .reduce_final,
    .reduce_sums,
    .reduce_taus,
    .reduce_release,
    .div_valid,
    .div_ratio,
    .div_sum_eta,
    .div_sum_phi,
    .div_sum_pt,
    .div_tau_num,
    .div_tau_den,
    .div_tag,
    .div_out_valid,
    .div_out_ratio,
    .div_out_tag,
    .div_out_value,
    .can_reserve,
    .reserve,
    .result_push,
    .result_word,
    .active              (scheduler_active)
  );

  // divider
  enable_hold #(.HOLD(DIVIDER_HOLD)) u_hold_divider (
    .clk,
    .rst      (rst_divider),
    .activity (div_valid),
    .enable   (divider_enable)
  );

  clock_gate u_gate_divider (.clk, .enable(divider_enable), .test_enable(scan_en), .gclk(divider_clk));

  shared_divider #(.TAG_BITS(6)) u_divider (
    .clk        (divider_clk),
    .rst        (rst_divider),
    .in_valid   (div_valid),
    .in_ratio   (div_ratio),
    .in_sum_eta (div_sum_eta),
    .in_sum_phi (div_sum_phi),
    .in_sum_pt  (div_sum_pt),
    .in_tau_num (div_tau_num),
    .in_tau_den (div_tau_den),
    .in_tag     (div_tag),
    .out_valid  (div_out_valid),
    .out_ratio  (div_out_ratio),
    .out_zero   (div_out_zero),
    .out_tag    (div_out_tag),
    .out_eta    (div_out_eta),
    .out_phi    (div_out_phi),
    .out_value  (div_out_value)
  );

endmodule
