# Views of the routed block for the level above

# Load one corner alone, because a session with several writes the slow clock-to-output into the fast view
set corner $::env(HANDOFF_CORNER)
set flow_corners [list $corner [dict get {slow SS fast FF typical TT} $corner]]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $platform_dir/setRC.tcl
set handoff $::env(RESULTS_DIR)/handoff
file mkdir $handoff

# Time on the routed parasitics, with the constraints less their driving cells, which would count the slow
# library's buffer into every arc of the model
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_timing_model -corner $corner -library_name bwm_$corner $handoff/bwm_$corner.lib
file copy -force $::env(RESULTS_DIR)/6_final.spef $handoff/bwm_$corner.spef
puts "handoff: wrote bwm_$corner.lib and bwm_$corner.spef"

# Write the netlist, the abstract and the constraints as read once, from the slow session
if {$corner eq "slow"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $handoff/final.v
    write_abstract_lef $handoff/bwm.lef
    write_sdc $handoff/bwm_func_as_read.sdc
    puts "handoff: wrote final.v, bwm.lef and bwm_func_as_read.sdc"
}
