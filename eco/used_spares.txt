# Spares that the ECO patch eco/errors2_patch.txt takes, as flow/common/6_eco.tcl writes them
# (copied from build/flow/snoop_filter_eco/used_spares.txt by make used-spares; make check-used-spares compares)
spare_g20_inv_0
spare_g20_nand2_0
spare_g23_inv_1
spare_g23_inv_0
spare_g23_oai22
spare_g23_aoi22
spare_g23_flop0
spare_g23_nor2_0
spare_g23_nand2_0
spare_g23_nor2_1
spare_g23_ao22
