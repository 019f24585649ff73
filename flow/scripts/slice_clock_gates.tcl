# Slice clock gates by column

source [file join [file dirname [info script]] slice_clock_banks.tcl]

set block [ord::get_db_block]
set ::slice_units [expr {double([$block getDbUnitsPerMicron])}]
bank_columns $block

proc centre {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

# Put a gate at the centre of its registers, inside their column
proc place_gate {inst sinks span} {
    lassign [centre $sinks] x y
    lassign $span left right
    set x [expr {min(max($x, $left + $::slice_units), $right - 2 * $::slice_units)}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Give every clock gate the registers of one column. A clock wire from one column to another has to cross a bank or
# go round it, and such wires routed round on the lower layers with 162 ps of clock slew at TT in runs record 024.
# Registers in the central band go with the nearest column.
set moved 0
set cloned 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }

    # Group the registers by column
    set groups {}
    set spans {}
    set band {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output || [$iterm getIoType] ne "INPUT"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set column [column_of $x $y]
        if {[lindex $column 0] < 0} {
            lappend band $iterm
            continue
        }
        dict lappend groups [lindex $column 0] $iterm
        dict set spans [lindex $column 0] [lrange $column 1 2]
    }
    if {![dict size $groups]} {
        continue
    }
    foreach iterm $band {
        lassign [$iterm getAvgXY] found x y
        set best {}
        set best_distance 1e30
        dict for {key span} $spans {
            set distance [expr {abs($x - ([lindex $span 0] + [lindex $span 1]) / 2.0)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $key
            }
        }
        dict lappend groups $best $iterm
    }

    # Move a gate of one column to it, unless it stands there or in the band
    lassign [$inst getLocation] gate_x gate_y
    set gate_column [lindex [column_of $gate_x $gate_y] 0]
    if {[dict size $groups] == 1} {
        set key [lindex [dict keys $groups] 0]
        if {$gate_column >= 0 && $gate_column != $key} {
            place_gate $inst [dict get $groups $key] [dict get $spans $key]
            incr moved
            puts "slice_clock_gates: [$inst getName] moves to column $key of its [llength [dict get $groups $key]] registers"
        }
        continue
    }

    # Clone the gate for every column but its largest
    set order [lsort -integer -decreasing -index 1 [lmap {key sinks} $groups {list $key [llength $sinks]}]]
    set inputs {}
    foreach pin {CLK ENA SE} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            error "slice_clock_gates: [$inst getName]/$pin has no net"
        }
        lappend inputs $pin [$iterm getNet]
    }
    set main [lindex $order 0 0]
    place_gate $inst [dict get $groups $main] [dict get $spans $main]
    set part 0
    foreach entry [lrange $order 1 end] {
        set key [lindex $entry 0]
        incr part
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part_$part"]
        foreach {pin input} $inputs {
            [$clone findITerm $pin] connect $input
        }
        set gated [odb::dbNet_create $block "[$net getName]_part_$part"]
        $gated setSigType CLOCK
        [$clone findITerm GCLK] connect $gated
        foreach sink [dict get $groups $key] {
            $sink disconnect
            $sink connect $gated
        }
        place_gate $clone [dict get $groups $key] [dict get $spans $key]
        incr cloned
    }
    puts "slice_clock_gates: [$inst getName] drives [llength $order] columns:\
        [join [lmap entry $order {format "%d registers in column %d" [lindex $entry 1] [lindex $entry 0]}] {, }]"
}
global_connect
puts "slice_clock_gates: cloned $cloned gates and moved $moved, so that each gate drives one column"
