# snoop_filter clock tree of the 64-row derivative, as in release 2.0
source flow/snoop_filter/clock.tcl
