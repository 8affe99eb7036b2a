# core_filter spare groups, as in release 2.0
source flow/core_filter/spares.tcl
