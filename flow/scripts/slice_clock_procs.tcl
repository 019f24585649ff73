# Slice clock procedures shared by the tree stage (slice_clock.tcl) and the global route (slice_grt.tcl)

# Recognise tree buffers
proc tree_buffer {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    set input [$inst findITerm A]
    expr {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"}
}

# Recognise the builder's dummy loads, which drive nothing
proc dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![clock_gate $inst]}
}

proc plain {name} {
    string map {\\ {}} $name
}

proc tidy {name} {
    string map {\\ {} [ _ ] {} . _ / _} $name
}

proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]
}

proc distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc clock_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Insert a buffer ahead of a pin
proc buffer_ahead {block iterm master name} {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [new_buffer $block $master $name $x $y]
    [$buffer findITerm A] connect $net
    set output [clock_net $block "${name}_net"]
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    return $buffer
}

# Read a late arrival at the slow corner, the first loaded
proc late_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set value [get_property [get_pins $name] arrival_max_rise]
    if {$value eq ""} {
        error "slice_clock: no clock arrival at $name"
    }
    return $value
}

# Collect the registers' late arrivals by name
proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc average {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Follow a clock pin up through tree buffers to a clock gate
proc gated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[clock_gate $inst]} {
            return 1
        }
        if {![tree_buffer $inst]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Bring the registers that no gate clocks up to a target arrival with stages ahead of their clock pins, estimating
# the wires from PARASITICS (placement or global_routing). New stages are named PREFIX_<register>_<stage>.
proc lift_ungated {block target half_stage parasitics prefix} {
    set ungated {}
    foreach inst [$block getInsts] {
        if {[register $inst] && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL" \
            && ![gated [$inst findITerm CLK]]} {
            lappend ungated [$inst findITerm CLK]
        }
    }
    estimate_parasitics -$parasitics
    set lifted 0
    foreach iterm $ungated {
        set name [tidy [[$iterm getInst] getName]]
        for {set stage 0} {$stage < 8} {incr stage} {
            set error [expr {[late_arrival $iterm] - $target}]
            if {$error >= -$half_stage} {
                break
            }
            # On global routes each stage is routed at once, since repair refuses nets without routes (EST-0104)
            if {$parasitics eq "global_routing"} {
                global_route -start_incremental
            }
            buffer_ahead $block $iterm BUFx2_ASAP7_75t_L "${prefix}_${name}_$stage"
            incr lifted
            if {$parasitics eq "global_routing"} {
                detailed_placement
                global_route -end_incremental -allow_congestion
            }
            estimate_parasitics -$parasitics
        }
        puts [format "slice_clock: ungated %s at %+.1f ps from the registers' mean" [plain [[$iterm getInst] getName]] \
            [expr {[late_arrival $iterm] - $target}]]
    }
    puts "slice_clock: $lifted stages ahead of [llength $ungated] ungated registers"
    return $lifted
}
