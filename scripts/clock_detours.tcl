# Clock nets that the top's global route detours: each clock net's global route length against the half perimeter
# of its pins. A net is listed when its route is longer than one and a half times the half perimeter plus DETOUR_SLACK um (50 unless
# set). The check fails when it lists any net, and when the guides give no clock net a length.
#   DETOUR_DB=.../5_1_grt.odb DETOUR_GUIDES=.../route.guide DETOUR_OUT=build/clock_detours.csv \
#       openroad -no_init -exit scripts/clock_detours.tcl

foreach setting {DETOUR_DB DETOUR_GUIDES DETOUR_OUT} {
    if {![info exists ::env($setting)]} {
        error "clock_detours: $setting is not set"
    }
}
set slack [expr {[info exists ::env(DETOUR_SLACK)] ? $::env(DETOUR_SLACK) : 50.0}]
read_db $::env(DETOUR_DB)
read_guides $::env(DETOUR_GUIDES)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend nets [$net getName]
    }
}
if {![llength $nets]} {
    error "clock_detours: no clock net in $::env(DETOUR_DB)"
}
set lengths $::env(DETOUR_OUT).lengths
report_wire_length -net $nets -global_route -file $lengths

# The file holds one line a net: the tool, the net, its global route length (um) and its pin count
set input [open $lengths r]
set header [gets $input]
if {![string match "tool net total_wl*" $header]} {
    error "clock_detours: $lengths starts with '$header', not the expected header"
}
set checked 0
set listed {}
while {[gets $input line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^grt: (\S+) ([0-9.]+) ([0-9]+)\s*$} $line -> name length pins]} {
        error "clock_detours: cannot read the line '$line' of $lengths"
    }
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set half [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    incr checked
    if {$length > 1.5 * $half + $slack} {
        lappend listed [list $name $length $half $pins]
    }
}
close $input
if {$checked == 0} {
    error "clock_detours: the guides give no clock net of $::env(DETOUR_DB) a length"
}

set output [open $::env(DETOUR_OUT) w]
puts $output "net,route_um,half_perimeter_um,pins"
foreach entry [lsort -real -decreasing -index 1 $listed] {
    lassign $entry name length half pins
    puts $output [format "%s,%.1f,%.1f,%d" $name $length $half $pins]
    puts [format "clock_detours: %s routed %.1f um for a half perimeter of %.1f um (%d pins)" $name $length $half $pins]
}
close $output
puts "clock_detours: [llength $listed] of $checked clock nets detoured by more than one and a half times their half perimeter plus $slack um"
if {[llength $listed]} {
    exit 1
}
