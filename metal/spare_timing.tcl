# Timing through the spares that the change uses, at one corner (SPARE_CORNER slow or fast)

set corner $::env(SPARE_CORNER)
set database $::env(SPARE_DATABASE)
set spef $::env(SPARE_SPEF)
set sdc $::env(SPARE_SDC)
source [file dirname [info script]]/../scripts/corner_session.tcl

# Read the used spares from the change's report
set used {}
set file [open $::env(SPARE_LIST)]
foreach line [split [string trim [read $file]] \n] {
    lappend used [lindex $line 0]
}
close $file
if {![llength $used]} {
    error "spare timing: no used spares listed"
}

# Take the worst setup and hold slack of the paths through each spare's output. The spare that holds a
# decode input at 1 has its input tied, so no path runs through it.
set through {}
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare timing: no cell $name"
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
        set output [$inst findITerm QN]
    }
    set pin [sta::db_to_sta_pin $output]
    lappend through $pin
    set line [format "spare timing %s: %-22s %-22s" $corner $name [get_property [get_cells $name] ref_name]]
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            append line "  $check    none"
            continue
        }
        append line [format "  %s %7.1f ps" $check [get_property [lindex $paths 0] slack]]
    }
    puts $line
}

# Report the worst paths through any of them
report_checks -through $through -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -through $through -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
