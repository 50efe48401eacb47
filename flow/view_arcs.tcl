# Setup and hold arcs of a timing view against each input's capture clock.
# The view writer relates every input to the clock port that its capture
# clock comes from, and gives each arc as the data path less the capture
# latency plus the register's check, without clock uncertainty. The level
# above then applies the port clock's uncertainty, where a divided capture
# clock has more, and a bound with -ignore_clock_latency still finds the
# capture latency counted as a credit inside the arc. The procs below give
# each arc the uncertainty of its capture clock beyond that of the port
# clock, and take the latency out of the arcs of bounded inputs, so that the
# level above times each input as flat timing does.

set view_arcs_folder [file dirname [file normalize [info script]]]

# inputs bounded by set_max_delay -ignore_clock_latency from ports alone
proc view_bounded_inputs {paths} {
    set names {}
    foreach path $paths {
        set channel [open $path]
        set command ""
        while {[gets $channel line] >= 0} {
            if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
                continue
            }
            append command $line \n
            if {[string index [string trimright $line] end] eq "\\" || ![info complete $command]} {
                continue
            }
            if {[regexp {^\s*set_max_delay\s} $command] && [regexp {\s-ignore_clock_latency\M} $command]
                    && [regexp {\s-from\s} $command] && ![regexp {\s-(to|through)\s} $command]} {
                foreach {- list} [regexp -all -inline {get_ports\s+(\{[^\}]*\}|[^\]\s]+)} $command] {
                    lappend names {*}[string trim $list "{}"]
                }
            }
            set command ""
        }
        close $channel
    }
    lsort -unique $names
}

# the clock port of each clock, a divided one through its source pin
proc view_clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            dict set ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
        }
    }
    set roots [dict values $ports]
    foreach clock [all_clocks] {
        if {[dict exists $ports [get_name $clock]]} {
            continue
        }
        set found {}
        foreach source [get_property $clock sources] {
            foreach start [get_fanin -to $source -flat -startpoints_only] {
                if {[get_full_name $start] in $roots} {
                    lappend found [get_full_name $start]
                }
            }
        }
        set found [lsort -unique $found]
        if {[llength $found] != 1} {
            error "clock [get_name $clock] comes from [llength $found] clock ports"
        }
        dict set ports [get_name $clock] [lindex $found 0]
    }
    return $ports
}

# {type clock} -> endpoint -> slack of the worst paths that each clock captures
proc view_capture_slacks {} {
    set slacks {}
    foreach clock [all_clocks] {
        foreach {delay type} {max setup_rising min hold_rising} {
            if {[catch {find_timing_paths -to $clock -path_delay $delay -group_path_count 1000 -endpoint_path_count 1} paths]} {
                continue
            }
            foreach path $paths {
                set end [get_full_name [get_property $path endpoint]]
                if {[get_name [get_property $path endpoint_clock]] eq [get_name $clock] && [llength [get_pins -quiet $end]]} {
                    dict set slacks [list $type [get_name $clock]] $end [get_property $path slack]
                }
            }
        }
    }
    return $slacks
}

# Each input's margins, keyed by {pin port type edge}, as {model target
# endpoint}: model is the largest figure over its endpoints as the writer
# counts it, target the same with the capture clock's uncertainty beyond
# the port clock's, or without the capture latency on a bounded input. The
# input delays must be left out of the constraints. Setup exceptions from
# the inputs are taken off, and every clock's uncertainty is left at zero.
proc view_input_margins {inputs bounded} {
    set clock_ports [view_clock_ports]
    set periods {}
    set port_clocks {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            dict set periods [dict get $clock_ports [get_name $clock]] [get_property $clock period]
            dict set port_clocks [dict get $clock_ports [get_name $clock]] [get_name $clock]
        }
    }
    foreach port $inputs {
        catch {unset_path_exceptions -setup -from $port}
    }

    # The port clocks that each input reaches a capture clock of, with every
    # port clock on every input at once. A worst path of such a run may start
    # on a clock unrelated to its capture clock, so the margins come from a
    # run for each port clock below.
    set start [clock seconds]
    set masters [lmap clock [all_clocks] {expr {[get_property $clock is_generated] ? [continue] : $clock}}]
    set add {}
    foreach clock $masters {
        set_input_delay 0 -clock $clock {*}$add $inputs
        set add -add_delay
    }
    set reached {}
    foreach port $inputs {
        foreach delay {max min} {
            foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
                set capture [get_name [get_property $path endpoint_clock]]
                if {[dict exists $clock_ports $capture]} {
                    dict set reached [dict get $clock_ports $capture] [get_full_name $port] 1
                }
            }
        }
    }
    foreach clock $masters {
        unset_input_delay -clock $clock $inputs
    }

    # each input against each port clock that it reaches, with the
    # constraints' uncertainty
    set slacks {}
    foreach clock $masters {
        set related [dict get $clock_ports [get_name $clock]]
        if {![dict exists $reached $related]} {
            continue
        }
        set_input_delay 0 -clock $clock $inputs
        foreach port $inputs {
            set name [get_full_name $port]
            if {![dict exists $reached $related $name]} {
                continue
            }
            foreach edge {rise fall} {
                foreach {delay type} {max setup_rising min hold_rising} {
                    foreach path [find_timing_paths -${edge}_from $port -path_delay $delay \
                            -group_path_count 100000 -endpoint_path_count 1] {
                        set capture [get_name [get_property $path endpoint_clock]]
                        set end [get_full_name [get_property $path endpoint]]
                        if {[llength [get_ports -quiet $end]] || ![dict exists $clock_ports $capture]
                                || [dict get $clock_ports $capture] ne $related} {
                            continue
                        }
                        dict set slacks [list $name $related $type $edge] $end \
                            [list [get_property $path slack] $capture [get_property $path endpoint_clock_pin]]
                    }
                }
            }
        }
        unset_input_delay -clock $clock $inputs
    }
    puts "inputs timed after [expr {[clock seconds] - $start}] s"

    # Each clock's uncertainty, from the worst paths that it captures timed
    # again without: the largest change, since the paths under a bound that
    # ignores clock latency take none.
    set before [view_capture_slacks]
    puts "capture clocks timed after [expr {[clock seconds] - $start}] s"
    set_clock_uncertainty 0 [all_clocks]
    set after [view_capture_slacks]
    set uncertainty {}
    dict for {key ends} $before {
        dict for {end slack} $ends {
            if {[dict exists $after $key $end]} {
                set change [expr {[dict get $after $key $end] - $slack}]
                if {![dict exists $uncertainty {*}$key] || $change > [dict get $uncertainty {*}$key]} {
                    dict set uncertainty {*}$key $change
                }
            }
        }
    }

    set margins {}
    dict for {key ends} $slacks {
        lassign $key name related type edge
        set own_clock [dict get $port_clocks $related]
        if {![dict exists $uncertainty $type $own_clock]} {
            error "no $type path ends on $own_clock, so its uncertainty is unknown"
        }
        set own [dict get $uncertainty $type $own_clock]
        set model ""
        set target ""
        set target_end ""
        dict for {end figures} $ends {
            lassign $figures slack capture clock_pin
            set constrained [expr {$type eq "setup_rising" ? [dict get $periods $related] - $slack : -$slack}]
            if {![dict exists $uncertainty $type $capture]} {
                error "no $type path ends on $capture, so its uncertainty is unknown"
            }
            set figure [expr {$constrained - [dict get $uncertainty $type $capture]}]
            if {$type eq "setup_rising" && $name in $bounded} {
                set wanted [expr {$figure + [get_property $clock_pin arrival_min_rise]}]
            } else {
                set wanted [expr {$constrained - $own}]
            }
            if {$model eq "" || $figure > $model} {
                set model $figure
            }
            if {$target eq "" || $wanted > $target} {
                set target $wanted
                set target_end $end
            }
        }
        dict set margins $key [list $model $target $target_end]
    }
    return $margins
}

# Adds each offset, keyed by {pin port type edge}, to every value of that
# arc's table in the view, and fails where the view lacks the arc. The arcs
# named in flat lose their dependence on the clock pin's transition first,
# since a bound that ignores clock latency leaves no clock path in them:
# each takes its values at zero transition there.
proc view_offset_arcs {path offsets flat} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    # the variables of each table template
    set variables {}
    set template ""
    foreach line $lines {
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
            dict set variables $template {}
        } elseif {$template ne "" && [regexp {^\s*variable_\d\s*:\s*(\w+)} $line -> variable]} {
            dict lappend variables $template $variable
        } elseif {[string match *\}* $line]} {
            set template ""
        }
    }

    set pin ""
    set related ""
    set type ""
    set key ""
    set table {}
    set applied {}
    set out {}
    foreach line $lines {
        if {$key ne ""} {
            lappend table $line
            if {[string match {*);*} $line]} {
                lappend out {*}[view_table_lines $table [dict get $offsets $key] \
                    [expr {[dict exists $flat $key] ? [lsearch [dict get $variables $template] related_pin_transition] : -1}]]
                dict set applied $key 1
                set key ""
            }
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
            if {[dict exists $offsets [list $pin $related $type $edge]]} {
                set key [list $pin $related $type $edge]
                set table {}
            }
        }
        lappend out $line
    }
    foreach key [dict keys $offsets] {
        if {![dict exists $applied $key]} {
            error "the view has no [lindex $key 2] [lindex $key 3] arc of [lindex $key 0] from [lindex $key 1]"
        }
    }
    set channel [open $path.part w]
    puts -nonewline $channel [join $out \n]
    close $channel
    file rename -force $path.part $path
}

# The lines of one table, from its values to its end, with the offset added
# to every value. Where axis is 0 or 1, the values along that axis (the
# clock pin's transition) are replaced by the first.
proc view_table_lines {lines offset axis} {
    set text [join $lines \n]
    set rows {}
    foreach {- row} [regexp -all -inline {"([-0-9.eE+, ]+)"} $text] {
        lappend rows [lmap value [split $row ,] {string trim $value}]
    }
    if {$axis == 0 && [llength $rows] > 1} {
        set rows [lrepeat [llength $rows] [lindex $rows 0]]
    } elseif {$axis == 1 || ($axis == 0 && [llength $rows] == 1)} {
        set rows [lmap row $rows {lrepeat [llength $row] [lindex $row 0]}]
    }
    set result {}
    set index 0
    foreach line $lines {
        set shifted ""
        while {[regexp -indices {"[-0-9.eE+, ]+"} $line range]} {
            lassign $range first last
            set values [lmap value [lindex $rows $index] {format %.3f [expr {$value + $offset}]}]
            append shifted [string range $line 0 $first] [join $values ,] \"
            set line [string range $line [expr {$last + 1}] end]
            incr index
        }
        lappend result $shifted$line
    }
    return $result
}

# Each setup and hold arc of the view set at zero transition to its target,
# by the same amount over its whole table, with a log line for every arc
# that moves by 0.5 ps or more.
proc view_capture_arcs {path cell inputs bounded} {
    source [file join $::view_arcs_folder .. scripts liberty_reader.tcl]
    set margins [view_input_margins $inputs $bounded]
    lassign [liberty_view_figures $path $cell] written
    set offsets {}
    set flat {}
    set worst 0.0
    dict for {key figures} $margins {
        lassign $figures model target end
        lassign $key name related type edge
        set view_key [list $name $related $type - $edge]
        if {![dict exists $written $view_key]} {
            error "$name $type $edge from $related: the view has no arc"
        }
        set difference [expr {[dict get $written $view_key] - $model}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
        }
        set offset [expr {$target - [dict get $written $view_key]}]
        if {$type eq "setup_rising" && $name in $bounded} {
            dict set flat $key 1
            dict set offsets $key $offset
        } elseif {abs($offset) >= 0.005} {
            dict set offsets $key $offset
        }
        if {abs($offset) >= 0.5} {
            puts [format "arc %s %s %s from %s: %+.2f ps, to %s" $name $type $edge $related $offset $end]
        }
    }
    puts [format "arcs: %d of %d moved, the view as written within %.2f ps of this timer's figures" \
        [dict size $offsets] [dict size $margins] $worst]
    view_offset_arcs $path $offsets $flat
}
