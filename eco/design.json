{
 "top": "bwe",
 "files": [
  "build/eco/src/rtl/bwe_icg.sv",
  "build/eco/src/rtl/bwe_sync.sv",
  "build/eco/src/rtl/bwe_rst_sync.sv",
  "build/eco/src/rtl/bwe_rf128x64.sv",
  "build/eco/src/rtl/bwe_sp64x256.sv",
  "build/eco/src/rtl/bwe_regfile.sv",
  "build/eco/src/rtl/bwe_cdc.sv",
  "build/eco/src/rtl/bwe_decomp.sv",
  "build/eco/src/rtl/bwe_rowbuf.sv",
  "build/eco/src/rtl/bwe_mesh.sv",
  "build/eco/src/rtl/bwe_coordgen.sv",
  "build/eco/src/rtl/bwe_aligner.sv",
  "build/eco/src/rtl/bwe_xbar.sv",
  "build/eco/src/rtl/bwe_lane.sv",
  "build/eco/src/rtl/bwe_packer.sv",
  "build/eco/src/rtl/bwe_outfifo.sv",
  "build/eco/src/rtl/bwe.sv"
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
   "build/eco/src/tb/bwe_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/src/tests/cases"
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
   "+test=invert +cases=build/eco/src/tests/cases"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco/src/model/bwe_model.py",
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