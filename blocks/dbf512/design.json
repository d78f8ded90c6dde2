{
  "top": "dbf512",
  "files": [
    "rtl/dbf512_grade.sv",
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
    "rtl/dbf512-1.0/dbf_regs.sv",
    "units/dbf_cdc.sv",
    "rtl/dbf512.sv"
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
    "top": "dbf512_tb",
    "files": [
      "tb/dbf_model.sv",
      "tb/dbf512_model.sv",
      "tb/dbf512_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cb_stall,det_stall",
      "+test=rate",
      "+test=beam_reset,clear",
      "+test=fabric_reset,resets",
      "+test=commit,id",
      "+test=loop,full_scale",
      "+test=detect",
      "+test=order,banks",
      "+test=registers,replaced,flag_reset",
      "+test=beams",
      "+test=discards"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dbf512_model.sv",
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
