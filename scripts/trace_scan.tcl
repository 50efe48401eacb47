foreach library $::env(TRACE_LIBS) {
    read_liberty $library
}
foreach netlist $::env(TRACE_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TRACE_TOP)

set report [open $::env(TRACE_REPORT) w]
set errors {}

proc error_line {text} {
    lappend ::errors $text
}

# the leaf pin or input port that drives a pin's net, across the hierarchy
proc net_driver {pin} {
    if {[get_property -quiet $pin direction] eq "output" && [llength [get_ports -quiet [get_full_name $pin]]]} {
        set net [get_nets [get_full_name $pin]]
    } else {
        set net [get_nets -of_objects $pin]
    }
    set iterator [$net connected_pin_iterator]
    set drivers {}
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_top_level_port]} {
            if {[get_property $other direction] eq "input"} {
                lappend drivers $other
            }
        } elseif {[$other is_leaf] && [$other is_driver]} {
            lappend drivers $other
        }
    }
    $iterator finish
    if {[llength $drivers] != 1} {
        error "[get_full_name $pin] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc single_input {cell} {
    get_pins -of_objects $cell -filter "direction==input"
}

# the clock port behind a register, through clock gates, buffers and inverters
proc clock_port {flop} {
    set pin [get_pins -of_objects $flop -filter "name==CLK"]
    while 1 {
        set driver [net_driver $pin]
        if {[$driver is_top_level_port]} {
            return [get_full_name $driver]
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^ICG} $master]} {
            set pin [get_pins -of_objects $cell -filter "name==CLK"]
        } elseif {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
            set pin [single_input $cell]
        } else {
            return "$master [get_full_name $cell]"
        }
    }
}

# chains 2i and 2i+1 belong to lane i, on tx_clk and its receive clock, and the others to the top on tx_clk
proc expected_clock {chain lanes} {
    if {$chain < 2 * $lanes} {
        return [expr {$chain % 2 ? "rx_clk[expr {$chain / 2}]" : "tx_clk"}]
    }
    return tx_clk
}

set scan_flops {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {^SDF[HL]x} [get_property $cell ref_name]]} {
        dict set scan_flops [get_full_name $cell] ""
    }
}
set lanes [llength [get_cells -quiet -filter "is_hierarchical==1" *]]

set plusargs {}
set chained 0
set outputs [get_ports scan_out*]
puts $report [format "%-6s %-8s %-9s %-10s %s" chain flops inverted clock "first and last flop"]
foreach port [lsort -dictionary [lmap port $outputs {get_full_name $port}]] {
    if {![regexp {\[(\d+)\]$} $port -> chain]} {
        error_line "scan output $port has no index"
        continue
    }
    set input "scan_in\[$chain\]"
    set length 0
    set inversions 0
    set clocks {}
    set pin [get_ports $port]
    set first ""
    set last ""
    while 1 {
        set driver [net_driver $pin]
        if {[$driver is_top_level_port]} {
            if {[get_full_name $driver] ne $input} {
                error_line "chain $chain starts at [get_full_name $driver], not at $input"
            }
            break
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set pin [single_input $cell]
            continue
        }
        if {[regexp {^(BUF|CKBUF|HB)} $master]} {
            set pin [single_input $cell]
            continue
        }
        if {![dict exists $scan_flops $name]} {
            error_line "chain $chain passes $master $name, which is no scan flop"
            break
        }
        if {[dict get $scan_flops $name] ne ""} {
            error_line "chain $chain meets $name a second time, first on chain [dict get $scan_flops $name]"
            break
        }
        dict set scan_flops $name $chain
        if {$last eq ""} {
            set last $name
        }
        set first $name
        incr length
        # the scan flop's only output is QN
        incr inversions
        dict set clocks [clock_port $cell] 1
        set pin [get_pins -of_objects $cell -filter "name==SI"]
    }
    set clock [join [dict keys $clocks] ,]
    set wanted [expected_clock $chain $lanes]
    if {$length > 0 && $clock ne $wanted} {
        error_line "chain $chain is clocked by $clock, not by $wanted alone"
    }
    incr chained $length
    set inverted [expr {$inversions % 2}]
    puts $report [format "%-6s %-8d %-9s %-10s %s" $chain $length [expr {$inverted ? "yes" : "no"}] $clock "$first, $last"]
    lappend plusargs "+chain_length$chain=$length" "+chain_inverted$chain=$inverted"
}
lappend plusargs "+chains=[llength $outputs]"

set unchained [lmap {name chain} $scan_flops {expr {$chain eq "" ? $name : [continue]}}]
if {[llength $unchained]} {
    error_line "[llength $unchained] scan flops are on no chain, such as [lindex $unchained 0]"
}
puts $report "scan flops: [dict size $scan_flops], on chains: $chained"
foreach line $errors {
    puts $report "fail: $line"
}
puts $report [expr {[llength $errors] ? "FAIL chains" : "PASS chains"}]
close $report

set channel [open $::env(TRACE_PLUSARGS) w]
puts $channel [join $plusargs \n]
close $channel

if {[llength $errors]} {
    exit 1
}
