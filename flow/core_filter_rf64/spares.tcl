# core_filter spare groups of the 64-row derivative: release 2.0's plan, with
# one group below each bank channel in place of one grid row

source flow/core_filter/spares.tcl

# The bank row stands under the north edge, 28 um tall, and its channels hold
# each bank's input registers and many of the count table's own. No group
# fits in a channel's rows, so the grid's north rows stand under the bank row
# at the grid's columns, which fall on the bank halves, and a register high
# in a channel was 39.7 um (Manhattan) from the nearest group (partition run
# P9). Each bank's read select register stands in its channel, so a group
# anchored there lands in the rows just below that channel (27.3 um at most
# on partition run P12). Of the 5 x 4 grid, the fourth row fell on the bank
# row and stood 1.9 um above the third, just below the bank row (P12), so the
# grid here has three rows: 25 groups in all, one fewer than release 2.0's.
set spare_grid {5 3}
foreach bank {0 1 2 3} {
  lappend spare_anchors bank${bank}_channel \
    "^\\\\?u_count_table\[./\]gen_bank\\\\?\\\[$bank\\\\?\\\]\[./\]u_bank\[./\]read_upper" 1
}
