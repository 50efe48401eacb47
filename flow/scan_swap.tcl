# Every plain flip-flop becomes the scan flip-flop of the same drive and
# threshold voltage. The scan cell has QN only, like the plain one, and
# keeps the instance name, so that registers still match the RTL. The reset
# synchronizers' flops have an asynchronous reset, which no scan cell has,
# and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 901 "no scan flip-flop for $master"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable

    # Until the chains are stitched after global placement, each scan input
    # reads the flop's own data input, so that no input floats.
    [$scan_inst findITerm SI] connect [dict get $nets D]
    incr swapped
}

utl::info FLW 902 "$swapped flip-flops swapped for scan flip-flops"

# Exceptions that named a replaced instance were dropped with it, so the
# constraints are read again for the new ones.
read_sdc $::env(LAYOUT_SDC)
