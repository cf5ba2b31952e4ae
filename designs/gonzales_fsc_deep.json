{
  "top": "gonzales_fsc_deep",
  "files": [
    "rtl/gonzales_fsc.v",
    "rtl/gonzales_fsc_deep.v",
    "rtl/clock_gate.v",
    "rtl/combiner.v",
    "rtl/config_framer.v",
    "rtl/config_parser.v",
    "rtl/delay_buffer_deep.v",
    "rtl/delay_generator.v",
    "rtl/farrow_filter.v",
    "rtl/input_port.v",
    "rtl/lag_accumulator.v",
    "rtl/lag_cell.v",
    "rtl/lag_correlator.v",
    "rtl/output_stage.v",
    "rtl/phase_rotator.v",
    "rtl/requantizer.v",
    "rtl/reset_tree.v",
    "rtl/sram_256x64.v",
    "rtl/status_generator.v",
    "rtl/tracker.v",
    "rtl/tracker_cordic.v",
    "rtl/tracker_divider.v",
    "rtl/tracker_multiplier.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gonzales_fsc_deep_tb",
    "files": [
      "tb/gonzales_fsc_deep_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_deep"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset +also=small",
      "+test=delays +also=reach",
      "+test=saturation +also=rate_clamp",
      "+test=config +also=reach2",
      "+test=readout",
      "+test=unwritten +also=early_step",
      "+test=commit_race",
      "+test=sweeps +also=stale_window",
      "+test=numbering",
      "+test=commit_freeze",
      "+test=reset_gating"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gonzales_fsc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gonzales_fsc_func.sdc",
      "constraints/gonzales_fsc_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
