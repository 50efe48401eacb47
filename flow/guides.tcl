# Cells held to a box, which other cells may share: {name x0 y0 x1 y1
# patterns}. The box's edges go to the nearest site and row edges, as the
# detailed placement check fails on a region that splits a row.
proc guide_cells {block name box patterns} {
    set micron [$block getDbUnitsPerMicron]
    set row [lindex [$block getRows] 0]
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set site_height [[$row getSite] getHeight]
    lassign [lmap edge $box {expr {round($edge * $micron)}}] x0 y0 x1 y1
    set edges {}
    foreach x [list $x0 $x1] y [list $y0 $y1] {
        lappend edges [expr {$row_x + $site_width * round(double($x - $row_x) / $site_width)}] \
            [expr {$row_y + $site_height * round(double($y - $row_y) / $site_height)}]
    }
    lassign $edges x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    utl::info FLW 921 "$name: $count cells in [lmap edge [list $x0 $y0 $x1 $y1] {format %.3f [expr {double($edge) / $micron}]}]"
}
