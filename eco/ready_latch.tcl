# AXI ready latch on a routed layout

set flow_dir $::env(FLOW_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/stage_report.tcl
read_db $::env(ECO_START)/6_final.odb
source $platform_dir/setRC.tcl
source $flow_dir/backend.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set added {}
set touched {}

# Lock every cell of the start layout, since repair legalizes its own buffers too
set old_cells {}
set statuses {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    lappend old_cells $inst
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "ready: [llength $old_cells] cells in the start layout, fillers aside"

proc find_cell {pattern} {
    set found {}
    foreach inst $::old_cells {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ready: [llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Place a new gate with its inputs joined, and give its output net, a new one unless named
proc new_gate {type inputs point {output ""}} {
    set master [$::db findMaster ${type}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "ready: no master $type"
    }
    set name [format eco_ready_%02d [llength $::added]]
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        lappend ::touched $net
    }
    if {$output eq ""} {
        set output [odb::dbNet_create $::block ${name}_Y]
    }
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$point
    lappend ::added $inst
    return $output
}

# Give the copy of a signal nearest a point, following buffers and inverters, in the polarity asked for (1 is
# the signal itself). A missing polarity gets an inverter at the point.
proc signal_near {net polarity point} {
    set best [list $net 1]
    set best_gap 1e18
    set queue [list [list $net 1]]
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head current sense
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {$sense == $polarity} {
                set gap [distance [centre $inst] $point]
                if {$gap < $best_gap} {
                    set best_gap $gap
                    set best [list $current $sense]
                }
            }
            set name [[$inst getMaster] getName]
            if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|HB|INV)} $name]} {
                continue
            }
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend queue [list $next [expr {[string match INV* $name] ? !$sense : $sense}]]
            }
        }
    }
    lassign $best copy sense
    if {$sense == $polarity} {
        return $copy
    }
    return [new_gate INVx1 [list A $copy] $point]
}

# Give a register's stored value, or its complement with polarity 0, near a point
proc register_near {pattern polarity point} {
    set output [[find_cell $pattern] findITerm QN]
    return [signal_near [$output getNet] [expr {!$polarity}] $point]
}

# Put a new AND of its old input and a term in front of a register's D input
proc and_into {pattern term} {
    set inst [find_cell $pattern]
    set pin [$inst findITerm D]
    set old [$pin getNet]
    $pin disconnect
    $pin connect [new_gate AND2x2 [list A $old B $term] [centre $inst]]
}

# Anchors beside the slave's registers and beside the three ready pins
set ready_points {}
foreach port {s_axi_awready_o s_axi_wready_o s_axi_arready_o} {
    set box [[$block findBTerm $port] getBBox]
    lappend ready_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pin_point [mean_point $ready_points]
set write_ready [find_cell {u_axi.write_ready_q$*}]
set slave_point [mean_point [list [centre $write_ready] [centre [find_cell {u_axi.busy_q$*}]]]]
puts "ready: slave registers at $slave_point, ready pins at $pin_point (dbu)"

# Take the fillers out and leave global routing open for the edits
remove_fillers
global_route -start_incremental

# Hold the synchronized core reset in a latch that is open while clk_axi is high, on the clock of the write ready
# register, fed from the copy of the core reset nearest the slave
set latch [odb::dbInst_create $block [$db findMaster DHLx1_ASAP7_75t_L] u_axi.u_core_reset_latch]
set clock_net [[$write_ready findITerm CLK] getNet]
[$latch findITerm CLK] connect $clock_net
lappend touched $clock_net
set reset_core [register_near {u_reset_core.stage_2$*} 0 $slave_point]
[$latch findITerm D] connect $reset_core
lappend touched $reset_core
set held [odb::dbNet_create $block eco_ready_held]
[$latch findITerm Q] connect $held
$latch setLocation {*}$slave_point
lappend added $latch

# Withdraw each ready while the held core reset or the AXI reset is asserted, ahead of the port's own buffer,
# which must stay the only cell that drives the port
set reset_axi [register_near {u_reset_axi.stage_2$*} 0 $pin_point]
set allowed [new_gate NOR2x1 [list A $held B $reset_axi] $pin_point]
foreach port {s_axi_awready_o s_axi_wready_o s_axi_arready_o} {
    set port_net [[$block findBTerm $port] getNet]
    set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}]
    set buffer [[lindex $drivers 0] getInst]
    if {[llength $drivers] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "ready: $port is not driven by one buffer"
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect [new_gate AND2x2 [list A $old B $allowed] [centre $buffer]]
}

# End a withdrawn transfer with no response: busy and both valids take 0 when a ready met the held reset
set held_n [new_gate INVx1 [list A $held] $slave_point]
set write_ready_n [register_near {u_axi.write_ready_q$*} 0 $slave_point]
set read_ready_n [register_near {u_axi.read_ready_q$*} 0 $slave_point]
set keep [new_gate AO21x1 [list A1 $write_ready_n A2 $read_ready_n B $held_n] $slave_point]
foreach register {u_axi.busy_q$* u_axi.s_axi_bvalid_o$* u_axi.s_axi_rvalid_o$*} {
    and_into $register $keep
}
puts "ready: [llength $added] cells added"

# Hold every old cell and untouched net as it is, so that repair works on the new logic alone
set free_nets {}
foreach net $touched {
    dict set free_nets $net 1
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set free_nets [$iterm getNet] 1
        }
    }
}
set frozen_nets {}
foreach net [$block getNets] {
    if {![dict exists $free_nets $net] && [$net getSigType] ni {POWER GROUND}} {
        lappend frozen_nets $net
        $net setDoNotTouch 1
    }
}
foreach inst $old_cells {
    $inst setDoNotTouch 1
}
puts "ready: [dict size $free_nets] nets free for repair"

# Legalize the new cells into free sites around the locked cells
proc legalize {} {
    foreach inst $::added {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
}
legalize

# Repair slew, capacitance and hold of the new logic, in shift and then in func mode
estimate_parasitics -placement
repair_design
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold
read_sdc $::env(SDC_FILE)
repair_timing -hold
set is_known {}
foreach inst [concat $old_cells $added] {
    dict set is_known $inst 1
}
set repaired 0
foreach inst [$block getInsts] {
    if {![dict exists $is_known $inst] && ![[$inst getMaster] isFiller]} {
        lappend added $inst
        incr repaired
    }
}
puts "ready: repair added $repaired cells"
legalize
check_placement -verbose

# Route the new and touched nets again, their old wires removed
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_final_drc.rpt -verbose 1

# Fill, join the supplies and write the layout and its parasitics. A layout read from DEF has lost the
# supply rules, and without them the new fillers join no supply.
filler_placement $filler_cells
check_placement -verbose
if {![llength [$block getGlobalConnects]]} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
global_connect
foreach inst $old_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $statuses $inst]
}
foreach net $frozen_nets {
    $net setDoNotTouch 0
}
write_stage 6_final
write_def $::env(RESULTS_DIR)/final.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(SHIFT_SDC_FILE)
puts [format "ready: shift hold %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
read_sdc $::env(SDC_FILE)
stage_report 6_final [list "drc violations" [violation_count $reports/6_final_drc.rpt] "cells added" [llength $added]]
