# Slice clock tree after the tree builder

source [file join [file dirname [info script]] slice_clock_banks.tcl]
source [file join [file dirname [info script]] slice_clock_procs.tcl]

set block [ord::get_db_block]
set ::slice_units [expr {double([$block getDbUnitsPerMicron])}]
bank_columns $block
set_propagated_clock [all_clocks]

# Find the register clock pins below a gate
proc gate_registers {gate} {
    set found {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[tree_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[register $inst]} {
                lappend found "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# Trim each stage's drive to its target
proc trim_drives {stages} {
    set drives {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
        BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    set trials {}
    foreach drive $drives {
        foreach {stage pins target} $stages {
            $stage swapMaster [[ord::get_db] findMaster $drive]
        }
        estimate_parasitics -placement
        foreach {stage pins target} $stages {
            set mean [average [lmap pin $pins {get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_max_rise}]]
            dict set trials $stage $drive [expr {abs($mean - $target)}]
        }
    }
    foreach {stage pins target} $stages {
        set drive [lindex [lsort -real -index 1 [lmap {name value} [dict get $trials $stage] {list $name $value}]] 0 0]
        $stage swapMaster [[ord::get_db] findMaster $drive]
    }
}

# Take the banks' clock pins off the tree
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend pins $iterm
            $iterm disconnect
        }
    }
    if {![llength $pins]} {
        error "slice_clock: [$inst getName] has no clock pin on the tree"
    }
    dict set banks $inst $pins
}

# Cluster far sinks by reach and side
proc far_clusters {driver sinks reach} {
    set clusters {}
    while {[llength $sinks]} {
        set seed [lindex [lsort -real -decreasing -index 1 [lmap sink $sinks {list $sink [distance $driver $sink]}]] 0 0]
        lassign [$seed getAvgXY] found seed_x seed_y
        set members {}
        set rest {}
        foreach sink $sinks {
            lassign [$sink getAvgXY] found x y
            if {[distance $seed $sink] <= $reach && ![crosses_bank $seed_x $seed_y $x $y]} {
                lappend members $sink
            } else {
                lappend rest $sink
            }
        }
        lappend clusters $members
        set sinks $rest
    }
    return $clusters
}

# Let each gate of the stronger master clock its registers without a tree below it. The builder puts a buffer below
# even a gate of five registers, and that stage comes off a port-fed gate's enable.
if {[info exists ::env(CLONE_GATE_MASTER)]} {
    set flattened 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CLONE_GATE_MASTER)} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        set sinks {}
        set buffers {}
        set pending [list $output]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                if {[tree_buffer $sink]} {
                    lappend buffers $sink
                    if {[[$sink findITerm Y] getNet] ne "NULL"} {
                        lappend pending [[$sink findITerm Y] getNet]
                    }
                } else {
                    lappend sinks $iterm
                }
            }
        }
        if {![llength $buffers]} {
            continue
        }
        foreach buffer $buffers {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            if {$net ne "NULL" && $net ne $output} {
                foreach iterm [$net getITerms] {
                    $iterm disconnect
                }
                odb::dbNet_destroy $net
            }
        }
        foreach iterm $sinks {
            if {[$iterm getNet] ne $output} {
                $iterm disconnect
                $iterm connect $output
            }
        }
        incr flattened [llength $buffers]
    }
    puts "slice_clock: took $flattened tree buffers from below the gates of $::env(CLONE_GATE_MASTER)"
}

# Bring every tree buffer near its sinks and to their side of the banks. The builder legalises a buffer that lands on
# a bank to the bank's nearest edge, often the far one, and let one buffer drive registers 65 um away. Far sinks get
# a buffer of their own on the same input net, so the depth stays, and the passes repeat up the tree.
set reach [expr {20 * $::slice_units}]
set moved 0
set added 0
for {set pass 1} {$pass <= 6} {incr pass} {
    set changes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
            continue
        }
        set buffer [$driver getInst]
        lassign [$driver getAvgXY] found driver_x driver_y
        set near 0
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [dummy_load [$iterm getInst]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {[crosses_bank $driver_x $driver_y $x $y] \
                || ([register [$iterm getInst]] && [distance $driver $iterm] > $reach)} {
                lappend far $iterm
            } else {
                incr near
            }
        }
        if {![llength $far]} {
            continue
        }
        incr changes
        set clusters [far_clusters $driver $far $reach]
        if {!$near && [llength $clusters] == 1} {
            $buffer setLocation {*}[centre $far]
            incr moved
            continue
        }
        set input [[$buffer findITerm A] getNet]
        foreach sinks $clusters {
            incr added
            set copy [new_buffer $block [[$buffer getMaster] getName] "[$buffer getName]_side_$added" {*}[centre $sinks]]
            [$copy findITerm A] connect $input
            set side [clock_net $block "[$net getName]_side_$added"]
            [$copy findITerm Y] connect $side
            foreach sink $sinks {
                $sink disconnect
                $sink connect $side
            }
        }
    }
    puts "slice_clock: pass $pass changed $changes nets"
    if {!$changes} {
        break
    }
}
puts "slice_clock: $moved tree buffers moved and $added added near their sinks in $pass passes"
detailed_placement

# Move a gate's clock pin by whole levels: below buffers of its own, or up the tree
proc set_gate_level {block gate home level delays} {
    set clock [$gate findITerm CLK]
    foreach delay $delays {
        set output [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
    }
    $clock disconnect
    $clock connect $home
    set delays {}
    if {$level > 0} {
        for {set index 1} {$index <= $level} {incr index} {
            lappend delays [buffer_ahead $block $clock BUFx4_ASAP7_75t_L "[tidy [$gate getName]]_clock_delay_$index"]
        }
        return [list $level $delays]
    }
    set net $home
    set reached 0
    while {$reached > $level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr reached -1
    }
    $clock disconnect
    $clock connect $net
    list $reached $delays
}

# The net that a gate would reach by whole levels up the tree
proc upper_net {home level} {
    set net $home
    for {set reached 0} {$reached > $level} {incr reached -1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Count the gates that the balance has hung up onto a net
proc hung_gates {gates net} {
    set count 0
    dict for {gate entry} $gates {
        if {[lindex $entry 2] < 0 && [[$gate findITerm CLK] getNet] eq $net} {
            incr count
        }
    }
    return $count
}

# Count the sinks on the net that a gate would reach by whole levels up the tree
proc upper_sinks {home level} {
    expr {[llength [[upper_net $home $level] getITerms]] - 1}
}

# Balance the gates' registers to their common mean. The builder's own latency balance left the means of the gates'
# registers 81 ps apart at SS, so early gates get buffers ahead and late ones hang a level up. A gate hangs up only
# on a net of fewer than 16 sinks: in variant s3, 31 gates piled onto one delay buffer's net, whose stage then took
# 108 ps, and the gates below it ended 56 to 65 ps late (runs record 026).
set half_stage 10.0
set upper_limit 16
# A net of 16 sinks or more still takes up to 4 gates hung from below. With none, the latest gates of variant s9 stayed
# 40 to 48 ps after the mean on leaf nets of 2 to 5 sinks, whose parents the builder had given 16 or more (runs
# record 029).
set upper_extra 4
set gates {}
foreach inst [$block getInsts] {
    if {[clock_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        set pins [gate_registers $inst]
        if {[llength $pins]} {
            dict set gates $inst [list $pins [[$inst findITerm CLK] getNet] 0 {} {}]
        }
    }
}

# Every round times every gate again, since a gate that moves changes the load on the nets that it leaves and joins
# and so the arrival of the other gates there. A gate settles only when its next level has been tried, at the best
# level of its history. In variant s8 gates were settled for good once within half a stage, and after the later
# rounds' moves the gates' means lay from -38.3 to +50.9 ps about the registers' mean (runs record 029).
proc balance_gates {label rounds} {
    upvar 1 gates gates block block half_stage half_stage upper_limit upper_limit upper_extra upper_extra
    set settled {}
    set restarts {}
    dict for {gate entry} $gates {
        dict set gates $gate [lreplace $entry 4 4 {}]
        dict set restarts $gate 0
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [register_arrivals]
        set mean [average [dict values $arrivals]]
        set changes 0
        set worst 0.0
        dict for {gate entry} $gates {
            lassign $entry pins home level delays history
            set error [expr {[average [lmap pin $pins {dict get $arrivals $pin}]] - $mean}]
            set worst [expr {max($worst, abs($error))}]
            # A settled gate that other gates' moves have pushed over two half stages off starts again, with its
            # history cleared, at most twice
            if {[dict exists $settled $gate] && abs($error) > 2 * $half_stage && [dict get $restarts $gate] < 2} {
                dict unset settled $gate
                dict incr restarts $gate
                set history {}
            }
            if {[dict exists $settled $gate] || abs($error) <= $half_stage} {
                continue
            }
            dict set history $level $error
            set next [expr {$error < 0 ? $level + 1 : $level - 1}]
            if {$next < 0 && $next < $level && [upper_sinks $home $next] >= $upper_limit \
                && [hung_gates $gates [upper_net $home $next]] >= $upper_extra} {
                dict set settled $gate 1
                dict set gates $gate [list $pins $home $level $delays $history]
                continue
            }
            if {[dict exists $history $next]} {
                set next [lindex [lsort -real -index 1 [lmap {key value} $history {list $key [expr {abs($value)}]}]] 0 0]
                dict set settled $gate 1
            }
            if {$next == $level} {
                dict set gates $gate [list $pins $home $level $delays $history]
                continue
            }
            lassign [set_gate_level $block $gate $home $next $delays] reached delays
            if {$reached != $next} {
                dict set settled $gate 1
            }
            dict set gates $gate [list $pins $home $reached $delays $history]
            incr changes
        }
        puts [format "slice_clock: %s round %d, registers' mean %.1f ps, worst gate %.1f ps off it, %d gates moved" \
            $label $round $mean $worst $changes]
        if {!$changes} {
            break
        }
    }
}

# Report the gates whose registers lie over a stage from the registers' mean
proc report_gates {label} {
    upvar 1 gates gates
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set mean [average [dict values $arrivals]]
    set off 0
    dict for {gate entry} $gates {
        lassign $entry pins home level
        set error [expr {[average [lmap pin $pins {dict get $arrivals $pin}]] - $mean}]
        if {abs($error) > 20.0} {
            incr off
            puts [format "slice_clock: %s %s %+.1f ps, %d registers, level %d, clock net %s of %d sinks" $label \
                [$gate getName] $error [llength $pins] $level [[[$gate findITerm CLK] getNet] getName] \
                [expr {[llength [[[$gate findITerm CLK] getNet] getITerms]] - 1}]]
        }
    }
    puts "slice_clock: $label $off gates over 20 ps from the registers' mean"
}

balance_gates balance 8
report_gates balanced
set levels {}
dict for {gate entry} $gates {
    dict incr levels [lindex $entry 2]
}
puts "slice_clock: gates by levels off their place in the tree: [lsort -integer -stride 2 $levels]"

# Find the nets above the clock gates
proc gate_nets {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![clock_gate $inst]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [tree_buffer [$driver getInst]]} {
            dict set found [$net getName] $net
        }
    }
    dict values $found
}

# Build a bank's branch from its tap to the pins
proc build_branch {block bank tap pins masters end} {
    lassign [[$tap getFirstOutput] getAvgXY] found start_x start_y
    lassign $end end_x end_y
    set count [llength $masters]
    set input $tap
    set stages {}
    set nets {}
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {$count == 1 ? 1.0 : double($index) / ($count - 1)}]
        set x [expr {$start_x + $share * ($end_x - $start_x)}]
        set y [expr {$start_y + $share * ($end_y - $start_y)}]
        set stage [new_buffer $block [lindex $masters $index] "${bank}_clock_stage_$index" $x $y]
        [$stage findITerm A] connect $input
        set input [clock_net $block "${bank}_clock_$index"]
        [$stage findITerm Y] connect $input
        lappend stages $stage
        lappend nets $input
    }
    foreach pin $pins {
        $pin connect $input
    }
    list $stages $nets
}

proc remove_branch {branch pins} {
    lassign $branch stages nets
    foreach pin $pins {
        $pin disconnect
    }
    foreach stage $stages {
        odb::dbInst_destroy $stage
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

# Hang every bank on a branch of its own, tapped near it above the gates and sized to the registers' mean. On the
# builder's nets the banks' 25 fF clock pins slowed the balanced tree and were clocked 55 to 180 ps early at SS.
# The banks get no lead, because the fill data into them has about 10 ps of setup to spare at SS; their read data
# keeps over 180 ps of hold margin, and the hold repair meets the 50 ps hold at their inputs.
set taps [gate_nets $block]
set branches {}
dict for {inst pins} $banks {
    lassign [centre $pins] pin_x pin_y
    set box [$inst getBBox]
    set step [expr {int($::slice_units)}]
    set pin_x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $step : [$box xMax] + $step}]
    set best {}
    set best_distance 1e30
    foreach net $taps {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance && ![crosses_bank $x $y $pin_x $pin_y]} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "slice_clock: no tap for [$inst getName] on its side of the banks"
    }
    set bank [tidy [$inst getName]]
    set masters {BUFx12_ASAP7_75t_L}
    set end [list $pin_x $pin_y]
    dict set branches $bank [list $inst $pins $best $masters [build_branch $block $bank $best $pins $masters $end] $end]
}

# Size the branches by whole stages
set stage_master BUFx4_ASAP7_75t_L
estimate_parasitics -placement
set target [average [dict values [register_arrivals]]]
puts [format "slice_clock: registers' mean late arrival %.1f ps at SS" $target]
set history {}
set settled {}
for {set round 0} {$round < 10} {incr round} {
    set changes 0
    dict for {bank entry} $branches {
        if {[dict exists $settled $bank]} {
            continue
        }
        lassign $entry inst pins tap masters branch end
        set error [expr {[late_arrival [lindex $pins 0]] - $target}]
        set key [list [$tap getName] [llength $masters]]
        if {[dict exists $history $bank $key]} {
            set best [lindex [lsort -real -index 1 [lmap {setting value} [dict get $history $bank] \
                {list $setting [expr {abs($value)}]}]] 0 0]
            lassign $best tap_name stages
            set tap [$block findNet $tap_name]
            set masters [concat [lrepeat [expr {$stages - 1}] $stage_master] BUFx12_ASAP7_75t_L]
            dict set settled $bank 1
        } else {
            dict set history $bank $key $error
            if {abs($error) <= $half_stage} {
                dict set settled $bank 1
                continue
            }
            if {$error < 0} {
                set masters [linsert $masters 0 $stage_master]
            } elseif {[llength $masters] > 1} {
                set masters [lrange $masters 1 end]
            } else {
                set driver [[$tap getFirstOutput] getInst]
                set parent [[$driver findITerm A] getNet]
                if {![tree_buffer $driver] || [$parent getFirstOutput] eq "NULL"} {
                    dict set settled $bank 1
                    continue
                }
                set tap $parent
            }
        }
        remove_branch $branch $pins
        dict set branches $bank [list $inst $pins $tap $masters [build_branch $block $bank $tap $pins $masters $end] $end]
        incr changes
    }
    if {!$changes} {
        break
    }
    estimate_parasitics -placement
}

# Bring the registers that no gate clocks up to the mean with stages ahead of their clock pins. The reset register
# beside the rst_n pin hangs on a short leaf of the root tree and was clocked 54.3 ps before the registers' mean at
# SS in variant s5, over the port registers' 45.45 ps (runs record 026).
lift_ungated $block $target $half_stage placement clock_lift

# Legalise and trim the stage drives
detailed_placement
set stages {}
dict for {gate entry} $gates {
    lassign $entry pins home level delays
    if {[llength $delays]} {
        lappend stages [lindex $delays end] $pins $target
    }
}
dict for {bank entry} $branches {
    lassign $entry inst pins tap masters branch
    if {[llength $masters] > 1} {
        lappend stages [lindex $branch 0 0] [list "[plain [$inst getName]]/[[[lindex $pins 0] getMTerm] getName]"] $target
    }
}
trim_drives $stages

# Legalise and report the gates off the mean. A second balance here, after the banks' branches, moved gates whose
# delay stages had become a bank's tap, and the next repair crashed on the destroyed net (variant s10, runs record
# 029).
detailed_placement
report_gates final

# Report
estimate_parasitics -placement
set arrivals [register_arrivals]
set mean [average [dict values $arrivals]]
set means [lsort -real [lmap {gate entry} $gates {average [lmap pin [lindex $entry 0] {dict get $arrivals $pin}]}]]
puts [format "slice_clock: registers' mean %.1f ps at SS, gates' means %+.1f to %+.1f ps from it" $mean \
    [expr {[lindex $means 0] - $mean}] [expr {[lindex $means end] - $mean}]]
dict for {bank entry} $branches {
    lassign $entry inst pins tap masters branch
    set stage_names [lmap stage [lindex $branch 0] {[$stage getMaster] getName}]
    set arrival [late_arrival [lindex $pins 0]]
    puts [format "slice_clock: %s on %s through %s, %.1f ps, %+.1f ps from the registers' mean" [$inst getName] \
        [$tap getName] $stage_names $arrival [expr {$arrival - $mean}]]
}
global_connect
