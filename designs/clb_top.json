{
 "top": "clb_top",
 "files": [
  "rtl/clb_clock_gate.v",
  "rtl/clb_sram_256x64.v",
  "rtl/data_array.v",
  "rtl/seg_rotator.v",
  "rtl/fpc_decoder.v",
  "rtl/byte_merge.v",
  "rtl/fpc_encoder.v",
  "rtl/bank_ctrl.v",
  "rtl/clb_bank.v",
  "rtl/clb_skid_buffer.v",
  "rtl/clb_sram_256x128.v",
  "rtl/l2_port.v",
  "rtl/tag_array.v",
  "rtl/tag_pipe.v",
  "rtl/size_classifier.v",
  "rtl/alloc.v",
  "rtl/miss_table.v",
  "rtl/fill_merge.v",
  "rtl/ret_arb.v",
  "rtl/evict_table.v",
  "rtl/sch_port.v",
  "rtl/axil_regs.v",
  "rtl/pass_station.v",
  "rtl/clb_top.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "axil_clk",
   "period_ns": 1.818,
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
   "port": "axil_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "clb_tb",
  "files": [
   "tb/clb_ref_pkg.sv",
   "tb/clb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=passing",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=format",
   "+test=resets",
   "+test=reset_edges",
   "+test=modes",
   "+test=registers",
   "+test=ordering",
   "+test=directed"
  ],
  "timescale": "1ps/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/fpc_ref.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "clb_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/clb_top/config.tcl",
  "sdc": [
   "constraints/clb_top.sdc"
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