# Scan chain stitching by location

set block [ord::get_db_block]

# Order flops in a serpentine over rows of the given height, so that each link is short
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Put the second stage of each synchronizer right behind its first, so that no chain ends on a first stage
proc keep_synchronizers {ordered} {
    set seconds {}
    foreach inst $ordered {
        if {[string match *second_stage* [$inst getName]]} {
            dict set seconds [$inst getName] $inst
        }
    }
    set result {}
    foreach inst $ordered {
        set name [$inst getName]
        if {[dict exists $seconds $name]} {
            continue
        }
        lappend result $inst
        set partner [string map {first_stage second_stage} $name]
        if {$partner ne $name && [dict exists $seconds $partner]} {
            lappend result [dict get $seconds $partner]
        }
    }
    return $result
}

# Return the net on a port or an output pin, creating one where none is
proc net_of {block term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Link one chain from scan_in[index] through the flops to scan_out[index]
proc stitch {block index flops} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    set previous [net_of $block $input "scan_in_$index"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # Drive scan_out from the last flop, and drop the tie cell that held it
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach term [$old getITerms] {
            set cell [$term getInst]
            if {[string match TIE* [[$cell getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $cell
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    puts "scan_stitch: chain $index has [llength $flops] flops"
}

# Split the scan flops between the ring chain and the core chains
set core {}
set ring {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[info exists ::env(SCAN_RING_INSTANCES)] && [string match $::env(SCAN_RING_INSTANCES) [$inst getName]]} {
        lappend ring $inst
    } else {
        lappend core $inst
    }
}

# Stitch the core chains in equal shares of the serpentine
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set ordered [keep_synchronizers [serpentine $core $band]]
set chains $::env(SCAN_CORE_CHAINS)
set share [expr {([llength $ordered] + [llength $chains] - 1) / [llength $chains]}]
set start 0
foreach index $chains {
    set end [expr {$start + $share - 1}]
    while {$end + 1 < [llength $ordered] && [string match *first_stage* [[lindex $ordered $end] getName]]} {
        incr end
    }
    stitch $block $index [lrange $ordered $start $end]
    set start [expr {$end + 1}]
}

# Stitch the ring chain
if {[llength $ring]} {
    stitch $block $::env(SCAN_RING_CHAIN) [keep_synchronizers [serpentine $ring $band]]
}
