# Final layout of a change on a routed layout

set flow_dir $::env(FLOW_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/stage_report.tcl
read_def $::env(RESULTS_DIR)/final.def
source $platform_dir/setRC.tcl
source $flow_dir/backend.tcl
set reports $::env(REPORTS_DIR)
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def

# Extract the wires and report on them in both modes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
puts [format "final: shift hold %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
read_sdc $::env(SDC_FILE)
stage_report 6_final [list "drc violations" [violation_count $::env(ROUTE_DRC_REPORT)]]
