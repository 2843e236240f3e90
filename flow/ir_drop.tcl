# Static drop of the power grid

set flow_dir [file dirname [file normalize [info script]]]
set flow_corners {typical TT}
source $flow_dir/libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set reports $::env(REPORTS_DIR)

# Give M8 and M9 the resistance of the extraction rules, which the kit's settings leave out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Hold the scan enable still, as it is in functional mode
set_power_activity -input_ports [get_ports scan_en_i] -activity 0

# Add the memories' own supply figures to their Liberty power
set block [ord::get_db_block]
set extra [dict create fakeregfile_64x64 2.0e-3 fakeram_256x64 3.0e-3]
set macro_power 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $extra $master]} continue
    set cell [get_cells [$inst getName]]
    lassign [sta::instance_power $cell [sta::find_corner typical]] internal switching leakage total
    set power [expr {$total + [dict get $extra $master]}]
    set macro_power [expr {$macro_power + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
report_power > $reports/ir_power.rpt

# Feed each net over its straps on M9, which are the block's supply pins
set report [open $reports/ir_drop.rpt w]
puts $report [format "macro power        %.1f mW" [expr {1e3 * $macro_power}]]
foreach net {VDD VSS} {
    with_output_to_variable text {analyze_power_grid -net $net -corner typical -source_type STRAPS \
        -voltage_file $reports/ir_$net.csv}
    puts $text
    puts $report "$net\n$text"
}
close $report
