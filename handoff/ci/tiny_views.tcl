# Views of the tiny block

set out $::env(CHECK_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {SEQ INVBUF SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*] 0]
}
read_verilog [file join [file dirname [info script]] tiny.v]
link_design bwm

# Write the resolved constraints and the clock arrival at their reference pin
if {$::env(CHECK_STEP) eq "constraints"} {
    read_sdc [file join [file dirname [info script]] tiny.sdc]
    write_sdc $out/bwm_func_slow.sdc
    set pin [get_pins state_0/CLK]
    set file [open $out/reference_arrivals.csv w]
    puts $file "mode,corner,clock,reference_pin,early_ps,late_ps"
    puts $file [format "func,slow,clk_core,state_0/CLK,%.4f,%.4f" \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    close $file
    set file [open $out/input_transitions.tcl w]
    foreach port [all_inputs] {
        foreach side {max min} {
            foreach edge {rise fall} {
                puts $file "set_input_transition -$edge -$side [get_property $port slew_${side}_$edge] \[get_ports {[get_full_name $port]}\]"
            }
        }
    }
    close $file
    puts "tiny-views: wrote the constraints"
} else {
    # Write the model from the constraints less their driving cells, with the slews that they gave in their place
    set file [open $out/bwm_func_slow.sdc]
    set lines [lsearch -all -inline -not [split [read $file] \n] set_driving_cell*]
    close $file
    set file [open $out/model.sdc w]
    puts $file [join $lines \n]
    close $file
    read_sdc $out/model.sdc
    source $out/input_transitions.tcl
    write_timing_model -corner default -library_name bwm_func_slow $out/bwm_func_slow.lib
    puts "tiny-views: wrote the model"
}
