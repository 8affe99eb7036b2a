# snoop_filter power grid of the 64-row derivative, as in release 2.0
source flow/snoop_filter/pdn.tcl
