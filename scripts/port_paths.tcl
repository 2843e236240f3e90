# Tap and over-limit port paths

set run $::env(PORT_RUN)
set report $::env(PORT_REPORT)
set sdc constraints/bwm_func.sdc
if {[info exists ::env(PORT_SDC)]} {
    set sdc $::env(PORT_SDC)
}

# Read the slow corner, LVT first so that it sets the units
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
suppress_message STA 1212
foreach tag {L SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set files [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib*]
        if {[llength $files] != 1} {
            error "port paths: expected one $group ${tag}VT library at SS, found [llength $files]"
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro {fakeregfile_64x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# Load the signed-off layout and its slow-corner parasitics
read_db $run/layout/final.odb
read_spef $run/parasitics/SS.spef

# Constrain as after the clock tree
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Report in ns, the unit of the sign-off reports, although the constraints are written in ps
set_cmd_units -time ns

# Report the worst path from the taps and to the over-limit bits
set taps [get_ports -filter "direction == input" tap_*]
set over_limit [get_ports -filter "direction == output" over_limit_o*]
puts "port paths: [llength $taps] tap inputs, [llength $over_limit] over-limit outputs"
set options {-path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4}
set file [open $report w]
puts $file "Worst path from the tap inputs"
close $file
report_checks -from $taps {*}$options >> $report
set file [open $report a]
puts $file "Worst path to the over-limit outputs"
close $file
report_checks -to $over_limit {*}$options >> $report
puts "port paths: wrote $report"
