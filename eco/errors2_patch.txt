# ERRORS[2] on release 1.3's routed top, in metal only
#
# One line per cell: the cell, its function, the pins that change and the
# RTL signal that its output stands for. A pin goes to a net of the base by
# name or to a new net eco_*. Pins not named keep their nets, so the spare
# flop keeps its clock and its scan links. The base nets were read from the
# release's final netlist; the equivalence check of the patched top against
# the new RTL proves what each one carries.
#
# Base nets used
#   _03845_  QN of u_broadcast_table.hint_dropped
#   _03853_  QN of u_broadcast_table.release_valid
#   _10132_  ~(write_strobe & access_address == ERRORS), the clear select of bits 0 and 1
#   _00452_  QN of u_register_bridge.held_write_data[2]
#   net4667  the mesh reset's synchronized rst_n, buffered for the control registers
#   _09035_  access_address is neither 0 nor 2 (bits 4:2 and 0 not all zero)
#   _08856_  ~access_address[1]
#   _09021_  access_valid
#   _03842_  QN of u_register_bridge.held_write
#   net10476 the old D of u_register_bridge.held_read_data[2] (hold buffer output)
#
# cell                                          | function | pins                                                   | stands for
spare_g20_inv_0                                 | INV      | A=_03845_ Y=eco_hint_dropped                            | u_broadcast_table.hint_dropped
spare_g20_nand2_0                               | NAND2    | A=eco_hint_dropped B=_03853_ Y=eco_hint_unmatched_n     | ~hint_unmatched (hint_dropped & ~release_valid)
spare_g23_inv_1                                 | INV      | A=net4667 Y=eco_mesh_reset                              | ~rst_n of the control registers
spare_g23_inv_0                                 | INV      | A=scan_chain_16_384 Y=eco_errors_2                      | u_control_registers.errors[2]
spare_g23_oai22                                 | OAI22    | A1=_10132_ A2=_00452_ B1=eco_errors_2 B2=eco_errors_2 Y=eco_errors_2_keep_n | ~(errors[2] & ~(write to ERRORS with write data bit 2))
spare_g23_aoi22                                 | AOI22    | A1=eco_hint_unmatched_n A2=eco_errors_2_keep_n B1=eco_mesh_reset B2=eco_mesh_reset Y=eco_errors_2_next | next state of u_control_registers.errors[2]
spare_g23_flop0                                 | DFF      | D=eco_errors_2_next                                     | u_control_registers.errors[2] (QN is scan_chain_16_384)
spare_g23_nor2_0                                | NOR2     | A=_09035_ B=_08856_ Y=eco_errors_selected               | access_address == ERRORS
spare_g23_nand2_0                               | NAND2    | A=_09021_ B=_03842_ Y=eco_read_n                        | ~(access_valid & ~access_write)
spare_g23_nor2_1                                | NOR2     | A=scan_chain_16_384 B=eco_read_n Y=eco_errors_2_read    | errors[2] & access_valid & ~access_write
spare_g23_ao22                                  | AO22     | A1=net10476 A2=net10476 B1=eco_errors_selected B2=eco_errors_2_read Y=eco_read_data_2 | next state of u_register_bridge.held_read_data[2]
u_register_bridge.held_read_data\[2\]$_DFFE_PP_ | DFF      | D=eco_read_data_2                                       | u_register_bridge.held_read_data[2], now with access_read_data[2] = errors[2] at ERRORS
