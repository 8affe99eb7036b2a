# snoop_filter hold delay at the launch side of the 64-row derivative, as in release 2.0
source flow/snoop_filter/hold_launch.tcl
