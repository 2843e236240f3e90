# Clock tree and timing repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/constraints.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the constraints less the clock transition limit. Given the limit, the tree builder aims its leaves
# at 57.8 ps instead of the libraries' pace of 32.6 ps; with that aim, or with 32.6 ps given as the aim, the
# trees came out different: 28 pins over the limit, or 31 ps more latency in the narrow outline and an
# overflow in global routing. Built at its own pace, the tree stays under the limit at every pin, which the
# stages after it read and the final layout is measured against.
set cts_sdc $::env(RESULTS_DIR)/4_cts.sdc
read_sdc_before_tree $::env(SDC_FILE) $cts_sdc
source $platform_dir/setRC.tcl
source $flow_dir/backend.tcl
file mkdir $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Take the memories' clock pins off the clock. The tree builder would put them on a tree of their own,
# clocked well before the registers that talk to them.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend memory_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $memory_pins] memory clock pins taken off the clock"

# Build the trees from the clock pins on the west edge
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 20

# Hang each memory clock pin on the register tree, by a buffer of its own at the pin, fed from the parent
# net of the nearest leaf. A leaf that drove the 25 fF pins itself would be late and slow for its registers.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk_core_i [$inst getName]]} {
        lappend leaves $inst
    }
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach iterm $memory_pins {
    set box [$iterm getBBox]
    set pin_x [$box xCenter]
    set pin_y [$box yCenter]
    set nearest ""
    set nearest_distance 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s fed beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$nearest getName] [expr {$nearest_distance / 1000.0}]]
    incr index
}
global_connect
detailed_placement

# Read the constraints again on the built tree, so that the port delays count from the mean arrival
set ::clock_tree_built 1
read_sdc_before_tree $::env(SDC_FILE) $cts_sdc
estimate_parasitics -placement

# Repair setup with room for the wires to come, then hold at both corners
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage 4_cts

stage_report 4_cts
