# Clone each clock gate with more than CLONE_GATE_FANOUT clock sinks into gates near groups of its sinks.
#
# The tree builder gives a gated clock net a tree of its own and hangs the gate on the tree above, early by the whole
# depth of the gated subtree, so that the gate's enable loses that depth against the registers that launch it. Runs
# record 014 lost 384 ps so on the top's arbiter data gate. A clone drives one group of nearby sinks, so its subtree
# is shallow. Each clone takes the gate's clock, enable and test enable nets; the sinks are split by recursive
# bisection at the median of their wider spread, and each gate goes to the centre of its group. The flow's detailed
# placement after the tree legalises the clones. Sourced from pre_cts.tcl after the SRAM and slice clock pins are off.

proc clone_gate_split {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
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
    return [concat [clone_gate_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [clone_gate_split [lrange $sorted $half end] $limit]]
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

proc clone_clock_gates {limit} {
    set block [ord::get_db_block]
    set gates 0
    set clones 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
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
        if {[llength $sinks] <= $limit} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            error "clone_gates: [$net getName] reaches a port"
        }
        set groups [clone_gate_split $sinks $limit]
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
            set clone [odb::dbInst_create $block [$inst getMaster] $name]
            foreach {pin input} $inputs {
                [$clone findITerm $pin] connect $input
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
            incr clones
        }
        incr gates
        puts [format "clone_gates: %s, %d sinks, %d gates" [$inst getName] [llength $sinks] [llength $groups]]
    }
    puts "clone_gates: cloned $gates clock gates into $clones more (at most $limit sinks a gate)"
}

clone_clock_gates $::env(CLONE_GATE_FANOUT)
