# Before the clock tree: take the SRAM banks' clock pins off their clock nets.
# The tree builder would put the banks on a macro tree of their own, clocked well ahead of the registers;
# post_cts.tcl hangs each bank on the nearest net of the tree that clocks gates, delay chains or flops instead.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "pre_cts: [$inst getName]/$pin has no net"
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: took [llength $::sram_clock_pins] SRAM clock pins off the clock nets"

# Split clock gates with many sinks into clones near their sinks, where the level asks for it
if {[info exists ::env(CLONE_GATE_FANOUT)]} {
    source [file join [file dirname [info script]] clone_gates.tcl]
}

# Build the top's clock trunk to the slices and its register clusters; the tree then grows only below its taps
if {[info exists ::env(CLOCK_TRUNK_BUFFER)]} {
    source [file join [file dirname [info script]] clock_trunk.tcl]
    clock_trunk_build
}
if {[info exists ::env(SLICE_CLOCK_GATES_TCL)]} { source $::env(SLICE_CLOCK_GATES_TCL) }
