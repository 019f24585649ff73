# Cells of a database by class

set database $::env(CLASS_DB)
if {![file readable $database]} {
    puts "cell_classes: FAIL missing database $database"
    exit 1
}
puts "cell_classes: reading $database"
read_db $database
set block [ord::get_db_block]

# Name prefixes that the flow's steps give the cells they insert
set classes {
    clock_tree {clkbuf_ clkload delaybuf_}
    hold_repair {hold}
    setup_repair {place rebuffer split wire max_length}
    port_buffer {input output}
}

# Sort standard cells with signal pins; taps, fillers, decaps and macros go apart
set count [dict create logic 0 clock_tree 0 hold_repair 0 setup_repair 0 port_buffer 0 physical 0 macro 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        dict incr count [expr {[$master isBlock] ? "macro" : "physical"}]
        continue
    }
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        dict incr count physical
        continue
    }
    set name [$inst getName]
    set class logic
    # Count a buffer on a clock net with the tree, whatever its name: the slice's gate delays and lifts
    # (slice_clock.tcl) drive clock nets under names of their own
    if {![string match ICG* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set class clock_tree
            }
        }
    }
    dict for {candidate prefixes} $classes {
        if {$class ne "logic"} {
            break
        }
        foreach prefix $prefixes {
            if {[string match "${prefix}*" $name]} {
                set class $candidate
                break
            }
        }
        if {$class ne "logic"} {
            break
        }
    }
    dict incr count $class
}

# Report, with the placed total that excludes physical cells and macros
set placed 0
dict for {class number} $count {
    puts [format "cell_classes: %-13s %7d" $class $number]
    if {$class ni {physical macro}} {
        incr placed $number
    }
}
puts [format "cell_classes: %-13s %7d" placed $placed]
if {$placed == 0} {
    puts "cell_classes: FAIL no standard cells in $database"
    exit 1
}
puts "cell_classes: PASS"
