read_db $::env(TARGET_DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(TARGET_REPORT) w]
set failures {}
set name $::env(TARGET_NAME)

proc say {text} {
    puts $::report $text
}

proc um {value} {
    expr {double($value) / $::micron}
}

# cells with a function, and the area of every placed standard cell
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[regexp {^rtmr} [$master getName]]} {
            lappend blocks $inst
        }
        continue
    }
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match *WELLTAP* [$master getType]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

say "$name, $::env(TARGET_DB)"
say [format "%-34s %12s %10s" target value limit]
if {$cells == 0} {
    lappend failures "no cell in the database"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    say [format "%-34s %11.1f%% %10s" "SLVT cells ($slvt of $cells)" $share "25%"]
    if {$share > 25.0} {
        lappend failures [format "SLVT share %.1f%% over 25%%" $share]
    }
}
if {$::env(TARGET_START) eq "1"} {
    say [format "%-34s %11.1f%% %10s" "starting utilization" $utilization "57 +- 1.5%"]
    if {abs($utilization - 57.0) > 1.5} {
        lappend failures [format "starting utilization %.1f%%, not 57%%" $utilization]
    }
} else {
    say [format "%-34s %11.1f%% %10s" "utilization" $utilization "-"]
}

# channels between neighbouring partitions of one row
set row {}
foreach inst $blocks {
    set box [$inst getBBox]
    lappend row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
}
set row [lsort -integer -index 0 $row]
for {set index 1} {$index < [llength $row]} {incr index} {
    lassign [lindex $row [expr {$index - 1}]] -> west_edge west_low west_high west_name
    lassign [lindex $row $index] east_edge -> east_low east_high east_name
    if {$east_low >= $west_high || $west_low >= $east_high} {
        continue
    }
    set channel [um [expr {$east_edge - $west_edge}]]
    say [format "%-34s %9.2f um %10s" "channel $west_name to $east_name" $channel "12 um"]
    if {$channel > 12.0 || $channel <= 0.0} {
        lappend failures [format "channel %s to %s %.2f um, not within 0 to 12 um" $west_name $east_name $channel]
    }
}
if {$::env(TARGET_CHANNELS) eq "1" && [llength $row] < 2} {
    lappend failures "fewer than two partitions were found"
}

foreach line $failures {
    say "fail: $line"
}
say [expr {[llength $failures] ? "FAIL targets $name" : "PASS targets $name"}]
close $report
