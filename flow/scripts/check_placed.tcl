# Placed design checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set failures 0

# Fail an object query that finds nothing while a mode's constraints are read
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [original_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

# Read every mode's constraints, the functional mode last
foreach sdc $::env(CHECK_SDC_FILES) {
    puts "check_placed: reading $sdc"
    set ::unmatched {}
    source $sdc
    foreach query $::unmatched {
        puts "check_placed: FAIL $sdc: $query matches nothing"
        incr failures
    }
}

# Report endpoints and register clocks left without a constraint in the functional mode.
# Shift mode is not judged here, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
    puts "check_placed: FAIL unconstrained endpoints or unclocked registers"
    incr failures
}

# Check the legality of every cell
if {[catch {check_placement -verbose} message]} {
    puts "check_placed: FAIL check_placement: $message"
    incr failures
}

# Check each macro: fixed, inside the core, unrotated
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {![$inst isFixed] || !$inside || [$inst getOrient] ni {R0 MY}} {
        puts "check_placed: FAIL macro [$inst getName] [$inst getPlacementStatus] [$inst getOrient] inside=$inside"
        incr failures
    }
}

# Count supply pins on no net
set floating 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr floating
        }
    }
}
puts "check_placed: $floating supply pins unconnected"
if {$floating} {
    incr failures
}

if {$failures} {
    puts "check_placed: FAIL ($failures)"
    exit 1
}
puts "check_placed: PASS"
