# snoop_filter clock tree of the 64-row derivative, as in release 2.0

# Sign-off reads the derivative's partition pins where the placement
# estimate puts them (203.1 against 203.3 ps, top run 2), not 25 ps later as
# on release 2.0's die, and with release 2.0's allowance the top's registers
# stood 80 ps after the partitions' in sign-off instead of 40. The top's
# share of the L2 inputs grew by as much. The balance here carries only the
# 15 ps that centres the flat spread.
set routed_allowance 15.0
source flow/snoop_filter/clock.tcl
