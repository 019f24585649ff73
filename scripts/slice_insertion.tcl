# Slice clock insertion

# Usage: openroad -no_init -exit scripts/slice_insertion.tcl, with INSERTION_DB, INSERTION_SPEF (optional) and LIBS
read_db $::env(INSERTION_DB)
foreach library $::env(LIBS) {
    read_liberty $library
}
create_clock -name clk -period 909 [get_ports clk]
set_propagated_clock [all_clocks]
set_drive 0 [get_ports clk]
if {[info exists ::env(INSERTION_SPEF)] && $::env(INSERTION_SPEF) ne ""} {
    read_spef $::env(INSERTION_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Mean, least and greatest late arrival at the registers' clock pins
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        error "slice_insertion: no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
}
if {![llength $arrivals]} {
    error "slice_insertion: no register clock pins"
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
}
puts [format "slice_insertion: %d pins, mean %.1f ps, least %.1f ps, greatest %.1f ps" [llength $arrivals] \
    [expr {$total / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
