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
