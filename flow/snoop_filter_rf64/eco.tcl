# snoop_filter ECO round on the routed database of the 64-row derivative, as in release 2.0
source flow/snoop_filter/eco.tcl
