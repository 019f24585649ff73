# Depth unit power grid

# Supply nets, slices included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: rails up to M7 straps, M8 and M9 above. Chip integration feeds the M9 straps every 30 um for each rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The rails reach the M7 straps through M3 straps and short M6 jumpers every 5.4 um. Stacked vias from every rail
# up to M7 left a pad on each of M3 to M6 at every rail (0.54 um) under each strap, across the path of every wire
# that leaves the spine sideways. One pair of 0.090 um M3 straps every 10.8 um doubled the worst drop on the tree
# (22.3 mV against 11.1); 0.234 um straps every 2.7 um, alternating VDD and VSS, gave 8.9 mV (runs record 023).
add_pdn_stripe -grid core -layer M3 -width 0.234 -spacing 2.466 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
# Run M8 at its widest every 10 um, because the slices draw their current through M8 from M9 straps 30 um apart.
# With 1.6 um every 30 um the slices' pins dropped 3.1% on VDD and 3.4% on VSS (runs record 024).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 30.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
# Space the V6 cuts, because pdngen's default V6 arrays break the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts, because the default array breaks the layout checks
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slice grid: M7 straps down to the slices' M6 supply pins, with one pair straddling each slice's middle. The
# sign-off draws a slice's current at the middle of its M6 pins, where the nearest straps stood 1.8 and 2.9 um off.
set slice_width [expr {[[[ord::get_db] findMaster depth_slice] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set slice_strap_width 0.544
set slice_strap_spacing 0.512
set slice_strap_pitch 10.8
set slice_strap_offset [expr {fmod($slice_width / 2 - ($slice_strap_width + $slice_strap_spacing) / 2, $slice_strap_pitch)}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells depth_slice -halo {1.0 1.08 1.0 1.08}
add_pdn_stripe -grid slices -layer M7 -width $slice_strap_width -spacing $slice_strap_spacing -pitch $slice_strap_pitch \
    -offset [format %.3f $slice_strap_offset]
# Space the V6 cuts onto the slice pins, for the same spacing rule
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
