# The SRAM view without its placeholder power tables and leakage, so that
# the power of each SRAM is the specification's figure alone.
lassign $argv source target

set input [open $source]
set output [open $target w]
set depth 0
while {[gets $input line] >= 0} {
    if {$depth == 0 && [regexp {^\s*internal_power\s*\(} $line]} {
        set depth 1
        continue
    }
    if {$depth > 0} {
        set opened [expr {[string length $line] - [string length [string map {"\{" ""} $line]]}]
        set closed [expr {[string length $line] - [string length [string map {"\}" ""} $line]]}]
        incr depth [expr {$opened - $closed}]
        continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
        continue
    }
    puts $output $line
}
close $input
close $output
