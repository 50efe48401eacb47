# The delay lines were set on placement estimates, which the routed clock
# tree beats by some tens of ps. On the routed layout, with extracted
# wires, stages are added or removed by each line's miss over the delay of
# one stage, and the stages next to the port and to the levelled pins are
# tuned. The changed nets are then routed again, and setup and hold
# repaired, as the registers of the top moved against those of the lanes.
source $::env(FLOW_DIR)/clock_arrival.tcl
source $::env(FLOW_DIR)/rtmr/delay_line.tcl
set block [ord::get_db_block]

# The lines are set on OpenRCX's parasitics of the routed layout, which
# sign-off reads too. The router's own extraction gave the trunk's nets 12
# to 20% less capacitance, mostly coupling, which put every tx_clk sink
# 13 to 18 ps earlier than sign-off times it (runs/clock_2_1.rst).
proc rcx_parasitics {} {
    set def $::env(RESULTS_DIR)/5_2_clock_eco.def
    set spef $::env(RESULTS_DIR)/5_2_clock_eco.spef
    write_def $def
    set lefs [concat $::env(TECH_LEF) [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(ADDITIONAL_LEFS)]
    exec env RCX_DEF=$def RCX_SPEF=$spef RCX_LEFS=$lefs RCX_RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules \
        $::env(EXTRACTION_EXE) -no_splash -no_init -threads 1 -exit $::env(FLOW_DIR)/rcx_spef.tcl \
        > $::env(LOG_DIR)/5_2_clock_eco_rcx.log 2>@1
    read_spef $spef
}

# wires of every net at a stage, a levelled pin or a buffer of the free
# branch go, and are routed anew
proc reroute {block} {
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clock_delay* $name] || [string match gates_delay* $name] || [string match lanes_delay* $name]} {
            lappend nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
        }
    }
    foreach side {gates lanes} {
        foreach iterm [delay_line::ends $block $side] {
            lappend nets [$iterm getNet]
        }
    }
    foreach buffer [delay_line::free_buffers $block] {
        lappend nets [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_eco_drc.rpt -verbose 0
}

rcx_parasitics
delay_line::report $block
set first [lindex [delay_line::stages $block] 0]
lassign [dict values [clock_arrival [get_pins [$first getName]/A] slow]] input
lassign [dict values [clock_arrival [get_pins [$first getName]/Y] slow]] output
set stage_delay [expr {([lindex $output 0] + [lindex $output 1] - [lindex $input 0] - [lindex $input 1]) / 2}]

# Stages to add or remove: the port's line overshoots by less than a stage,
# which its strong stages then take back, and the levelling line takes the
# nearest number, on the side that is early.
if {[delay_line::miss] < 0} {
    set port_count [expr {int(ceil(-[delay_line::miss] / $stage_delay))}]
} else {
    set port_count [expr {-int(floor([delay_line::miss] / $stage_delay))}]
}
set level_count [expr {int(round([delay_line::offset] / $stage_delay))}]
utl::info FLW 966 [format "routed: lanes %+.1f ps, top's registers %+.1f ps from them, %.1f ps a stage: %+d stages at the port, %+d at the lanes" \
    [delay_line::miss] [delay_line::offset] $stage_delay $port_count $level_count]

set even_counts [delay_line::even_counts $block $stage_delay]
utl::info FLW 967 "routed: the lanes' clock pins take $even_counts stages to even them out"

if {$port_count != 0 || $level_count != 0 || [tcl::mathfunc::max {*}$even_counts] > 0} {
    global_route -start_incremental
    foreach iterm [delay_line::ends $block lanes] count $even_counts {
        for {set step 0} {$step < $count} {incr step} {
            delay_line::pin_add $block $iterm lanes
        }
    }
    set early [expr {$level_count > 0 ? "lanes" : "gates"}]
    set late [expr {$level_count > 0 ? "gates" : "lanes"}]
    for {set step 0} {$step < abs($level_count)} {incr step} {
        if {[delay_line::branch_count $block $late]} {
            delay_line::branch_remove $block $late
        } else {
            delay_line::branch_add $block $early
        }
    }
    for {set step 0} {$step < abs($port_count)} {incr step} {
        if {$port_count > 0} {
            delay_line::add $block
        } else {
            delay_line::remove $block
        }
    }
    reroute $block
    rcx_parasitics
}

global_route -start_incremental
delay_line::even_tune $block
delay_line::level_tune $block
delay_line::tune $block
delay_line::free_tune $block 1
reroute $block
rcx_parasitics
delay_line::report $block

# The repair may not change the clock tree, whose lines are now set.
foreach inst [$block getInsts] {
    foreach pattern {clkbuf* clock_delay* gates_delay* lanes_delay* clock_buffer_* lane_branch_* lane_clock*} {
        if {[string match $pattern [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
# Port budgets refer to the register nearest the mean arrival, which the
# lines have just moved, so the constraints are read again before repair.
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_timing_helper
reroute $block
