# Lane outline from the synthesized netlist, written as flow settings.
# Every plain flip-flop is counted as the scan flip-flop that replaces it
# after the floorplan. The outline is a 2:1 rectangle in whole rows and
# sites, the smallest whose core holds that area at 57% or less. The core
# stops one site short of the west and east edges and one row short of the
# south and north edges, so that the cell rails and the straps' vias on them
# end inside the outline and only the M6 straps become supply pins.
lassign $argv netlist output
set lefs [lrange $argv 2 end]

set utilization 0.57
set row 0.27
set site 0.054

# cell sizes
set size {}
foreach lef $lefs {
    set file [open $lef]
    set name ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            continue
        }
        if {$name ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set size $name [expr {$width * $height}]
            set name ""
        }
    }
    close $file
}

# cell area, with scan flip-flops
set file [open $netlist]
set cells 0
set flops 0
set area 0.0
while {[gets $file line] >= 0} {
    if {![regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> master]} {
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        set master SDFHx${drive}_ASAP7_75t_$flavour
        incr flops
    }
    if {![dict exists $size $master]} {
        error "outline: no size for $master"
    }
    set area [expr {$area + [dict get $size $master]}]
    incr cells
}
close $file

set rows [expr {int(ceil(sqrt($area / $utilization / 2) / $row))}]
while 1 {
    set height [expr {$rows * $row}]
    set sites [expr {int(round(2 * $height / $site))}]
    set width [expr {$sites * $site}]
    set core_width [expr {$width - 2 * $site}]
    set core_height [expr {$height - 2 * $row}]
    if {$area <= $utilization * $core_width * $core_height} {
        break
    }
    incr rows
}

set file [open $output w]
puts $file [format "# %d cells, %d scan flip-flops, %.1f um2: %d rows of %d sites, %.1f%% of the core" \
    $cells $flops $area [expr {$rows - 2}] [expr {$sites - 2}] [expr {100 * $area / ($core_width * $core_height)}]]
puts $file [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $file [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $site $row [expr {$width - $site}] [expr {$height - $row}]]
close $file
