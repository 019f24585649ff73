# Clock gate clones

# The tree builder hangs a gate on the tree early by the depth of the net behind it, and that time comes off the
# gate's enable (384 ps on the top's arbiter data gate in runs record 014). Each gate with more than
# CLONE_GATE_FANOUT clock sinks, or whose sinks spread over more than CLONE_GATE_SPAN um (width plus height
# of their box), is therefore split by recursive bisection of its sinks, and each group gets a clone of the gate at
# its centre, on the gate's clock, enable and test enable nets. Each gate then drives its group directly.

proc clone_gate_split {sinks limit span} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $sinks] <= $limit && ([llength $sinks] < 2 || $spread_x + $spread_y <= $span * $units)} {
        return [list $sinks]
    }
    set index [expr {$spread_x >= $spread_y ? 1 : 2}]
    set keyed {}
    foreach sink $sinks {
        lappend keyed [concat [list $sink] [lrange [$sink getAvgXY] 1 2]]
    }
    set sorted {}
    foreach entry [lsort -real -index $index $keyed] {
        lappend sorted [lindex $entry 0]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [clone_gate_split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [clone_gate_split [lrange $sorted $half end] $limit $span]]
}

proc clone_gate_centre {sinks} {
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $sinks]
    return [list [expr {int($sx / $count)}] [expr {int($sy / $count)}]]
}

proc clone_clock_gates {limit span {only {}}} {
    set block [ord::get_db_block]
    set gates 0
    set clones 0
    set made {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        if {[llength $only] && [lsearch -exact $only [$inst getName]] < 0} {
            continue
        }
        lappend made $inst
        set out [$inst findITerm GCLK]
        set net [$out getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $out && [$iterm getIoType] eq "INPUT"} {
                lappend sinks $iterm
            }
        }
        set groups [clone_gate_split $sinks $limit $span]

        # Move a gate that needs no clone beside its registers. Registers that a later step places, such as the top's
        # L2 port registers, left arbiter/input_gate 122 um from its five registers, whose clock then slewed by 181 ps
        # at SS, because nothing buffers a gate's output (trial t7p, runs record 028).
        if {[llength $groups] == 1} {
            set centre [clone_gate_centre $sinks]
            lassign [$out getAvgXY] found gate_x gate_y
            set units [$block getDbUnitsPerMicron]
            set distance [expr {abs($gate_x - [lindex $centre 0]) + abs($gate_y - [lindex $centre 1])}]
            if {[llength $sinks] && $distance > $span * $units / 2} {
                $inst setLocation {*}$centre
                puts [format "clone_gates: %s moved %.1f um to its %d sinks" [$inst getName] \
                    [expr {$distance / double($units)}] [llength $sinks]]
            }
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            error "clone_gates: [$net getName] reaches a port"
        }
        set inputs {}
        foreach pin {CLK ENA SE} {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                error "clone_gates: [$inst getName]/$pin has no net"
            }
            lappend inputs $pin [$iterm getNet]
        }
        # The gate keeps the first group and moves to its centre
        $inst setLocation {*}[clone_gate_centre [lindex $groups 0]]
        set count 0
        foreach group [lrange $groups 1 end] {
            incr count
            set name "[$inst getName]_clone_$count"
            # The clone goes into the gate's own module, on the module nets of its inputs as well, so that the
            # hierarchy stays whole
            set clone [odb::dbInst_create $block [$inst getMaster] $name 0 [$inst getModule]]
            foreach {pin input} $inputs {
                [$clone findITerm $pin] connect $input
                set modnet [[$inst findITerm $pin] getModNet]
                if {$modnet ne "NULL"} {
                    [$clone findITerm $pin] connect $modnet
                }
            }
            set gated [odb::dbNet_create $block "[$net getName]_clone_$count"]
            $gated setSigType CLOCK
            [$clone findITerm GCLK] connect $gated
            foreach sink $group {
                $sink disconnect
                $sink connect $gated
            }
            $clone setLocation {*}[clone_gate_centre $group]
            $clone setPlacementStatus PLACED
            lappend made $clone
            incr clones
        }
        incr gates
        puts [format "clone_gates: %s, %d sinks, %d gates" [$inst getName] [llength $sinks] [llength $groups]]
    }
    puts "clone_gates: cloned $gates clock gates into $clones more (at most $limit sinks a gate, spread over at most $span um)"
    return $made
}

# Find the gates whose enable an input port reaches within the cycle. Such a gate in the slice sits early on the tree
# by the depth of the tree below it, and that time comes off the port's budget: the fill beat gate missed setup by
# 92.6 ps at the slice's tree stage (runs record 026).
proc port_fed_gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        # Walk back from the enable through combinational cells to ports and registers
        set pending [list [[$inst findITerm ENA] getNet]]
        set seen {}
        set fed 0
        while {[llength $pending] && !$fed} {
            set pending [lassign $pending net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && ![regexp {^(clk|scan_en|test_mode|scan_in.*)$} [$bterm getName]]} {
                    set fed 1
                }
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
                continue
            }
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
        }
        if {$fed} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Find the gates whose clock sinks spread over more than a span (width plus height of their box, um). The tree
# builder hangs such a gate high by the depth of the wide tree below it, and that tree's leaves arrive far apart:
# with its fill take registered, the slice's fill beat gate (256 registers over 186.5 um) was no longer fed from a
# port and so no longer split, and the registers spread over 85.0 ps at SS against 55.1 ps split (variants s7 and
# s8, runs record 028; runs records 026 and 029).
proc wide_gates {span} {
    set found {}
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set out [$inst findITerm GCLK]
        set net [$out getNet]
        if {$net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $out && [$iterm getIoType] eq "INPUT"} {
                lassign [$iterm getAvgXY] present x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$spread > $span * $units} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Clone every gate, or only those fed from a port (and those spread wide) where the level says so
set only {}
if {[info exists ::env(CLONE_GATE_PORT_FED)] && $::env(CLONE_GATE_PORT_FED)} {
    set only [port_fed_gates]
    puts "clone_gates: [llength $only] clock gates take an input port into their enable: [join $only {, }]"
    if {![llength $only]} {
        error "clone_gates: CLONE_GATE_PORT_FED is set, but no clock gate takes an input port"
    }
    if {[info exists ::env(CLONE_GATE_SPREAD)]} {
        set wide [wide_gates $::env(CLONE_GATE_SPREAD)]
        puts "clone_gates: [llength $wide] clock gates clock registers spread over more than $::env(CLONE_GATE_SPREAD) um:\
            [join $wide {, }]"
        foreach name $wide {
            if {[lsearch -exact $only $name] < 0} {
                lappend only $name
            }
        }
    }
}
set made [clone_clock_gates $::env(CLONE_GATE_FANOUT) $::env(CLONE_GATE_SPAN) $only]

# Give every gate the drive to clock its group without a tree of its own, where the level names a stronger gate
if {[info exists ::env(CLONE_GATE_MASTER)]} {
    set master [[ord::get_db] findMaster $::env(CLONE_GATE_MASTER)]
    if {$master eq "NULL"} {
        error "clone_gates: no cell $::env(CLONE_GATE_MASTER)"
    }
    set resized 0
    foreach inst $made {
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr resized
        }
    }
    puts "clone_gates: $resized clock gates now $::env(CLONE_GATE_MASTER)"
}
