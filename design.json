{
  "top": "crozon",
  "files": [
    "rtl/crozon_pkg.sv",
    "rtl/arctangent.sv",
    "rtl/axil_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/complement_delay.sv",
    "rtl/crozon.sv",
    "rtl/delay_line.sv",
    "rtl/demapper_lane.sv",
    "rtl/derotator_lane.sv",
    "rtl/entry_sequencer.sv",
    "rtl/event_counter.sv",
    "rtl/event_to_core.sv",
    "rtl/event_to_lite.sv",
    "rtl/frame_buffer.sv",
    "rtl/frame_writer.sv",
    "rtl/mbist.sv",
    "rtl/output_stream.sv",
    "rtl/pass_control.sv",
    "rtl/phase_detector.sv",
    "rtl/ring_distance.sv",
    "rtl/ring_select.sv",
    "rtl/sine_cosine.sv",
    "rtl/soft_weight.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/track_estimator.sv",
    "rtl/vector_cordic.sv",
    "rtl/weight_normalize.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lite_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "crozon_tb",
    "files": [
      "tb/crozon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=backpressure",
      "+test=nopilot",
      "+test=errors",
      "+test=descriptors,on_points",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=resets",
      "+test=registers",
      "+test=bist",
      "+test=bist_faults"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/crozon_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crozon/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
