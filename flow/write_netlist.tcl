# Netlist of a stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_FILE)
