# Capture stage clocking and the tap port paths, at one corner (CAPTURE_CORNER slow or fast)

set corner $::env(CAPTURE_CORNER)
set database $::env(CAPTURE_DATABASE)
set spef $::env(CAPTURE_SPEF)
set sdc $::env(CAPTURE_SDC)
source [file dirname [info script]]/corner_session.tcl
puts [format "capture timing %s: mean clock arrival of %d registers %.1f ps" $corner $registers $mean]

# Clock arrival at the capture gates and flip-flops against that mean
proc arrival_range {label pins} {
    global corner mean
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {![llength $arrivals]} {
        error "capture timing: no $label"
    }
    puts [format "capture timing %s: %-22s %4d pins, clock at %.1f to %.1f ps, %+.1f to %+.1f ps from the mean" \
        $corner $label [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {[lindex $arrivals 0] - $mean}] [expr {[lindex $arrivals end] - $mean}]]
}
set gate_pins {}
set data_pins {}
set valid_pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] && ([string match u_capture.* $name] || [string match capture_gate_* $name])} {
        lappend gate_pins [sta::db_to_sta_pin [$inst findITerm CLK]]
    } elseif {[string match u_capture.gen_tap* $name]} {
        lappend data_pins [sta::db_to_sta_pin [$inst findITerm CLK]]
    } elseif {[string match u_capture.cap_valid_o* $name]} {
        lappend valid_pins [sta::db_to_sta_pin [$inst findITerm CLK]]
    }
}
arrival_range "capture clock gates" $gate_pins
arrival_range "capture data registers" $data_pins
arrival_range "tap valid registers" $valid_pins

# Worst tap input paths into the gates' enables and into the registers
set tap_ports [get_ports {tap_valid_i* tap_write_i* tap_addr_i* tap_id_i* tap_qos_i* tap_bytes_i*}]
set enable_pins [lmap pin $gate_pins {get_pins [get_full_name [get_cells -of_objects $pin]]/ENA}]
foreach {label delay endpoints} [list "into the gate enables" max $enable_pins "into the gate enables" min $enable_pins \
        "into the registers" max [all_registers -data_pins] "into the registers" min [all_registers -data_pins]] {
    set path [lindex [find_timing_paths -path_delay $delay -from $tap_ports -to $endpoints] 0]
    if {$path eq ""} {
        error "capture timing: no tap input path $label"
    }
    puts [format "capture timing %s: tap inputs %-21s %s slack %6.1f ps at %s" $corner $label \
        [expr {$delay eq "max" ? "setup" : "hold "}] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Hold buffers by the unit of the loads that their chain ends on
set counts [dict create "tap capture" 0 memories 0 rest 0]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set unit rest
    set frontier [list [[$inst findITerm Y] getNet]]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            set load_name [$load getName]
            if {[string match hold* $load_name]} {
                if {$load_name ni $seen} {
                    lappend seen $load_name
                    lappend frontier [[$load findITerm Y] getNet]
                }
            } elseif {[[$load getMaster] isBlock]} {
                set unit memories
            } elseif {$unit eq "rest" && ([string match u_capture.* $load_name] || [string match capture_gate_* $load_name])} {
                set unit "tap capture"
            }
        }
    }
    dict incr counts $unit
}
puts [format "capture timing %s: hold buffers %d, tap capture %d, memories %d, the rest %d" $corner \
    [expr {[dict get $counts "tap capture"] + [dict get $counts memories] + [dict get $counts rest]}] \
    [dict get $counts "tap capture"] [dict get $counts memories] [dict get $counts rest]]
