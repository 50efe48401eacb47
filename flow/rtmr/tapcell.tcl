# Rows are cut 2.16 um around the lanes and SRAMs. A piece narrower than
# 10 um is dropped, which leaves the channels between the lanes without rows
# and so without cells, for the clock trunk and the wires that cross them.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2.16 -halo_width_y 2.16 -row_min_width 10
