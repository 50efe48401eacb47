source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/guides.tcl
source $::env(FLOW_DIR)/rtmr/geometry.tcl

set block [ord::get_db_block]

# Each deskew line's presence registers stand beside its SRAM, east of the
# SRAM's halo, above the lane's rxq pins, so that the SRAM's address and
# data wires stay short and its register tree has a leaf close by. The
# lines map to lanes as in the macro placement.
set band_y [geometry::band_y]
foreach {line lane} {{u_deskew_host.line?\[0?\]} 0 {u_deskew_host.line?\[1?\]} 1
        {u_deskew_connector.line?\[0?\]} 2 {u_deskew_connector.line?\[1?\]} 3} {
    set x [expr {[geometry::lane_x $lane] + $geometry::sram_reach}]
    guide_cells $block deskew_line_$lane [list $x $band_y [expr {$x + 24.0}] [expr {$band_y + 16.8}]] [list $line.*]
}
