// Partition sources in compile order: packages, wrappers, units, then the partition
rtl/core_filter/core_filter_pkg.sv
rtl/common/ram_128x64.sv
rtl/common/clock_gate.sv
rtl/core_filter/region_hash.sv
rtl/core_filter/count_table.sv
rtl/core_filter/region_table.sv
rtl/core_filter/snoop_path.sv
rtl/core_filter/miss_path.sv
rtl/core_filter/core_filter.sv
