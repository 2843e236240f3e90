# Stage report

# Give the worst slack of one side at one corner, from the table of path groups
proc corner_worst {side corner} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
    set worst ""
    foreach line [split $text \n] {
        set value [lindex $line end]
        if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} {
            set worst $value
        }
    }
    return $worst
}

# Give the arrival of a clock's rising edge at each of its register clock pins at one corner, midway between
# early and late, as sign-off counts it. Macros and clock gates are left out.
proc clock_arrivals {clock corner} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[string match {ICG*} [get_property [$pin instance] ref_name]]} continue
        if {[string match {fake*} [get_property [$pin instance] ref_name]]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

# Count the entries of a congestion or DRC report, none if it was not written
proc violation_count {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# Write the figures of a stage, and its worst paths, after the given lines of its own
proc stage_report {stage {lines {}}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set reports $::env(REPORTS_DIR)
    set report [open $reports/$stage.rpt w]
    foreach {label value} $lines {
        puts $report [format "%-18s %s" $label $value]
    }

    # Count cells by kind
    set cells 0
    set cell_area 0.0
    set fixed_area 0.0
    set buffers 0
    set clock_cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            set fixed_area [expr {$fixed_area + $area}]
        } elseif {[$master isFiller]} {
            continue
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                incr buffers
            }
            if {[string match clkbuf* [$inst getName]]} {
                incr clock_cells
            }
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    puts $report [format "cells              %d" $cells]
    puts $report [format "buffers            %d, %d of them in clock trees" $buffers $clock_cells]
    puts $report [format "slvt share         %.1f %%" [expr {100.0 * $slvt / $cells}]]
    puts $report [format "cell area          %.1f um2" $cell_area]
    puts $report [format "utilization        %.1f %%" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]

    # Slack at each corner
    foreach corner {slow fast} {
        puts $report [format "setup wns          %s ps (%s)" [corner_worst max $corner] $corner]
        puts $report [format "hold wns           %s ps (%s)" [corner_worst min $corner] $corner]
    }
    with_output_to_variable text {report_tns -max -digits 1}
    puts $report [format "setup tns          %s ps" [lindex $text end]]
    with_output_to_variable text {report_tns -min -digits 1}
    puts $report [format "hold tns           %s ps" [lindex $text end]]
    puts $report [format "slew violations    %d" [sta::max_slew_violation_count]]
    puts $report [format "load violations    %d" [sta::max_capacitance_violation_count]]
    puts $report [format "fanout violations  %d" [sta::max_fanout_violation_count]]

    # Clock arrival at the registers, and how far the capture row lies from the mean
    foreach clock {clk_core clk_axi clk_sys} {
        foreach corner {slow fast} {
            set arrivals [clock_arrivals $clock $corner]
            set times [dict values $arrivals]
            if {![llength $times]} {
                puts $report [format "%-8s %-4s       no propagated arrivals" $clock $corner]
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set offset 0.0
            set capture_offset 0.0
            dict for {pin time} $arrivals {
                set offset [expr {max($offset, abs($time - $mean))}]
                if {[string match u_capture.* $pin]} {
                    set capture_offset [expr {max($capture_offset, abs($time - $mean))}]
                }
            }
            puts $report [format "%-8s %-4s       %d registers, latency %.1f to %.1f ps, mean %.1f ps, farthest %.1f ps from it" \
                $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $offset]
            if {$clock eq "clk_core"} {
                puts $report [format "%-8s %-4s       capture row at most %.1f ps from the mean" $clock $corner $capture_offset]
            }
        }
        set slew 0.0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        puts $report [format "%-8s            clock pin slew at most %.1f ps (slow)" $clock $slew]
    }
    close $report

    # Worst paths and skew
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {capacitance slew fanout} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/${stage}_hold.rpt
    report_clock_skew -digits 1 > $reports/${stage}_skew.rpt
    report_clock_skew -hold -digits 1 >> $reports/${stage}_skew.rpt

    set report [open $reports/$stage.rpt]
    puts [read $report]
    close $report
}
