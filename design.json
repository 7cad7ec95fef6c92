{
  "top": "rse",
  "files": [
    "rtl/rse_sync.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_sram_64x256.sv",
    "rtl/rse_reset_sync.sv",
    "rtl/rse_clock_ctrl.sv",
    "rtl/rse_regs.sv",
    "rtl/rse_ingest.sv",
    "rtl/rse_parity.sv",
    "rtl/rse_drive_queue.sv",
    "rtl/rse_egress.sv",
    "rtl/rse_playback.sv",
    "rtl/rse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rse_tb",
    "files": [
      "model/rse_model.sv",
      "tb/rse_tb_pkg.sv",
      "tb/rse_tb_apb.sv",
      "tb/rse_tb_ingest.sv",
      "tb/rse_tb_egress.sv",
      "tb/rse_tb_reader.sv",
      "tb/rse_tb_playback.sv",
      "tb/rse_tb_hold.sv",
      "tb/rse_tb.sv",
      "sim/fakeram7_64x256.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +verilator+error+limit+100",
      "+test=idle +seed=1 +verilator+error+limit+100",
      "+test=backpressure +seed=2 +verilator+error+limit+100",
      "+test=record_end +seed=3 +verilator+error+limit+100",
      "+test=core_reset +seed=4 +verilator+error+limit+100",
      "+test=apb_reset +seed=5 +verilator+error+limit+100",
      "+test=both_reset +seed=6 +verilator+error+limit+100",
      "+test=hol +seed=7 +verilator+error+limit+100",
      "+test=interleave +seed=8 +verilator+error+limit+100",
      "+test=egress +seed=77 +verilator+error+limit+100",
      "+test=pb_stop +seed=10 +verilator+error+limit+100",
      "+test=regs +seed=11 +verilator+error+limit+100"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rse_model.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/rse_func.sdc", "constraints/rse_shift.sdc"]
  },
  "goal": {"figure": "bench_record_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
