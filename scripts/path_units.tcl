# Setup paths of a layout stage by unit: every endpoint whose worst path has less slack than PATH_SLACK_MAX
# (ps), one line each with its start point, end point, clocks, slack and the cells on the path, for
# scripts/path_units.py to sort by unit. With PATH_PROPAGATED = 1 the clocks are propagated, as after the tree.

set flow_dir [file normalize [file dirname [info script]]/../flow]
set flow_corners {slow SS}
source $flow_dir/libraries.tcl
read_db $::env(PATH_DATABASE)
set spef [expr {[info exists ::env(PATH_SPEF)] ? $::env(PATH_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
}
if {[info exists ::env(PATH_PROPAGATED)] && $::env(PATH_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(PATH_SDC)
if {[info exists ::env(PATH_PROPAGATED)] && $::env(PATH_PROPAGATED)} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
}
if {$spef eq ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $flow_dir/backend.tcl
    estimate_parasitics -placement
}

set slack_max [expr {[info exists ::env(PATH_SLACK_MAX)] ? $::env(PATH_SLACK_MAX) : 0.0}]
set out [open $::env(PATH_TABLE) w]
puts $out "slack_ps\tstart\tend\tstart_clock\tend_clock\tcells\thold_buffers\tdata_ps\tskew_ps"
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property [get_property $path startpoint_clock] full_name]
    set end_clock [get_property [get_property $path endpoint_clock] full_name]
    set slack [get_property $path slack]
    set cells 0
    set holds 0
    set points [get_property $path points]
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr cells
            if {[string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
                incr holds
            }
        }
    }
    set arrival [get_property [lindex $points end] arrival]
    set launch [get_property [lindex $points 0] arrival]
    puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%d\t%d\t%.1f\t" $slack $start $end $start_clock $end_clock $cells $holds [expr {$arrival - $launch}]]
}
close $out
puts "path units: [llength $paths] endpoints below $slack_max ps written to $::env(PATH_TABLE)"
