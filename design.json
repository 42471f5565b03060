{
  "top": "minke",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_copy.sv",
    "rtl/enable_hold.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_bank.sv",
    "rtl/carry_save_tree.sv",
    "rtl/pt_multiplier.sv",
    "rtl/divider_stage.sv",
    "rtl/kt_pair_distance.sv",
    "rtl/kt_key_multiplier.sv",
    "rtl/distance_unit.sv",
    "rtl/lane.sv",
    "rtl/pass_reduce.sv",
    "rtl/kt_square.sv",
    "rtl/kt_seeder.sv",
    "rtl/shared_divider.sv",
    "rtl/ring_path.sv",
    "rtl/engine_config.sv",
    "rtl/jet_ingest.sv",
    "rtl/result_queue.sv",
    "rtl/jet_context.sv",
    "rtl/pass_scheduler.sv",
    "rtl/minke.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "minke_tb",
    "files": [
      "tb/minke_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=passthrough",
      "+test=config,settings",
      "+test=full,reservations",
      "+test=broken",
      "+test=backtoback",
      "+test=reset_traffic",
      "+test=reset_idle",
      "+test=edge",
      "+test=transformed,seeding"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/minke_model.py",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_jet_interval_cycles",
    "claimed": 40
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
