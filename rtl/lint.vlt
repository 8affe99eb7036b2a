`verilator_config
// Lint waivers for verilator --lint-only -Wall of both levels

// Reserved flit bits must be zero and are never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core_filter/core_filter.sv" -match "*'l2_miss_data'[79:68]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/snoop_filter/snoop_filter.sv" -match "*'mesh_hint_data'[23:19]*"

// Scan inputs stay unread until the chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/core_filter/core_filter.sv" -match "*'scan_in'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/snoop_filter/snoop_filter.sv" -match "*'scan_in'[20:16]*"
