# Slice timing view and abstract

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Drive the clock port ideally, because the model would count the port's driving cell into every arc
set_drive 0 [get_ports clk]
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement

# Write one corner a session, so that each view keeps its own clock-to-output
write_timing_model -scene $::env(CORNERS) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# Drop the clock tree path from a view of a slice that has no tree yet. The unbuffered clock net would add
# about 1.8 ns of insertion, while the top is still timed with an ideal clock.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
    set input [open $view r]
    set lines [split [read $input] "\n"]
    close $input
    set kept {}
    set group {}
    set depth 0
    foreach line $lines {
        if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {$depth > 0} {
            lappend group $line
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            if {$depth == 0 && ![string match *clock_tree_path* [join $group]]} {
                lappend kept {*}$group
            }
            continue
        }
        lappend kept $line
    }
    set output [open $view w]
    puts -nonewline $output [join $kept "\n"]
    close $output
}
