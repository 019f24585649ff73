# Depth slice power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The M6 straps are the block's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core_low [expr {[[$block getCoreArea] xMin] / $units}]
set core_high [expr {[[$block getCoreArea] xMax] / $units}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set first [expr {$core_low + $strap_offset - $strap_width / 2}]
set pairs [expr {int(floor(($core_high - $pair_width - $first) / $strap_pitch)) + 1}]

# Leave out the regular M5 pair that stands within 1 um of the inner edge of the parent's band (PARENT_BAND, the M6
# obstruction of flow/scripts/pre_grt.tcl). Every slice wire that runs on M6 towards the pins drops to M4 at that
# edge, and with the pair's via stacks there the detailed route held six M3 and M4 violations against VDD and VSS at
# x = 174.1 to 174.4 um from its 21st iteration on (runs record 025). The row-end pair 1.3 um west of it (below)
# feeds those rows.
set skipped -1
if {[info exists ::env(PARENT_BAND)] && $::env(PARENT_BAND) > 0} {
    set edge [expr {[[$block getDieArea] xMax] / $units - $::env(PARENT_BAND)}]
    for {set index 0} {$index < $pairs} {incr index} {
        set low [expr {$first + $index * $strap_pitch}]
        if {$low - 1.0 < $edge && $edge < $low + $pair_width + 1.0} {
            set skipped $index
        }
    }
}
if {$skipped < 0} {
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset $strap_offset
} else {
    puts "slice_pdn: no regular M5 pair at x = [format %.3f [expr {$first + $skipped * $strap_pitch}]] um, at the band's inner edge"
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset $strap_offset -number_of_straps $skipped
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset [expr {$strap_offset + ($skipped + 1) * $strap_pitch}] -number_of_straps [expr {$pairs - $skipped - 1}]
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add a strap pair at each row end beside a bank that lies over 1 um from the regular pair. The rows cut short at a
# bank's halo were fed from one side only, and a clock buffer on the 4.4 um stub of VSS rail west of bank 1 dropped
# 9.1 mV where its VDD, on a full row, dropped 4.2 mV (runs record 024).
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] / $units < $core_high} {
        lappend row_ends [list west [expr {[$box xMax] / $units}]]
    }
    if {[$box xMin] / $units > $core_low} {
        lappend row_ends [list east [expr {[$box xMin] / $units}]]
    }
}
foreach row_end [lsort -unique $row_ends] {
    lassign $row_end side edge

    # Find the gap from the rail's end to the nearest regular pair on the row's side
    if {$side eq "west"} {
        set index [expr {int(floor(($edge - $pair_width - $first) / $strap_pitch))}]
        if {$index == $skipped} {
            incr index -1
        }
        set gap [expr {$edge - ($first + $index * $strap_pitch + $pair_width)}]
        set pair_low [expr {$edge - 0.1 - $pair_width}]
    } else {
        set index [expr {int(ceil(($edge - $first) / $strap_pitch))}]
        if {$index == $skipped} {
            incr index
        }
        set gap [expr {$first + $index * $strap_pitch - $edge}]
        set pair_low [expr {$edge + 0.1}]
    }
    if {$gap <= 1.0} {
        continue
    }
    set offset [expr {round(($pair_low + $strap_width / 2 - $core_low) * 1000) / 1000.0}]
    puts "slice_pdn: strap pair at x = [format %.3f $pair_low] um, the $side end of the rows at [format %.3f $edge] um was [format %.2f $gap] um from a strap"
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $offset \
        -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid: M5 straps across each bank, down to its M4 rails
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.5 1.08 1.5 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
