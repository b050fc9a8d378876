{
 "top": "sgw_lane",
 "files": [
  "rtl/common/sgw_pkg.sv",
  "rtl/common/sgw_mem_64x256.sv",
  "rtl/common/sgw_mem_128x64.sv",
  "rtl/common/sgw_clock_gate.sv",
  "rtl/macros/fakeram7_64x256.sv",
  "rtl/macros/fakeregfile_128x64.sv",
  "rtl/lane/sgw_lane_pkg.sv",
  "rtl/lane/sgw_lane.sv",
  "rtl/lane/sgw_lane_admit.sv",
  "rtl/lane/sgw_lane_arbiter.sv",
  "rtl/lane/sgw_lane_context.sv",
  "rtl/lane/sgw_lane_engine.sv",
  "rtl/lane/sgw_lane_first.sv",
  "rtl/lane/sgw_lane_frag_fifo.sv",
  "rtl/lane/sgw_lane_frag_out.sv",
  "rtl/lane/sgw_lane_prefetch.sv",
  "rtl/lane/sgw_lane_release.sv",
  "rtl/lane/sgw_lane_round_robin.sv",
  "rtl/lane/sgw_lane_rsp_capture.sv",
  "rtl/lane/sgw_lane_sched.sv",
  "rtl/lane/sgw_lane_segbuf.sv",
  "rtl/lane/sgw_lane_squash.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.78125,
   "target_ns": 0.78125
  },
  {
   "port": "clk_q",
   "period_ns": 3.125,
   "target_ns": 3.125
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rst_q_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "sgw_tb",
  "files": [
   "rtl/common/sgw_pkg.sv",
   "rtl/common/sgw_clock_gate.sv",
   "rtl/common/sgw_clock_mux.sv",
   "rtl/common/sgw_mem_128x64.sv",
   "rtl/common/sgw_mem_32x46.sv",
   "rtl/common/sgw_mem_64x256.sv",
   "rtl/common/sgw_reset_sync.sv",
   "rtl/common/sgw_sync.sv",
   "rtl/macros/fakeram7_64x256.sv",
   "rtl/macros/fakeregfile_128x64.sv",
   "rtl/macros/fakeregfile_32x46.sv",
   "rtl/top/sgw.sv",
   "rtl/top/sgw_apb_regs.sv",
   "rtl/top/sgw_clocks.sv",
   "rtl/top/sgw_cxl_port.sv",
   "rtl/top/sgw_dispatch.sv",
   "rtl/top/sgw_ort.sv",
   "rtl/top/sgw_req_arb.sv",
   "rtl/top/sgw_rsp_column.sv",
   "rtl/top/sgw_rsp_path.sv",
   "rtl/top/sgw_snoop.sv",
   "rtl/top/sgw_tag_array.sv",
   "model/sgw_ref_pkg.sv",
   "tb/sgw_tb.sv",
   "tb/sgw_tb_apb.sv",
   "tb/sgw_tb_dma.sv",
   "tb/sgw_tb_host.sv",
   "tb/sgw_tb_qm.sv"
  ],
  "instance": "dut.u_lane_0",
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=snoop_rate",
   "+test=snoops",
   "+test=warm_reset",
   "+test=apb_reset",
   "+test=backpressure",
   "+test=descriptors",
   "+test=hazards",
   "+test=apb",
   "+test=backpressure +seed=2",
   "+test=snoop_rate +seed=3",
   "+test=collisions"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/sgw_ref_pkg.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/lane/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_fragment_rate_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
