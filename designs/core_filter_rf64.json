{
 "top": "core_filter",
 "files": [
  "rtl/core_filter/core_filter_pkg.sv",
  "rtl/rf64/ram_128x64.sv",
  "rtl/common/clock_gate.sv",
  "rtl/core_filter/region_hash.sv",
  "rtl/core_filter/count_table.sv",
  "rtl/core_filter/region_table.sv",
  "rtl/core_filter/snoop_path.sv",
  "rtl/core_filter/miss_path.sv",
  "rtl/core_filter/core_filter.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_mesh",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "snoop_filter_tb",
  "files": [
   "rtl/snoop_filter/snoop_filter_pkg.sv",
   "rtl/common/ram_32x46.sv",
   "rtl/common/sync_cell.sv",
   "rtl/common/reset_sync.sv",
   "rtl/snoop_filter/mesh_port.sv",
   "rtl/snoop_filter/snoop_distributor.sv",
   "rtl/snoop_filter/miss_arbiter.sv",
   "rtl/snoop_filter/broadcast_table.sv",
   "rtl/snoop_filter/response_combiner.sv",
   "rtl/snoop_filter/ring_node.sv",
   "rtl/snoop_filter/register_bridge.sv",
   "rtl/snoop_filter/reset_epoch.sv",
   "rtl/snoop_filter/control_registers.sv",
   "rtl/snoop_filter/snoop_filter.sv",
   "tb/snoop_filter_model_pkg.sv",
   "tb/snoop_filter_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_core_filter0",
  "plusargs": [
   "+test=workload +cluster=2 +period_ns=1.111",
   "+test=random +seed=1 +cluster=0 +period_ns=1.111",
   "+test=random +seed=2 +cluster=23 +period_ns=1.111",
   "+test=random +seed=3 +cluster=9 +period_ns=1.111",
   "+test=ordering +cluster=5 +period_ns=1.111",
   "+test=hints +cluster=17 +period_ns=1.111",
   "+test=mesh_reset +cluster=1 +period_ns=1.111",
   "+test=ring +cluster=11 +period_ns=1.111",
   "+test=cluster +cluster=4 +period_ns=1.111",
   "+test=cluster +cluster=22 +period_ns=1.111",
   "+test=resets +cluster=14 +period_ns=1.111",
   "+test=update_order +cluster=6 +period_ns=1.111"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/snoop_filter_model_pkg.sv",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/core_filter_rf64/config.mk",
  "sdc": [
   "constraints/core_filter_rf64_func.sdc"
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
