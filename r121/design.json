{
  "top": "bwe",
  "files": [
    "build/r121/src/rtl/bwe_icg.sv",
    "build/r121/src/rtl/bwe_sync.sv",
    "build/r121/src/rtl/bwe_rst_sync.sv",
    "build/r121/src/rtl/bwe_rf128x64.sv",
    "build/r121/src/rtl/bwe_sp64x256.sv",
    "build/r121/src/rtl/bwe_regfile.sv",
    "build/r121/src/rtl/bwe_cdc.sv",
    "build/r121/src/rtl/bwe_decomp.sv",
    "build/r121/src/rtl/bwe_rowbuf.sv",
    "build/r121/src/rtl/bwe_mesh.sv",
    "build/r121/src/rtl/bwe_coordgen.sv",
    "build/r121/src/rtl/bwe_aligner.sv",
    "build/r121/src/rtl/bwe_xbar.sv",
    "build/r121/src/rtl/bwe_lane.sv",
    "build/r121/src/rtl/bwe_packer.sv",
    "build/r121/src/rtl/bwe_outfifo.sv",
    "build/r121/src/rtl/bwe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bwe_tb",
    "files": [
      "build/r121/src/tb/bwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r121/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=split",
      "+test=split_first",
      "+test=window",
      "+test=panels",
      "+test=mesh",
      "+test=ahb",
      "+test=stall +seed=1",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=mesh16",
      "+test=row_gap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/r121/src/model/bwe_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/bwe_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_chunk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Real-Time Keystone Correction of Video Image Using FPGA, Sections 2 and 3",
      "A Parallel Architecture for the Real Time Correction of Stereoscopic Images, Section II"
    ]
  }
}
