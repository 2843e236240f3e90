# Routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/stage_report.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $platform_dir/setRC.tcl
source $flow_dir/backend.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set reports $::env(REPORTS_DIR)

# Route globally
file delete -force $reports/5_1_grt_congestion.rpt $reports/5_1_grt_repaired_congestion.rpt $reports/5_route_drc.rpt
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set overflow [violation_count $reports/5_1_grt_congestion.rpt]
stage_report 5_1_grt [list "groute overflow" "$overflow gcell edges"]

# Stop on overflow, or on a setup miss of over 5% of the core period, which repair on the routes would
# not close
set period [get_property [get_clocks clk_core] period]
set worst_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$overflow > 0 || $worst_ps < -0.05 * $period} {
    error [format "route: %d gcell edges overflow and setup is %.1f ps on the global routes" $overflow $worst_ps]
}

# Repair what the global routes show, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_grt_repaired_congestion.rpt
estimate_parasitics -global_routing
set overflow [violation_count $reports/5_1_grt_repaired_congestion.rpt]
stage_report 5_1_grt_repaired [list "groute overflow" "$overflow gcell edges"]
if {$overflow > 0} {
    error "route: $overflow gcell edges overflow after the repair"
}

# Check antennas. The kit's technology LEF states no antenna rules, so any finding means the LEF changed.
check_antennas
if {[ant::antenna_violation_count] > 0} {
    error "route: [ant::antenna_violation_count] antenna violations on the global routes, and the kit has no diode cell"
}

# Fill every gap in the rows before the detailed route
filler_placement $filler_cells
check_placement -verbose

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
global_connect
write_stage 5_route

# Extract the routed wires and report on them, with the port delays counted again from the routed clock
# arrival. The database is written first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
read_sdc $::env(SDC_FILE)
stage_report 5_route [list "drc violations" [violation_count $reports/5_route_drc.rpt]]
