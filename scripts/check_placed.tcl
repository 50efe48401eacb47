foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(CHECK_ODB)

set failures 0

# legal cells and macros
if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failures
} else {
    puts "pass placement"
}

set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "FAIL macro [$inst getName] lies outside the die"
        incr failures
    }
    if {![$inst isFixed]} {
        puts "FAIL macro [$inst getName] is not fixed"
        incr failures
    }
}

# every supply pin on a net of its kind
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_pins} {
    incr failures
} else {
    puts "pass supply pins"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL grid $net: $message"
        incr failures
    } else {
        puts "pass grid $net"
    }
}

if {$failures} {
    puts "FAIL placed design: $failures problems"
    exit 1
}
puts "PASS placed design"
