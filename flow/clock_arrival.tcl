# Clock arrival at register clock pins, by the rising edge of their clock:
# {clock {early late}} of one pin at one corner, and the middle of early
# and late averaged over pins.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            set rise [lindex [[get_clocks $clock] waveform] 0]
            dict set found $clock [list [expr {$early - $rise}] [expr {$late - $rise}]]
        }
    }
    return $found
}

proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        dict for {clock times} [clock_arrival $pin $corner] {
            set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2}]
            incr count
        }
    }
    if {!$count} {
        return ""
    }
    return [expr {$sum / $count}]
}

# flip-flop clock pins of a clock, the SRAMs and lanes left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}
