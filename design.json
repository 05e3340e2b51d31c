{
  "top": "tomball_snd",
  "files": [
    "rtl/givens_schedule_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/feedthrough_pipe.sv",
    "rtl/sounding_ingest.sv",
    "rtl/channel_store.sv",
    "rtl/givens_regfile.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/cordic_rotation.sv",
    "rtl/angle_quantizer.sv",
    "rtl/givens_sequencer.sv",
    "rtl/givens_engine.sv",
    "rtl/feedback_buffer.sv",
    "rtl/apb_registers.sv",
    "rtl/tomball_snd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tomball_snd_tb",
    "files": ["tb/tomball_snd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=feedthrough",
      "+test=backpressure",
      "+test=malformed",
      "+test=arming",
      "+test=mixed",
      "+test=faded",
      "+test=apb",
      "+test=dropped",
      "+test=crossings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tomball_snd_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_sounding_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
