# Every port that switches gets a buffer of its own at its pin where the
# port buffering of global placement left none: the scan ports, which were
# tied or unused then, and any other that it passed by. Clock ports feed
# their trees instead.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc port_buffered {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return 0
    }
    return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

set added 0
set moved 0
set inputs_at_pins [expr {[info exists ::env(INPUT_BUFFERS_AT_PINS)] && $::env(INPUT_BUFFERS_AT_PINS)}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    if {[llength [$net getITerms]] == 0} {
        continue
    }

    # a partition's input buffer goes to its pin, so that the block's timing
    # view sees the pin's load where the parent's timing sees it
    if {[port_buffered $net]} {
        if {$inputs_at_pins && [$bterm getIoType] eq "INPUT"} {
            set buffer [[lindex [$net getITerms] 0] getInst]
            set master [$buffer getMaster]
            set pin [$bterm getBBox]
            set core [$block getCoreArea]
            set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
            $buffer setLocation $x $y
            incr moved
        }
        continue
    }

    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }

    # at the pin, inside the core
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
}
utl::info FLW 951 "$added port buffers added"
utl::info FLW 952 "$moved input buffers moved to their pins"

# the new buffers join the supply nets now, not only at a later stage
global_connect
