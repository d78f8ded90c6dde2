{
  "top": "dbf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/dbf_vector_cordic.sv",
    "rtl/dbf_input.sv",
    "rtl/dbf_estimate_cordic.sv",
    "rtl/dbf_doppler.sv",
    "rtl/dbf_segbuf.sv",
    "rtl/dbf_state.sv",
    "rtl/dbf_rotator.sv",
    "rtl/dbf_residual.sv",
    "rtl/dbf_detector.sv",
    "rtl/dbf_output.sv",
    "rtl/dbf_ahb.sv",
    "rtl/dbf_regs.sv",
    "rtl/dbf_cdc.sv",
    "rtl/dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "beam_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "beam_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbf_tb",
    "files": [
      "tb/dbf_model.sv",
      "tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cb_stall",
      "+test=det_stall",
      "+test=rate",
      "+test=beam_reset",
      "+test=fabric_reset",
      "+test=commit",
      "+test=loop",
      "+test=full_scale",
      "+test=detect",
      "+test=order",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dbf_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mpairs_per_s",
    "claimed": 80.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
