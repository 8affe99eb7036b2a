# core_filter clock tree, as in release 2.0, with each bank half's clock pins on a buffer of their own
source flow/core_filter/clock.tcl
