# Estimated parasitics of a globally routed database

set database $::env(ESTIMATE_DB)
set spef $::env(ESTIMATE_SPEF)
set netlist $::env(ESTIMATE_NETLIST)
if {![file readable $database]} {
    puts "estimate_spef: FAIL missing $database"
    exit 1
}

# Read the database with the slow corner's views, the platform's wire values and the clock wires on M5
puts "estimate_spef: reading $database"
foreach library $::env(ESTIMATE_LIBS) {
    read_liberty $library
}
read_db $database
source $::env(LAYER_PARASITICS_FILE)

# Estimate from the global route's guides, which the database keeps, or from placement before global routing
set source [expr {[info exists ::env(ESTIMATE_FROM)] ? $::env(ESTIMATE_FROM) : "global_routing"}]
if {$source eq "placement"} {
    estimate_parasitics -placement -spef_file $spef
} elseif {$source ne "global_routing"} {
    puts "estimate_spef: FAIL unknown ESTIMATE_FROM $source"
    exit 1
} elseif {![grt::have_routes]} {
    puts "estimate_spef: FAIL $database has no global route"
    exit 1
} else {
    estimate_parasitics -global_routing -spef_file $spef
}
write_verilog $netlist
if {![file exists $spef] || [file size $spef] == 0} {
    puts "estimate_spef: FAIL no parasitics written for $database"
    exit 1
}
puts "estimate_spef: wrote $spef and $netlist from $source"
