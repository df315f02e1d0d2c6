{
  "top": "crozon",
  "files": [
    "build/crozon_fast/rtl/crozon_pkg.sv",
    "build/crozon_fast/rtl/arctangent.sv",
    "build/crozon_fast/rtl/axil_regs.sv",
    "build/crozon_fast/rtl/clock_gate.sv",
    "build/crozon_fast/rtl/complement_delay.sv",
    "build/crozon_fast/rtl/crozon.sv",
    "build/crozon_fast/rtl/delay_line.sv",
    "build/crozon_fast/rtl/demapper_lane.sv",
    "build/crozon_fast/rtl/derotator_lane.sv",
    "build/crozon_fast/rtl/entry_sequencer.sv",
    "build/crozon_fast/rtl/event_counter.sv",
    "build/crozon_fast/rtl/event_to_core.sv",
    "build/crozon_fast/rtl/event_to_lite.sv",
    "build/crozon_fast/rtl/frame_buffer.sv",
    "build/crozon_fast/rtl/frame_writer.sv",
    "build/crozon_fast/rtl/mbist.sv",
    "build/crozon_fast/rtl/output_stream.sv",
    "build/crozon_fast/rtl/pass_control.sv",
    "build/crozon_fast/rtl/phase_detector.sv",
    "build/crozon_fast/rtl/ring_distance.sv",
    "build/crozon_fast/rtl/ring_select.sv",
    "build/crozon_fast/rtl/sine_cosine.sv",
    "build/crozon_fast/rtl/soft_weight.sv",
    "build/crozon_fast/rtl/sram_128x64.sv",
    "build/crozon_fast/rtl/sram_256x256.sv",
    "build/crozon_fast/rtl/track_estimator.sv",
    "build/crozon_fast/rtl/vector_cordic.sv",
    "build/crozon_fast/rtl/weight_normalize.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.908,
      "target_ns": 0.909
    },
    {
      "port": "lite_clk",
      "period_ns": 1.816,
      "target_ns": 1.818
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
      "build/crozon_fast/tb/crozon_tb.sv"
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
    "config": "flow/crozon_fast_spares/setup.tcl",
    "sdc": [
      "constraints/crozon_fast/func.sdc"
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
