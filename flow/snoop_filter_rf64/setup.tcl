# snoop_filter of the 64-row derivative: release 2.0's libraries, corners and settings
source flow/snoop_filter/setup.tcl
