# SLVT share of standard cells

set database $::env(VT_DB)
set limit [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 28.0}]
set failures 0

proc fail {text} {
    upvar #0 failures failures
    puts "vt_share: FAIL $text"
    incr failures
}

if {![file readable $database]} {
    fail "missing database $database"
    exit 1
}
puts "vt_share: reading $database"
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Count logic cells by threshold voltage; taps, fillers and macros are no logic cells
set count [dict create LVT 0 RVT 0 SLVT 0]
set area [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set skipped {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        dict incr skipped $type
        continue
    }
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        dict incr skipped "no signal pin"
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
        dict incr unknown [$master getName]
        continue
    }
    set vt [dict get {L LVT R RVT SL SLVT} $suffix]
    dict incr count $vt
    dict set area $vt [expr {[dict get $area $vt] + [$master getWidth] * [$master getHeight] / $units / $units}]
}
dict for {type number} $skipped {
    puts "vt_share: left out $number cells of type $type"
}
if {[dict size $unknown]} {
    fail "[dict size $unknown] masters of no known threshold voltage, such as [lindex [dict keys $unknown] 0]"
}

# Shares against the limit, which binds the count
set cells [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
if {$cells == 0} {
    fail "$database has no standard cells"
    exit 1
}
foreach vt {LVT RVT SLVT} {
    puts [format "vt_share: %-4s %7d cells (%5.1f%%), %9.1f um2 (%5.1f%%)" $vt [dict get $count $vt] \
        [expr {100.0 * [dict get $count $vt] / $cells}] [dict get $area $vt] \
        [expr {100.0 * [dict get $area $vt] / $total_area}]]
}
set share [expr {100.0 * [dict get $count SLVT] / $cells}]
set area_share [expr {100.0 * [dict get $area SLVT] / $total_area}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    incr failures
}
puts [format "vt_share: %s SLVT %.1f%% of %d cells (%.1f%% of area), limit %.1f%% %s" \
    [$block getName] $share $cells $area_share $limit $verdict]
exit [expr {$failures ? 1 : 0}]
