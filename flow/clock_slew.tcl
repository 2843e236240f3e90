# Clock pin slew at the typical corner

set flow_corners {typical TT}
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
set stage $::env(FLOW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Take the routed parasitics where the stage has them, else estimate from the placement. The kit has one set
# of extraction rules, so the one file serves every corner.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Rank every register and memory clock pin by its slower edge
set limit 60.0
set pins {}
foreach pin [all_registers -clock_pins] {
    lappend pins [list [get_property $pin slew_max] [get_full_name $pin]]
}
set pins [lsort -real -decreasing -index 0 $pins]
set failing 0
foreach entry $pins {
    if {[lindex $entry 0] > $limit} {
        incr failing
    }
}

set report [open $::env(REPORTS_DIR)/${stage}_clock_slew.rpt w]
puts $report [format "clock pins         %d" [llength $pins]]
puts $report [format "over %.0f ps        %d" $limit $failing]
foreach entry [lrange $pins 0 9] {
    puts $report [format "%8.1f ps  %s" {*}$entry]
}
close $report
set report [open $::env(REPORTS_DIR)/${stage}_clock_slew.rpt]
puts [read $report]
close $report
