# core_filter ECO round on the routed database, as in release 2.0
source flow/core_filter/eco.tcl
