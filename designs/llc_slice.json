{
 "top": "llc_slice",
 "files": [
  "rtl/llc_pkg.sv",
  "rtl/llc_dected_pkg.sv",
  "rtl/llc_clock_gate.sv",
  "rtl/llc_sram_256x128.sv",
  "rtl/llc_sram_256x64.sv",
  "rtl/llc_secded_enc.sv",
  "rtl/llc_secded_dec.sv",
  "rtl/llc_wbuf.sv",
  "rtl/llc_data_array.sv",
  "rtl/llc_bank.sv",
  "rtl/llc_sync.sv",
  "rtl/llc_reset_sync.sv",
  "rtl/llc_regfile_128x64.sv",
  "rtl/llc_tag_correct.sv",
  "rtl/llc_ras.sv",
  "rtl/llc_mesh_rx.sv",
  "rtl/llc_cfg.sv",
  "rtl/llc_issue.sv",
  "rtl/llc_tag_array.sv",
  "rtl/llc_tag_check.sv",
  "rtl/llc_repl.sv",
  "rtl/llc_bank_steer.sv",
  "rtl/llc_mesh_tx.sv",
  "rtl/llc_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ras_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ras_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "llc_slice_tb",
  "files": [
   "tb/models/llc_mem_fault_pkg.sv",
   "tb/llc_tb_pkg.sv",
   "tb/llc_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2 +fwd=0",
   "+test=tag_errors",
   "+test=data_errors",
   "+test=config",
   "+test=core_reset",
   "+test=ras_reset",
   "+test=credits",
   "+test=review",
   "+test=write_buffer"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/slice_ref.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_128x64",
  "llc_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/llc_slice_func.sdc",
   "constraints/llc_slice_shift.sdc"
  ]
 },
 "goal": {
  "figure": "read_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}