{
  "top": "beamformer",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/frame_sequencer.sv",
    "rtl/echo_buffer.sv",
    "rtl/window_slice.sv",
    "rtl/row_engine.sv",
    "rtl/interpolation_lane.sv",
    "rtl/row_adder.sv",
    "rtl/row_group.sv",
    "rtl/final_adder.sv",
    "rtl/beam_stream.sv",
    "rtl/segment_table.sv",
    "rtl/register_file.sv",
    "rtl/ahb_slave.sv",
    "rtl/beamformer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beamformer_tb",
    "files": [
      "tb/beamformer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=steering",
      "+test=ramp",
      "+test=start",
      "+test=drain",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=table_race",
      "+test=strobe",
      "+test=registers",
      "+test=segments",
      "+test=gates"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/beamformer_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/beamformer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multibeam Simultaneous Synthesis for Frame Rate",
      "Research on a Phased Array Ultrasonic System with High-Precision Beamforming",
      "Endoscopic Ultrasonic Phased Array Imaging with High-Precision Digital Beamforming"
    ]
  }
}
