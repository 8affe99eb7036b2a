// Partition sources of the 64-row derivative, which differ only in the count table bank
rtl/core_filter/core_filter_pkg.sv
rtl/rf64/ram_128x64.sv
rtl/common/clock_gate.sv
rtl/core_filter/region_hash.sv
rtl/core_filter/count_table.sv
rtl/core_filter/region_table.sv
rtl/core_filter/snoop_path.sv
rtl/core_filter/miss_path.sv
rtl/core_filter/core_filter.sv
