{
 "top": "grus_swa",
 "files": [
  "rtl/swa_sync2.sv",
  "rtl/swa_clock_gate.sv",
  "rtl/swa_sram_256x32.sv",
  "rtl/swa_sram_256x64.sv",
  "rtl/swa_sram_64x256.sv",
  "rtl/swa_reset.sv",
  "rtl/swa_cfg_port.sv",
  "rtl/swa_regs.sv",
  "rtl/swa_window.sv",
  "rtl/swa_pad.sv",
  "rtl/swa_gather.sv",
  "rtl/swa_scatter.sv",
  "rtl/swa_lane.sv",
  "rtl/swa_lane_array.sv",
  "rtl/swa_softmax.sv",
  "rtl/swa_requant.sv",
  "rtl/swa_sequencer.sv",
  "rtl/swa_engine.sv",
  "rtl/swa_fbus.sv",
  "rtl/grus_swa.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "clk_cfg",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "grus_swa_tb",
  "files": [
   "tb/grus_swa_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random_tiles +seed=1",
   "+test=random_tiles +seed=2",
   "+test=stalls +seed=3",
   "+test=latency300 +seed=4",
   "+test=core_reset +seed=5",
   "+test=cfg_reset +seed=6",
   "+test=reset_phase +seed=7",
   "+test=edge_tiles +seed=8",
   "+test=back_to_back +seed=9",
   "+test=registers +seed=10",
   "+test=softmax_timing +seed=11"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/grus_swa_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/grus_swa_func.sdc"
  ]
 },
 "goal": {
  "figure": "sustained_throughput_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A High Performance Full Duplex DMA Design for Cryptographic SoC (Computer Engineering, 2020)",
   "MCS-DMA: An Optimization Design of Memory Controller for DMA Transfers in SoC"
  ]
 }
}