# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the plain flops. The reset synchronizers' flops have an asynchronous reset, so they match no scan twin and stay
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
        lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$flavor"]
    }
}
puts "scan_swap: [llength $flops] flops to swap"

# Replace each flop by its scan twin under the same name, on the same nets
foreach entry $flops {
    lassign $entry inst scan_master
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setOrient $orient
    $scan setOrigin {*}$origin
    $scan setPlacementStatus $status
}

# Reconnect the supplies of the new cells
global_connect
puts "scan_swap: done"
