# snoop_filter spare groups of the 64-row derivative, as in release 2.0
source flow/snoop_filter/spares.tcl
