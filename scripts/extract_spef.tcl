# Parasitics of a routed database

set database $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
set rules [expr {[info exists ::env(EXTRACT_RULES)] ? $::env(EXTRACT_RULES) : "$::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules"}]
foreach name [list $database $rules] {
    if {![file readable $name]} {
        puts "extract_spef: FAIL missing $name"
        exit 1
    }
}

puts "extract_spef: reading $database"
read_db $database

# Extract with the kit's one set of rules
puts "extract_spef: extracting with $rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

file mkdir [file dirname $spef]
file delete $spef
write_spef $spef
file delete [[ord::get_db_block] getName].totCap
if {![file exists $spef] || [file size $spef] == 0} {
    puts "extract_spef: FAIL no parasitics written for $database"
    exit 1
}
puts "extract_spef: wrote $spef, [file size $spef] bytes"
