# Timing view and abstract of a level

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "3_place"}]
set output [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(RESULTS_DIR)}]
file mkdir $output
load_design $stage.odb $stage.sdc

# Read the extracted parasitics of a routed level, else estimate them from the placement
set built [expr {[string index $stage 0] >= 4}]
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {[string index $stage 0] >= 5} {
    error "views: $spef is missing"
} else {
    estimate_parasitics -placement
}
if {$built} {
    set_propagated_clock [all_clocks]
}

# Drive the clock port ideally, because the model would count the port's driving cell into every arc
foreach port {clk ring_clk} {
    if {[llength [get_ports -quiet $port]]} {
        set_drive 0 [get_ports $port]
    }
}
set_clock_latency -source 0 [all_clocks]

# Write one corner a session, so that each view keeps its own clock-to-output
set view $output/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_timing_model -scene $::env(CORNERS) $view
write_abstract_lef -bloat_occupied_layers $output/$::env(DESIGN_NAME).lef
puts "views: $::env(DESIGN_NAME) $::env(CORNERS) from $stage into $output"

# Write the parent's copy of the abstract without the obstruction on the level's top routing layer. The global
# router closes the parent's top routing layer over any block that is obstructed on the layer below it, which left
# the top no track at all over a slice, so the parent blocks this layer over the block itself instead.
if {![info exists ::env(VIEW_DIR)]} {
    set input [open $output/$::env(DESIGN_NAME).lef r]
    set abstract [read $input]
    close $input
    set layer $::env(MAX_ROUTING_LAYER)
    set dropped [regsub -all "\n    LAYER $layer ;\n(     RECT \[^\n\]*\n)+" $abstract "\n" abstract]
    if {$dropped != 1} {
        error "views: found $dropped obstructions on $layer in the abstract, expected one"
    }
    set file [open $output/$::env(DESIGN_NAME)_parent.lef w]
    puts -nonewline $file $abstract
    close $file
    puts "views: $::env(DESIGN_NAME)_parent.lef leaves $layer to the parent"
}

# Drop the clock tree path from a view of a level that has no tree yet. The unbuffered clock net would add
# about 1.8 ns of insertion, while the top is still timed with an ideal clock.
if {!$built} {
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
    set file [open $view w]
    puts -nonewline $file [join $kept "\n"]
    close $file
}
