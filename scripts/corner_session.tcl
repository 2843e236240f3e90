# Timing session at one corner

# Read the layout, its parasitics and its constraints at the corner named by $corner, with propagated clocks
set flow_corners [dict get {slow {slow SS} fast {fast FF}} $corner]
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/libraries.tcl
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set block [ord::get_db_block]

# Take the mean clock arrival of the core clock's registers, the memories left out
set register_sum 0.0
set registers 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
    incr registers
}
set mean [expr {$register_sum / $registers}]
