# Port timing of the block, flat or as its model

set run $::env(CHECK_RUN)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
puts "model-check: $run run at $corner into [file tail $out]"

# Read the kit's libraries of the corner, LVT first so that it sets the units, then the macros or the model
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
foreach tag $::env(FLOW_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_*.lib*]
        if {[llength $files] != 1} {
            error "model-check: expected one $group $tag library at $process, found [llength $files]"
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
if {$run eq "model"} {
    read_liberty $::env(CHECK_MODEL)
}

# Link the block alone, or the shell around the netlist or the model. The flat shell reads a copy of the block's
# parasitics in the shell's names, because read_spef -path leaves out the resistance of every port net.
if {$run in {signoff standalone}} {
    read_verilog $::env(CHECK_NETLIST)
    link_design bwm
    set parasitics $::env(CHECK_SPEF)
} else {
    read_verilog $::env(CHECK_SHELL)
    if {$run eq "flat"} {
        read_verilog $::env(CHECK_NETLIST)
    }
    link_design bwm_shell
    set parasitics [expr {$run eq "flat" ? $::env(CHECK_SHELL_SPEF) : ""}]
}
if {$parasitics ne ""} {
    read_spef $parasitics
}

# Read the constraints; sign-off's own read waits for the built tree
if {$run eq "signoff"} {
    set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_DERATES) ne ""} {
    read_sdc $::env(CHECK_DERATES)
}

# Derate the model's delay arcs as the level above must, since the model holds the derates in its checks alone
if {$run eq "model"} {
    lassign $::env(CHECK_MODEL_DERATE) early late
    set model_cell [get_lib_cells */bwm]
    if {[llength $model_cell] != 1} {
        error "model-check: expected one model cell bwm, found [llength $model_cell]"
    }
    set_timing_derate -cell_delay -early $early $model_cell
    set_timing_derate -cell_delay -late $late $model_cell
    puts "model-check: model cell derated by $early early and $late late"
}

# Port bits and their directions, from the shell's list
set ports {}
set file [open $::env(CHECK_PORTS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] name direction
    dict set ports $name $direction
}
close $file
if {![dict size $ports]} {
    error "model-check: no ports in $::env(CHECK_PORTS)"
}

proc value {number} {
    if {$number eq "" || [string is double -strict $number] && abs($number) > 1e20} {
        return INF
    }
    if {![string is double -strict $number]} {
        return $number
    }
    format %.3f $number
}

set rows {}
proc row {port quantity number} {
    lappend ::rows [list $port $quantity [value $number]]
}

# Worst slack at each port, arrival at each output, and the load that each input puts on its driver
proc record_ports {suffix} {
    dict for {name direction} $::ports {
        set port [get_ports $name]
        if {[llength $port] != 1} {
            error "model-check: no port $name"
        }
        row $name setup$suffix [get_property $port slack_max]
        row $name hold$suffix [get_property $port slack_min]
        if {$suffix ne ""} continue
        if {$direction eq "output"} {
            row $name c2o_max [get_property $port arrival_max]
            row $name c2o_min [get_property $port arrival_min]
        } else {
            row $name cap [get_property [get_nets $name] capacitance]
        }
    }
}
record_ports ""

# Insertion delay of each clock, the flat block's from its register and macro clock pins; the model's tree arcs
# are looked up later at the arrival and slew that its clock pins see, because the router reports no latency at a
# model pin that no clock-to-output arc starts from
proc record_insertion {suffix} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        if {$::run eq "model"} {
            set pin [get_pins u_bwm/$source]
            foreach side {min max} {
                row $source pin_arrival_$side [get_property $pin arrival_${side}_rise]
                row $source pin_slew_$side [get_property $pin slew_${side}_rise]
            }
            continue
        }
        with_output_to_variable text {report_clock_latency -clocks $clock -include_internal_latency -digits 3}
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
            error "model-check: no latency of $name in\n$text"
        }
        row $source ins_min$suffix $early
        row $source ins_max$suffix $late
    }
}
record_insertion ""

# Insertion delay of the flat block again without derates, to hold the model's tree arcs against
if {$run eq "flat"} {
    unset_timing_derate
    record_insertion _nominal
}

# Slack of the stand-alone constraints again without the common path credit, which numeric port delays can't carry
if {$run eq "standalone"} {
    set sta_crpr_enabled 0
    record_ports _nocrpr
}

# Write the rows
set file [open $out w]
puts $file "port,quantity,value"
foreach item $rows {
    puts $file [join $item ,]
}
close $file
puts "model-check: [llength $rows] values of [dict size $ports] ports"
