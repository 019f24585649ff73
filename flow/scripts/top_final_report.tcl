# Before the top's final report

source [file join [file dirname [info script]] layer_rc.tcl]

# Keep the obstructions that the database reserves over the notch. The flow deletes every obstruction before it
# writes the DEF, and stops on these (ODB-1111), which an L-shaped die always has.
if {[info commands ::odb::dbObstruction_destroy_all] eq ""} {
    rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_all
    proc ::odb::dbObstruction_destroy {obstruction} {
        if {[$obstruction isSystemReserved]} {
            return
        }
        ::odb::dbObstruction_destroy_all $obstruction
    }
}

# Tie the supply pins of don't-touch cells too. global_connect skips a don't-touch cell (ODB-0383), and every
# buffer of the clock trunk is one, so their VDD and VSS pins stayed on no net.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts "top_final_report: supply pins tied on [llength $kept] don't-touch cells"
