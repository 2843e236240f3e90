# Route of the changed nets, every other wire held

set flow_dir $::env(FLOW_DIR)
source $flow_dir/libraries.tcl
read_def $::env(ROUTE_EDIT_DEF)
source $flow_dir/backend.tcl
set block [ord::get_db_block]

# Read the nets that the change touches
set touched {}
set file [open $::env(ROUTE_TOUCHED)]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route: no net $name"
    }
    dict set touched $net 1
}
close $file

# Hold every other net as special wires, which the router neither routes nor rips up, and take the touched
# nets' old wires away. A plain incremental route also moves the neighbours and the clock trunks.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {[dict exists $touched $net]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held with $shapes shapes, [dict size $touched] nets to route"

# Route the touched nets
file delete -force $::env(ROUTE_DRC_REPORT)
global_route -verbose
detailed_route -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
write_def $::env(ROUTE_OUTPUT_DEF)
