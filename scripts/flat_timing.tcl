# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
if {![info exists ::report_name]} {
    set ::report_name ${mode}_$corner
    set ::check_name flat_timing
    set ::label "$mode $corner"
}
set report [open $out/$::report_name.rpt w]
set failures {}

set start [clock seconds]

proc say {text} {
    upvar #0 report report
    puts "$::check_name: \[[expr {[clock seconds] - $::start}] s\] $text"
    puts $report $text
    flush $report
}

proc fail {text} {
    upvar #0 failures failures
    lappend failures $text
    say "FAIL $text"
}

proc require {label name} {
    if {![file readable $name]} {
        say "FAIL missing $label: $name"
        puts "$::check_name: $::label FAIL missing input"
        exit 2
    }
    return $name
}

proc input_file {variable default} {
    set name [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}]
    return [require $variable $name]
}

set slice_netlist [input_file SLICE_NETLIST ""]
set top_netlist [input_file TOP_NETLIST ""]
set slice_spef [input_file SLICE_SPEF ""]
set top_spef [input_file TOP_SPEF ""]
set sram_lib [input_file SRAM_LIB build/flow/views/fakeregfile_128x64.lib]
set sdc [input_file FLAT_SDC flow/sdc/depth_unit.$mode.sdc]
set expected_slices [expr {[info exists ::env(FLAT_SLICES)] ? $::env(FLAT_SLICES) : 8}]
say "$mode mode, $corner corner"
say "slice netlist $slice_netlist, SPEF $slice_spef"
say "top netlist $top_netlist, SPEF $top_spef"
say "constraints $sdc"

# Standard cells of one corner, dated as in the platform's configuration
suppress_msg 1212
set process [dict get {slow SS fast FF typ TT} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} date {211120 220122 211120 220123 211120} {
    foreach vt {L R SL} {
        set stem $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib
        set found [glob -nocomplain $stem $stem.gz]
        read_liberty [require Liberty [expr {[llength $found] ? [lindex $found 0] : $stem}]]
    }
}
read_liberty $sram_lib

# Design, slices as modules
say "reading netlists"
read_verilog $slice_netlist
read_verilog $top_netlist
link_design depth_unit
set slices [get_cells -quiet -filter "ref_name == depth_slice" *]
set slice_names {}
foreach slice $slices {
    lappend slice_names [get_full_name $slice]
}
set slice_names [lsort $slice_names]
say "[llength $slice_names] slice copies: $slice_names"
if {[llength $slice_names] != $expected_slices} {
    fail "found [llength $slice_names] slice copies, expected $expected_slices"
}

# Parasitics, one SPEF a slice copy
say "reading parasitics"
read_spef $top_spef
foreach name $slice_names {
    read_spef -path $name $slice_spef
}

# Constraints with the port budgets of the built tree
say "reading constraints"
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}

say "checking annotation"

# Count unannotated drivers that have loads; a driver with no load has no wire to extract
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "unparsed parasitic annotation report"
    set listed -1
    set partial -1
}
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "NULL"} {
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] eq "wire"} {
                    incr loads
                }
            }
            $edges finish
        }
    }
    if {$pin ne "NULL" && $loads == 0} {
        incr dangling
    } else {
        incr unannotated
        if {$unannotated <= 20} {
            say "unannotated: $name"
        }
    }
}
say "parasitics: $listed unannotated drivers ($dangling without loads), $partial partially annotated"
if {$unannotated > 0 || $partial != 0} {
    fail "$unannotated unannotated drivers with loads, $partial partially annotated"
}

# Stop before timing when the design was not read whole, since its slack would mean nothing
if {[llength $failures]} {
    puts "$::check_name: $::label FAIL before timing: [join $failures {; }]"
    exit 1
}

# Stop here when another check only needs the loaded design
if {[info exists ::flat_load_only]} {
    return
}

# Count register clock pins that no clock reaches in this mode
set clocked {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set clocked [get_full_name $pin] 1
    }
}
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
    incr registers
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
say "$registers register and macro clock pins, [llength $unclocked] without a clock"
if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins get no clock, such as [lindex $unclocked 0]"
}

# Overall slack
set time_unit [sta::unit_scale_abbrev_suffix time]
if {$time_unit ne "ps"} {
    fail "time unit $time_unit, but the constraints are in ps"
}
set figures {}
foreach {check side} {setup max hold min} {
    say "$check slack"
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    say [format "%s overall: WNS %.1f, TNS %.1f %s, %d violating endpoints" $check $worst $total $time_unit $count]
    dict set figures $check overall [list $worst $total $count]
    if {$worst < 0} {
        fail [format "%s WNS %.1f %s at %d endpoints" $check $worst $time_unit $count]
    }
}

# Paths through a slice's boundary pins, worst per endpoint, in one search for setup and hold
say "paths across slice boundaries"
set boundary [get_pins -of_objects $slices]
set ends [find_timing_paths -path_delay min_max -through $boundary -group_path_count 1000000 -endpoint_path_count 1]
set crossing [dict create setup {worst 1e30 total 0.0 paths 0 violating {} path {}} \
    hold {worst 1e30 total 0.0 paths 0 violating {} path {}}]
foreach end $ends {
    set check [dict get {max setup min hold} [$end min_max]]
    set slack [sta::time_sta_ui [$end slack]]
    dict with crossing $check {
        incr paths
        if {$slack < $worst} {
            set worst $slack
            set path $end
        }
        set endpoint [get_full_name [$end pin]]
        if {$slack < 0 && ![dict exists $violating $endpoint]} {
            dict set violating $endpoint 1
            set total [expr {$total + $slack}]
        }
    }
}
foreach check {setup hold} {
    dict with crossing $check {
        if {$paths == 0} {
            fail "$check: no path crosses a slice boundary"
            set worst 0.0
        }
        say [format "%s across slice boundaries: WNS %.1f, TNS %.1f %s, %d violating endpoints of %d" \
            $check $worst $total $time_unit [dict size $violating] $paths]
        dict set figures $check crossing [list $worst $total [dict size $violating]]
    }
}

# Worst paths for the record; the crossing ones first, because a new search frees them
sta::redirect_string_begin
foreach check {setup hold} {
    set path [dict get $crossing $check path]
    if {$path ne ""} {
        sta::report_path_end $path
    }
}
puts $report "\nWorst setup and hold paths across a slice boundary\n[sta::redirect_string_end]"
foreach {check side} {setup max hold min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count 10 -format end
    puts $report "\nWorst $check endpoints overall\n[sta::redirect_string_end]"
}

# Verdict
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lassign [dict get $figures setup overall] setup_worst setup_total setup_count
lassign [dict get $figures hold overall] hold_worst hold_total hold_count
lassign [dict get $figures setup crossing] setup_cross
lassign [dict get $figures hold crossing] hold_cross
set summary [format "flat_timing: %s %s setup WNS %.1f TNS %.1f (%d) cross %.1f hold WNS %.1f TNS %.1f (%d) cross %.1f %s %s" \
    $mode $corner $setup_worst $setup_total $setup_count $setup_cross \
    $hold_worst $hold_total $hold_count $hold_cross $time_unit $verdict]
puts $report $summary
close $report
puts $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
