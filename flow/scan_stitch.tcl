# Scan chains by location, one or more for each clock port, as
# SCAN_CHAINS lists them ({port {chain ..}} pairs). The flops of a port are
# split into equal parts by x, one for each chain. A chain runs south
# through the western half of its part and north again through the eastern
# half, so that it starts and ends near the scan pins on the north edge.
# No chain ends on a synchronizer's first stage.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through clock gates and buffers
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# snake through bands of 5 um, north to south or south to north
proc scan_snake {flops southwards} {
    set band_height [expr {5.0 * $::scan_micron}]
    set keyed {}
    foreach flop $flops {
        set box [$flop getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set band [expr {int($y / $band_height)}]
        if {$southwards} {
            set band [expr {-$band}]
        }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set ::scan_micron $micron
set flops_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend flops_of [scan_clock_port [$inst findITerm CLK]] $inst
}

set stitched 0
dict for {port chains} $::env(SCAN_CHAINS) {
    if {![dict exists $flops_of $port]} {
        utl::error FLW 911 "no scan flop on clock port $port"
    }
    set by_x [lmap flop [dict get $flops_of $port] {
        list [[$flop getBBox] xMin] $flop
    }]
    set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
    set part [expr {int(ceil(double([llength $by_x]) / [llength $chains]))}]

    foreach chain $chains {
        set flops [lrange $by_x 0 [expr {$part - 1}]]
        set by_x [lrange $by_x $part end]
        set half [expr {[llength $flops] / 2}]
        set order [concat [scan_snake [lrange $flops 0 [expr {$half - 1}]] 1] \
                       [scan_snake [lrange $flops $half end] 0]]

        # a first stage may not drive the scan output
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![string match *stage1_reg* [[lindex $order $last] getName]]} {
                break
            }
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop $order {
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [scan_output_net $block $flop]
        }

        # the scan output leaves its tie cell for the last flop
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {[llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                $iterm disconnect
                set driving 0
                foreach other [$driver getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set driving 1
                    }
                }
                if {!$driving} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $tied
        }

        utl::info FLW 912 "scan chain $chain on $port: [llength $order] flops, last [[lindex $order end] getName]"
        incr stitched [llength $order]
    }
}

set unstitched [expr {[llength [concat {*}[dict values $flops_of]]] - $stitched}]
if {$unstitched} {
    utl::error FLW 913 "$unstitched scan flops are on no listed clock port"
}
