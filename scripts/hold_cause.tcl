# Hold checks behind hold buffers: for each buffer in HOLD_BUFFERS, the path of least hold slack through it at
# the fast corner, and the same endpoint's hold path that avoids every listed buffer. The first names the
# check that the buffer serves; the second shows the shortest path into that check without the buffers.

set flow_corners {fast FF}
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/libraries.tcl
read_db $::env(HOLD_DATABASE)
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $flow_dir/backend.tcl
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
if {!([info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne "")} {
    estimate_parasitics -placement
}

foreach buffer $::env(HOLD_BUFFERS) {
    set cell [get_cells $buffer]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    puts "hold cause: buffer $buffer ([get_property $cell ref_name])"
    report_checks -path_delay min -through $output -format full_clock_expanded -fields {slew cap input_pins} -digits 1 -group_path_count 3 -endpoint_path_count 1
    puts "hold cause: setup through $buffer"
    report_checks -path_delay max -through $output -format full_clock_expanded -digits 1
}
