# Placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/scan.tcl
source $flow_dir/groups.tcl
read_db $::env(RESULTS_DIR)/2_pdn.odb

# Read the constraints less the clock transition limit, which is for the built tree. With it, the
# timing-driven placement repaired the clock gates' outputs differently and ended in a layout that
# overflowed in global routing.
source $flow_dir/constraints.tcl
set place_sdc $::env(RESULTS_DIR)/3_place.sdc
read_sdc_before_tree $::env(SDC_FILE) $place_sdc
source $platform_dir/setRC.tcl
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Bar the cells that the kit bars, and flip-flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold back the same 20% of every layer as the routing stage. The routability-driven spreading judges the
# routes it makes against this capacity, and without it let the narrow core crowd the tap broadcast in the
# tiles past what the global route then accepts.
set_global_routing_layer_adjustment M2-M7 0.2

# Spread the cells with every tile fenced into its column, for short wires and room to route
set density $::env(PLACE_DENSITY)
global_placement -routability_driven -density $density

# Free the tiles and place again for timing. The buffers of timing-driven placement join no fence, so with the
# tiles still fenced they crowded into the channels and lost about 100 ps at global route.
set block [ord::get_db_block]
set columns {}
foreach region [$block getRegions] {
    if {![string match tile* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    dict set columns [$region getName] [list [$box xMin] [$box xMax]]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -routability_driven -density $density

# Stitch the scan chains by where the flip-flops now stand
source $flow_dir/scan_stitch.tcl
write_stage 3_1_global_place

# Read the constraints again, because their scan exceptions name the stitched chains
read_sdc $place_sdc

# Mend slew, load and fanout, and put buffers on the ports
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
write_stage 3_place

source $flow_dir/place_report.tcl
