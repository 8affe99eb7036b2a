# core_filter ECO round on the routed database, as in release 2.0, with 12 ps
# of hold in hand. The routed round repairs hold below the flow's margin and
# up to it, on the router's extraction, and sign-off read the derivative's
# partition 0.8 ps under that (+9.3 ps at FF against the router's +10.1 ps,
# partition run P11), where release 2.1 had listed +10.0 ps.
set ::env(HOLD_MARGIN) 12
source flow/core_filter/eco.tcl
