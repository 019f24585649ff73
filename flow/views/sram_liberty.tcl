# SRAM timing view without power

lassign $argv source target
puts "sram_liberty: $source -> $target"

set input [open $source r]
set lines [split [read $input] "\n"]
close $input

# Drop the kit's placeholder power tables, because sign-off adds the specification's macro power on top of them
set kept {}
set depth 0
set dropped 0
foreach line $lines {
    if {$depth > 0} {
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        continue
    }
    if {[regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
        set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        incr dropped
        continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}

# Write the copy
file mkdir [file dirname $target]
set output [open $target w]
puts -nonewline $output [join $kept "\n"]
close $output
puts "sram_liberty: dropped $dropped power groups, wrote [llength $kept] lines"
