# Repair of the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/stage_report.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $platform_dir/setRC.tcl
source $flow_dir/backend.tcl

# Read the constraints after the parasitics, as sign-off does, since the port delays count from the mean clock
# arrival on the wires at hand
read_spef $::env(RESULTS_DIR)/5_route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set reports $::env(REPORTS_DIR)
set rules $platform_dir/rcx_patterns.rules
file delete -force $reports/6_final_drc.rpt

# Find what fails on the extracted wires in each mode. Only hold can fail in shift, where the scan inputs are
# timed on clk_core across the clk_axi and clk_sys chain heads.
set setup_fails [expr {[sta::worst_slack_cmd max] < 0}]
set hold_fails [expr {[sta::worst_slack_cmd min] < 0}]
set limits_fail [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
set drc_fails [expr {[violation_count $reports/5_route_drc.rpt] > 0}]
read_sdc $::env(SHIFT_SDC_FILE)
set shift_hold_fails [expr {[sta::worst_slack_cmd min] < 0}]
puts "eco: setup [expr {$setup_fails ? "fails" : "met"}], hold [expr {$hold_fails ? "fails" : "met"}],\
    shift hold [expr {$shift_hold_fails ? "fails" : "met"}], limits [expr {$limits_fail ? "fail" : "met"}],\
    routing rules [expr {$drc_fails ? "fail" : "met"}]"

# Repair what fails, with the fillers out of the way, and route the touched nets again. Nothing is padded
# beyond zero slack here, since the stages before kept their margins.
set repairs [expr {$setup_fails || $hold_fails || $shift_hold_fails || $limits_fail}]
if {$repairs} {
    remove_fillers
    global_route -start_incremental
    if {$shift_hold_fails} {
        repair_timing -hold
    }
    read_sdc $::env(SDC_FILE)
    if {$limits_fail} {
        repair_design
    }
    if {$setup_fails} {
        repair_timing -setup
    }
    if {$hold_fails} {
        repair_timing -hold
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    filler_placement $filler_cells
    check_placement -verbose
} else {
    read_sdc $::env(SDC_FILE)
}
if {$repairs || $drc_fails} {
    detailed_route -output_drc $reports/6_final_drc.rpt -verbose 1
}

# Join new cells to the supplies, and write the final layout before extraction, which drops the router's
# patches
global_connect
write_stage 6_final
write_def $::env(RESULTS_DIR)/final.def
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(SDC_FILE)
stage_report 6_final [list "drc violations" [violation_count $reports/6_final_drc.rpt]]
