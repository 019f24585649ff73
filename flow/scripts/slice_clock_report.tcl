# Slice clock tree report

set start [clock seconds]

proc say {text} {
    puts "slice_clock: \[[expr {[clock seconds] - $::start}] s\] $text"
}

proc require {label name} {
    if {$name eq "" || ![file readable $name]} {
        puts "slice_clock: FAIL missing $label: $name"
        exit 2
    }
    return $name
}

proc average {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Arrival midway between early and late, as the port budgets count it
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "slice_clock: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

set corner $::env(SLICE_CLOCK_CORNER)
if {$corner ni {SS TT FF}} {
    puts "slice_clock: FAIL corner $corner is none of SS, TT and FF"
    exit 2
}
set database [require database $::env(SLICE_CLOCK_DB)]
set project [file normalize [file join [file dirname [info script]] ../..]]
set sdc [require constraints [expr {[info exists ::env(SLICE_CLOCK_SDC)] ? $::env(SLICE_CLOCK_SDC) : "$project/flow/sdc/depth_slice.func.sdc"}]]
set sram_lib [require "SRAM view" [expr {[info exists ::env(SRAM_LIB)] ? $::env(SRAM_LIB) : "$project/build/flow/views/fakeregfile_128x64.lib"}]]
set slew_limit 60.0
say "$database at $corner"

# Read the corner's cells and the SRAM view
suppress_msg 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} date {211120 220122 211120 220123 211120} {
    foreach vt {L R SL} {
        set stem $library_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
        set found [glob -nocomplain $stem $stem.gz]
        read_liberty [require Liberty [lindex [concat $found $stem] 0]]
    }
}
read_liberty $sram_lib
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Refuse a database without a tree: there the clock port still drives the gates and SRAMs itself
set port_net [[$block findBTerm clk] getNet]
set direct 0
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$master isSequential]} {
        incr direct
    }
}
if {$direct} {
    puts "slice_clock: FAIL no clock tree: the clk port drives $direct clock gates, registers or SRAMs itself"
    exit 2
}

# Time with the functional constraints on the built tree, wires estimated from placement
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set ::clock_tree_built 1
read_sdc $sdc
source $project/flow/scripts/layer_parasitics.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
set window [expr {0.05 * $period}]

# Sort the clock sinks into registers and SRAM clock pins
set registers {}
set sram_pins {}
set srams {}
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    dict set registers [get_full_name $pin] [list [arrival $pin] [slew $pin]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend srams [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {[llength [get_property $pin clocks]]} {
            dict set sram_pins [get_full_name $pin] [list [arrival $pin] [slew $pin]]
        }
    }
}
if {![dict size $registers] || ![dict size $sram_pins]} {
    puts "slice_clock: FAIL found [dict size $registers] register and [dict size $sram_pins] SRAM clock pins"
    exit 2
}

# Register arrivals
set times [lsort -real [lmap {name entry} $registers {lindex $entry 0}]]
set mean [average $times]
say [format "%s registers %d, arrival mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" $corner [llength $times] \
    $mean [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
set outside [llength [lmap time $times {if {abs($time - $mean) <= $window} continue; set time}]]
say [format "%s registers over %.2f ps from the mean: %d" $corner $window $outside]

# SRAM clock pins against the register mean
set offsets {}
foreach {name entry} $sram_pins {
    lassign $entry time pin_slew
    lappend offsets [expr {$time - $mean}]
    say [format "%s SRAM %s at %.1f ps, %+.1f ps from the register mean, slew %.1f ps" $corner $name $time \
        [expr {$time - $mean}] $pin_slew]
}
set offsets [lsort -real $offsets]
say [format "%s SRAM clock pins %d, %+.1f to %+.1f ps from the register mean" $corner [llength $offsets] \
    [lindex $offsets 0] [lindex $offsets end]]

# Registers on port paths: walk the logic from the inputs and back from the outputs to the first sequential cells,
# leaving out the clock and the ports held constant
proc port_registers {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] in {0 1}} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set pending [list $net]
        set seen [dict create [$net getName] 1]
        while {[llength $pending]} {
            set pending [lassign $pending current]
            foreach iterm [$current getITerms] {
                if {$forward == [$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    dict set found [string map {\\ {}} [$inst getName]] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || $forward != [$other isOutputSignal] || [dict exists $seen [$next getName]]} {
                        continue
                    }
                    dict set seen [$next getName] 1
                    lappend pending $next
                }
            }
        }
    }
    return $found
}
set port_registers [port_registers $block]
set spread {}
foreach {name entry} $registers {
    if {[dict exists $port_registers [file dirname $name]]} {
        lappend spread [list [expr {[lindex $entry 0] - $mean}] $name]
    }
}
set spread [lsort -real -index 0 $spread]
set over [llength [lmap item $spread {if {abs([lindex $item 0]) <= $window} continue; set item}]]
say [format "%s port registers %d, %+.1f to %+.1f ps from the mean, %d over %.2f ps" $corner [llength $spread] \
    [lindex $spread 0 0] [lindex $spread end 0] $over $window]
foreach item [concat [lrange $spread 0 2] [lrange $spread end-2 end]] {
    say [format "%s port register %+.1f ps %s" $corner {*}$item]
}

# Clock pin slew
set slews [lsort -real -decreasing -index 0 [lmap {name entry} $registers {list [lindex $entry 1] $name}]]
set over [llength [lmap item $slews {if {[lindex $item 0] <= $slew_limit} continue; set item}]]
say [format "%s register clock slew worst %.1f ps at %s, %d pins over %.0f ps" $corner {*}[lindex $slews 0] $over \
    $slew_limit]

# Clock sinks whose driver stands across a bank: their wire must climb over the bank or go round it
source $project/flow/scripts/slice_clock_banks.tcl
bank_columns $block
set across 0
set across_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found sink_x sink_y
        if {[crosses_bank $driver_x $driver_y $sink_x $sink_y]} {
            incr across
            dict incr across_nets [$net getName]
        }
    }
}
say "$corner clock sinks across a bank from their driver: $across on [dict size $across_nets] nets\
    [lrange [dict keys $across_nets] 0 4]"

# Timing at the SRAMs and overall. Each search frees the paths of the one before, so read them at once.
proc worst {label args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        puts "slice_clock: FAIL no $label path"
        exit 2
    }
    set path [lindex $paths 0]
    format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
set sram_inputs [get_pins -of_objects $srams -filter "direction==input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction==output"]
foreach side {max min} label {setup hold} {
    set into [worst "$label into the SRAMs" -to $sram_inputs -path_delay $side]
    set from [worst "$label out of the SRAMs" -through $sram_outputs -path_delay $side]
    say "$corner SRAM $label slack: into the banks $into, out of the banks $from"
}
set failing 0
foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 0} {
        incr failing
    }
}
say "$corner SRAM input pins failing hold: $failing of [llength $sram_inputs]"
say [format "%s worst slack setup %.1f ps, hold %.1f ps" $corner [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
