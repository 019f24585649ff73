# Slice clock insertion

# Usage: openroad -no_init -exit scripts/slice_insertion.tcl, with INSERTION_DB, INSERTION_SPEF (optional) and
# either LIBS or INSERTION_CORNER (slow, fast or typ; the kit's cells of that corner and SRAM_LIB)
proc finish {text} {
    puts "slice_insertion: FAIL $text"
    exit 1
}

# Cell views of one corner
set corner [expr {[info exists ::env(INSERTION_CORNER)] ? $::env(INSERTION_CORNER) : "slow"}]
if {[info exists ::env(LIBS)] && $::env(LIBS) ne ""} {
    set libraries $::env(LIBS)
} else {
    if {![dict exists {slow SS fast FF typ TT} $corner]} {
        finish "unknown corner $corner"
    }
    set process [dict get {slow SS fast FF typ TT} $corner]
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries {}
    foreach group {AO INVBUF OA SEQ SIMPLE} date {211120 220122 211120 220123 211120} {
        foreach vt {L R SL} {
            set stem $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib
            set found [glob -nocomplain $stem $stem.gz]
            if {![llength $found]} {
                finish "missing $stem"
            }
            lappend libraries [lindex $found 0]
        }
    }
    lappend libraries [expr {[info exists ::env(SRAM_LIB)] ? $::env(SRAM_LIB) : "build/flow/views/fakeregfile_128x64.lib"}]
}
foreach library $libraries {
    if {![file readable $library]} {
        finish "missing $library"
    }
    read_liberty $library
}
if {![file readable $::env(INSERTION_DB)]} {
    finish "missing $::env(INSERTION_DB)"
}
read_db $::env(INSERTION_DB)

# Clock at the slice's pin, no driver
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

# Late arrival at the clock pins of flops and of SRAM banks, kept apart. The bank's view makes only rclk a register
# clock pin, so both of its clock pins are taken by name.
set flops {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        finish "no arrival at [get_full_name $pin]"
    }
    lappend flops $arrival
}
set banks {}
foreach bank [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    foreach name {rclk wclk} {
        set arrival [get_property [get_pins [get_full_name $bank]/$name] arrival_max_rise]
        if {$arrival eq ""} {
            finish "no arrival at [get_full_name $bank]/$name"
        }
        lappend banks $arrival
    }
}
if {![llength $flops]} {
    finish "no register clock pins"
}

# Mean, spread and tails of each group
proc describe {label arrivals} {
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    set low [lindex $arrivals [expr {int(0.05 * ($count - 1))}]]
    set high [lindex $arrivals [expr {int(0.95 * ($count - 1))}]]
    puts [format "slice_insertion: %s %s %d pins, mean %.1f ps, least %.1f ps, greatest %.1f ps, 5%% to 95%% %.1f to %.1f ps" \
        $::corner $label $count [expr {$total / $count}] [lindex $arrivals 0] [lindex $arrivals end] $low $high]
}
describe flops $flops
if {[llength $banks]} {
    describe banks $banks
}
describe all [concat $flops $banks]
