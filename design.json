{
  "top": "bwe",
  "files": [
    "rtl/bwe_icg.sv",
    "rtl/bwe_sync.sv",
    "rtl/bwe_rst_sync.sv",
    "rtl/bwe_rf128x64.sv",
    "rtl/bwe_sp64x256.sv",
    "rtl/bwe_regfile.sv",
    "rtl/bwe_cdc.sv",
    "rtl/bwe_decomp.sv",
    "rtl/bwe_rowbuf.sv",
    "rtl/bwe_mesh.sv",
    "rtl/bwe_coordgen.sv",
    "rtl/bwe_aligner.sv",
    "rtl/bwe_xbar.sv",
    "rtl/bwe_lane.sv",
    "rtl/bwe_packer.sv",
    "rtl/bwe_outfifo.sv",
    "rtl/bwe.sv"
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
      "tb/bwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=stall +seed=2 +case=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bwe_model.py",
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
