# ECO disturbance count

# Usage: openroad -no_init -exit scripts/eco_disturbance.tcl, with DISTURBANCE_BASE and DISTURBANCE_ECO naming the
# base's and the ECO's databases and DISTURBANCE_LIMIT the limit in percent (15 by default). Fill and tap cells are
# left out of every count, because the ECO places the fill again and never touches a tap.
set limit [expr {[info exists ::env(DISTURBANCE_LIMIT)] ? $::env(DISTURBANCE_LIMIT) : 15.0}]

proc read_cells {path} {
    if {![file exists $path]} {
        puts "eco_disturbance: $path is missing FAIL"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        puts "eco_disturbance: $path holds no design FAIL"
        exit 1
    }
    set cells [dict create]
    foreach inst [[$chip getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    puts "eco_disturbance: [dict size $cells] cells in $path"
    return $cells
}

set base [read_cells $::env(DISTURBANCE_BASE)]
set eco [read_cells $::env(DISTURBANCE_ECO)]
if {[dict size $base] == 0} {
    puts "eco_disturbance: the base has no cells FAIL"
    exit 1
}

# Compare cell by cell
set added 0
set moved 0
set resized 0
dict for {name now} $eco {
    if {![dict exists $base $name]} {
        incr added
        continue
    }
    lassign [dict get $base $name] master location orient
    if {$master ne [lindex $now 0]} {
        incr resized
    }
    if {$location ne [lindex $now 1] || $orient ne [lindex $now 2]} {
        incr moved
    }
}
set removed 0
dict for {name was} $base {
    if {![dict exists $eco $name]} {
        incr removed
    }
}

# Judge cells added and moved against the base's count
set share [expr {100.0 * ($added + $moved) / [dict size $base]}]
puts "eco_disturbance: added $added, moved $moved, resized $resized, removed $removed"
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "eco_disturbance: added and moved %d of %d base cells, %.2f%% against %.1f%% %s" \
    [expr {$added + $moved}] [dict size $base] $share $limit $verdict]
if {$verdict ne "PASS"} {
    exit 1
}
