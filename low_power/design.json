{
  "top": "crozon",
  "files": [
    "build/crozon_low_power/rtl/crozon_pkg.sv",
    "build/crozon_low_power/rtl/arctangent.sv",
    "build/crozon_low_power/rtl/axil_regs.sv",
    "build/crozon_low_power/rtl/clock_gate.sv",
    "build/crozon_low_power/rtl/complement_delay.sv",
    "build/crozon_low_power/rtl/crozon.sv",
    "build/crozon_low_power/rtl/delay_line.sv",
    "build/crozon_low_power/rtl/demapper_lane.sv",
    "build/crozon_low_power/rtl/derotator_lane.sv",
    "build/crozon_low_power/rtl/entry_sequencer.sv",
    "build/crozon_low_power/rtl/event_counter.sv",
    "build/crozon_low_power/rtl/event_to_core.sv",
    "build/crozon_low_power/rtl/event_to_lite.sv",
    "build/crozon_low_power/rtl/frame_buffer.sv",
    "build/crozon_low_power/rtl/frame_writer.sv",
    "build/crozon_low_power/rtl/mbist.sv",
    "build/crozon_low_power/rtl/output_stream.sv",
    "build/crozon_low_power/rtl/pass_control.sv",
    "build/crozon_low_power/rtl/phase_detector.sv",
    "build/crozon_low_power/rtl/ring_distance.sv",
    "build/crozon_low_power/rtl/ring_select.sv",
    "build/crozon_low_power/rtl/sine_cosine.sv",
    "build/crozon_low_power/rtl/soft_weight.sv",
    "build/crozon_low_power/rtl/sram_128x64.sv",
    "build/crozon_low_power/rtl/sram_256x256.sv",
    "build/crozon_low_power/rtl/track_estimator.sv",
    "build/crozon_low_power/rtl/vector_cordic.sv",
    "build/crozon_low_power/rtl/weight_normalize.sv"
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
      "build/crozon_low_power/tb/crozon_tb.sv"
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
      "+test=descriptors,bypass,bypass_write,on_points",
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
    "config": "flow/crozon_low_power/setup.tcl",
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
