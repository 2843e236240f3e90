# Placement report

set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set report [open $reports/3_place.rpt w]

# Count cells by kind
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macro_area 0.0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match SDF* [$master getName]]} {
            incr flops
        }
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
puts $report [format "cells              %d" $cells]
puts $report [format "scan flip-flops    %d" $flops]
puts $report [format "slvt share         %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell area          %.1f um2" $cell_area]
puts $report [format "taps               %d, %.1f um2" $taps $tap_area]
puts $report [format "macro area         %.1f um2" $macro_area]
puts $report [format "core area          %.1f um2" $core_area]
puts $report [format "utilization        %.1f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Read the slacks, setup at the slow corner and hold at the worse of the two
proc slack_figure {arguments} {
    with_output_to_variable text $arguments
    return [lindex $text end]
}
set figures [dict create \
    setup_wns [slack_figure {report_worst_slack -max -digits 1}] \
    setup_tns [slack_figure {report_tns -max -digits 1}] \
    hold_wns [slack_figure {report_worst_slack -min -digits 1}] \
    hold_tns [slack_figure {report_tns -min -digits 1}]]
puts $report [format "setup wns          %s ps (slow corner)" [dict get $figures setup_wns]]
puts $report [format "setup tns          %s ps" [dict get $figures setup_tns]]
puts $report [format "hold wns           %s ps (ideal clocks)" [dict get $figures hold_wns]]
puts $report [format "hold tns           %s ps" [dict get $figures hold_tns]]

# Read setup again without the scan paths, which the constraints still time in this mode although scan_en_i
# holds every scan flip-flop on D. The stitched chains cross clocks at their lockup latches and scan outputs.
set scan_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "name == SI"]
set_false_path -to $scan_inputs
set_false_path -to [get_ports scan_out_o*]
puts $report [format "setup wns          %s ps (slow corner, scan paths left out)" [slack_figure {report_worst_slack -max -digits 1}]]
puts $report [format "setup tns          %s ps (scan paths left out)" [slack_figure {report_tns -max -digits 1}]]
puts $report [format "slew violations    %d" [sta::max_slew_violation_count]]
puts $report [format "load violations    %d" [sta::max_capacitance_violation_count]]
puts $report [format "fanout violations  %d" [sta::max_fanout_violation_count]]

# Count each tile's registers that stayed in their column, within a channel's width
set channel [expr {round(4 * 0.27 * $units)}]
set inside {}
set total {}
foreach inst [$block getInsts] {
    set group [placement_group [$inst getName]]
    if {![dict exists $columns $group]} continue
    lassign [dict get $columns $group] x0 x1
    set x [lindex [$inst getLocation] 0]
    dict incr total $group
    dict incr inside $group [expr {$x >= $x0 - $channel && $x <= $x1 + $channel}]
}
foreach group [lsort [dict keys $total]] {
    puts $report [format "%-18s %.0f %% of its registers in its column" $group \
        [expr {100.0 * [dict get $inside $group] / [dict get $total $group]}]]
}

# Write the worst paths
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {capacitance slew fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/3_place_hold.rpt

# Route globally for the overflow and for slack on routed wires; the database keeps no routes
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
estimate_parasitics -global_routing
set overflow 0
if {[file exists $reports/3_place_congestion.rpt]} {
    set congestion [open $reports/3_place_congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $congestion]]
    close $congestion
}
puts $report [format "groute overflow    %d gcells" $overflow]
puts $report [format "groute setup wns   %s ps (scan paths left out)" [slack_figure {report_worst_slack -max -digits 1}]]
puts $report [format "groute setup tns   %s ps (scan paths left out)" [slack_figure {report_tns -max -digits 1}]]
close $report

set report [open $reports/3_place.rpt]
puts [read $report]
close $report
