# Paths of the ERRORS[2] patch, timed flat over both levels in every mode and
# corner by make check-clocks: start pin (or * for any), end pin
* u_broadcast_table.release_valid$_SDFF_PP0_/D
* u_broadcast_table.hint_dropped$_SDFF_PP0_/D
u_broadcast_table.hint_dropped$_SDFF_PP0_/CLK spare_g23_flop0/D
u_broadcast_table.release_valid$_SDFF_PP0_/CLK spare_g23_flop0/D
spare_g23_flop0/CLK spare_g23_flop0/D
spare_g23_flop0/CLK u_register_bridge.held_read_data[2]$_DFFE_PP_/D
* spare_g23_flop0/D
* u_register_bridge.held_read_data[2]$_DFFE_PP_/D
