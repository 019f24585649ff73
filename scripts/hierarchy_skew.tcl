# Clock skew across the hierarchy

# Load the flat, annotated design in functional mode, where the clock gates pass the clock
set ::env(FLAT_MODE) func
set ::report_name skew_$::env(FLAT_CORNER)
set ::check_name hierarchy_skew
set ::label $::env(FLAT_CORNER)
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set target [expr {[info exists ::env(SKEW_TARGET)] ? $::env(SKEW_TARGET) : 100.0}]
set listed 5
set summary {}

proc group_of {name} {
    if {[regexp {^(slice_\d+)/} $name -> slice]} {
        return $slice
    }
    return top
}

foreach clock {clk ring_clk} {
    say "arrivals of $clock"

    # Arrival midway between early and late at every register and macro clock pin
    set arrivals {}
    set unclocked {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
    if {[llength $unclocked]} {
        fail "$clock has no arrival at [llength $unclocked] clock pins, such as [lindex $unclocked 0]"
    }
    if {![llength $arrivals]} {
        fail "$clock reaches no register"
        continue
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set earliest [lindex $arrivals 0 1]
    set latest [lindex $arrivals end 1]
    set spread [expr {$latest - $earliest}]
    say [format "%s: %d clock pins, arrival %.1f to %.1f ps, spread %.1f ps (target %.1f)" \
        $clock [llength $arrivals] $earliest $latest $spread $target]
    foreach entry [lrange $arrivals 0 [expr {$listed - 1}]] {
        say [format "%s earliest: %.1f ps %s" $clock [lindex $entry 1] [lindex $entry 0]]
    }
    foreach entry [lrange $arrivals end-[expr {$listed - 1}] end] {
        say [format "%s latest: %.1f ps %s" $clock [lindex $entry 1] [lindex $entry 0]]
    }

    # Mean arrival of each level
    set sums {}
    set counts {}
    foreach entry $arrivals {
        set group [group_of [lindex $entry 0]]
        dict set sums $group [expr {[dict exists $sums $group] ? [dict get $sums $group] + [lindex $entry 1] : [lindex $entry 1]}]
        dict incr counts $group
    }
    set means {}
    dict for {group sum} $sums {
        dict set means $group [expr {$sum / [dict get $counts $group]}]
    }
    set group_means [dict values $means]
    set mean_spread [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]
    foreach group [lsort -dictionary [dict keys $means]] {
        set offset [expr {[dict exists $means top] ? [dict get $means $group] - [dict get $means top] : 0.0}]
        say [format "%s mean: %-8s %6d pins, %.1f ps, %+.1f ps against the top" \
            $clock $group [dict get $counts $group] [dict get $means $group] $offset]
    }
    say [format "%s: spread of the levels' mean arrivals %.1f ps" $clock $mean_spread]

    if {$spread > $target} {
        fail [format "%s spread %.1f ps above %.1f ps" $clock $spread $target]
    }
    lappend summary [format "%s spread %.1f means %.1f" $clock $spread $mean_spread]
}

# Verdict
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set line "hierarchy_skew: $corner [join $summary {, }] ps, target $target ps $verdict"
puts $report $line
close $report
puts $line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
