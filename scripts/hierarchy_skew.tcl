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
    if {[regexp {^(slice_\d+)(/|$)} $name -> slice]} {
        return $slice
    }
    return top
}

foreach clock {clk ring_clk} {
    say "arrivals of $clock"

    # Arrival midway between early and late at every register and macro clock pin; the SRAM bank's view makes only
    # rclk a register clock pin, so its wclk is added by name
    set arrivals {}
    set unclocked {}
    set pins [all_registers -clock_pins -clock $clock]
    if {$clock eq "clk"} {
        foreach bank [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"] {
            lappend pins [get_pins [get_full_name $bank]/wclk]
        }
    }
    foreach pin $pins {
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
    set lows {}
    set highs {}
    foreach entry $arrivals {
        set group [group_of [lindex $entry 0]]
        set arrival [lindex $entry 1]
        dict set sums $group [expr {[dict exists $sums $group] ? [dict get $sums $group] + $arrival : $arrival}]
        dict incr counts $group
        dict set lows $group [expr {[dict exists $lows $group] ? min([dict get $lows $group], $arrival) : $arrival}]
        dict set highs $group [expr {[dict exists $highs $group] ? max([dict get $highs $group], $arrival) : $arrival}]
    }
    set means {}
    dict for {group sum} $sums {
        dict set means $group [expr {$sum / [dict get $counts $group]}]
    }
    set group_means [dict values $means]
    set mean_spread [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]
    foreach group [lsort -dictionary [dict keys $means]] {
        set offset [expr {[dict exists $means top] ? [dict get $means $group] - [dict get $means top] : 0.0}]
        say [format "%s mean: %-8s %6d pins, %.1f ps, %+.1f ps against the top, %.1f to %.1f ps" \
            $clock $group [dict get $counts $group] [dict get $means $group] $offset [dict get $lows $group] \
            [dict get $highs $group]]
    }
    say [format "%s: spread of the levels' mean arrivals %.1f ps" $clock $mean_spread]

    if {$spread > $target} {
        fail [format "%s spread %.1f ps above %.1f ps" $clock $spread $target]
    }
    lappend summary [format "%s spread %.1f means %.1f" $clock $spread $mean_spread]
}

# Port registers of the top: spread of their clocks around their own mean
say "port registers of clk"
set clocked {}
foreach pin [all_registers -clock_pins -clock clk] {
    dict set clocked [get_full_name $pin] 1
}
set port_registers {}
set ends {}
set searches 0
foreach {side patterns} {from {rast_* rop_ready* l2_req_credit l2_fill_* scan_in*}
                         to {rast_ready* rast_plane_ready rop_valid* rop_mask* l2_link_up l2_req_* scan_out*}} {
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            continue
        }
        if {[catch {find_timing_paths -$side $ports -path_delay max -group_path_count 100000 \
                -endpoint_path_count [expr {$side eq "from" ? 1 : 20}]} paths]} {
            fail "no paths $side $pattern: $paths"
            continue
        }
        incr searches
        foreach path $paths {
            lappend ends [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
        }
    }
}
set unread 0
foreach pin $ends {
    if {[catch {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            set name [get_full_name $cell]
            foreach clock_pin [get_pins -quiet -of_objects $cell] {
                if {[group_of $name] eq "top" && [dict exists $clocked [get_full_name $clock_pin]]} {
                    dict set port_registers $name $clock_pin
                }
            }
        }
    } message]} {
        if {[incr unread] == 1} {
            say "unread endpoint [get_full_name $pin]: $message"
        }
    }
}
if {$unread} {
    fail "$unread port path ends could not be read"
}
if {![dict size $port_registers]} {
    fail "no top register on a port path"
} else {
    set arrivals {}
    dict for {name pin} $port_registers {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set total 0.0
    foreach entry $arrivals {
        set total [expr {$total + [lindex $entry 1]}]
    }
    set port_mean [expr {$total / [llength $arrivals]}]
    set limit [expr {[info exists ::env(PORT_SPREAD)] ? $::env(PORT_SPREAD) : 45.45}]
    set outside 0
    foreach entry $arrivals {
        if {abs([lindex $entry 1] - $port_mean) > $limit} {
            incr outside
        }
    }
    set port_low [expr {[lindex $arrivals 0 1] - $port_mean}]
    set port_high [expr {[lindex $arrivals end 1] - $port_mean}]
    say [format "port registers: %d, mean %.1f ps, from %+.1f ps (%s) to %+.1f ps (%s), %d beyond %.2f ps of the mean" \
        [llength $arrivals] $port_mean $port_low [lindex $arrivals 0 0] $port_high [lindex $arrivals end 0] $outside $limit]
    lappend summary [format "port registers %+.1f to %+.1f" $port_low $port_high]
}

# Clock slew at the top's register clock pins
set worst_slew 0.0
set worst_pin ""
set over 0
set slew_limit [expr {[info exists ::env(CLOCK_SLEW)] ? $::env(CLOCK_SLEW) : 60.0}]
foreach pin [all_registers -clock_pins -clock clk] {
    if {[group_of [get_full_name $pin]] ne "top"} {
        continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew eq ""} {
        continue
    }
    if {$slew > $slew_limit} {
        incr over
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
say [format "clock slew at the top's register pins: worst %.1f ps at %s, %d over %.1f ps" $worst_slew $worst_pin $over $slew_limit]
lappend summary [format "top clock slew %.1f" $worst_slew]

# Verdict
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set line "hierarchy_skew: $corner [join $summary {, }] ps, target $target ps $verdict"
puts $report $line
close $report
puts $line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
