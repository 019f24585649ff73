# Scan netlist from a placed or routed database

puts "scan_netlist: reading $::env(SCAN_DB)"
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# List the scan flops in name order, so that a planted fault always hits the same flop
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        lappend scan_flops [list [$inst getName] $inst]
    }
}
set scan_flops [lsort -index 0 $scan_flops]
puts "scan_netlist: [llength $scan_flops] scan flops"

# Plant a fault when asked: a cut scan input, or a flop that captures in shift
set fault [expr {[info exists ::env(SCAN_FAULT)] ? $::env(SCAN_FAULT) : ""}]
set middle [expr {[llength $scan_flops] / 2}]
if {$fault eq "cut"} {
    lassign [lindex $scan_flops $middle] name inst
    [$inst findITerm SI] disconnect
    puts "scan_netlist: fault planted, scan input of $name cut"
} elseif {$fault eq "capture"} {
    lassign [lindex $scan_flops $middle] name inst
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
    set low [odb::dbNet_create $block scan_fault_low]
    [$tie findITerm L] connect $low
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $low
    puts "scan_netlist: fault planted, scan enable of $name tied low"
} elseif {$fault ne ""} {
    error "scan_netlist: unknown fault $fault"
}

# Write the logic without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
puts "scan_netlist: wrote $::env(SCAN_NETLIST)"
