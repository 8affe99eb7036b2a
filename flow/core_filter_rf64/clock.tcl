# core_filter clock tree of the 64-row derivative, as in release 2.0, with each bank half's clock pins on a buffer of their own

# The corridor reaches 5.4 um below the bank row, and M6 is the top's there
# too, so the tree's cells stay south of the corridor rather than of the
# row: partition run 7 left a trunk net of a tree buffer under the row with
# 1.7 um of M4 (make check-rules). The corridor's south edge is that of the
# full-width M6 obstruction.
set bank_bottom ""
foreach obstruction [[flow_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] == [[[flow_block] getDieArea] dx] && [$box getDY] > 1000} {
    set bank_bottom [$box yMin]
  }
}
if {$bank_bottom eq ""} {
  error "clock: no M6 corridor obstruction found"
}
source flow/core_filter/clock.tcl
