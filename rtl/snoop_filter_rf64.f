// Top sources of the 64-row derivative in compile order
-f rtl/core_filter_rf64.f
rtl/snoop_filter/snoop_filter_pkg.sv
rtl/common/ram_32x46.sv
rtl/common/sync_cell.sv
rtl/common/reset_sync.sv
rtl/snoop_filter/mesh_port.sv
rtl/snoop_filter/snoop_distributor.sv
rtl/snoop_filter/miss_arbiter.sv
rtl/snoop_filter/broadcast_table.sv
rtl/snoop_filter/response_combiner.sv
rtl/snoop_filter/ring_node.sv
rtl/snoop_filter/register_bridge.sv
rtl/snoop_filter/reset_epoch.sv
rtl/snoop_filter/control_registers.sv
rtl/snoop_filter/snoop_filter.sv
