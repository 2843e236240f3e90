# Slew at every pin of the clock trees, at one corner in one mode, written as a table for checks/clock_tree_slew.py
#
# The session loads one corner alone and one mode's constraints, so that no corner's slews mix into another's.
# From each clock's source it walks the clock nets: a buffer, an inverter, a clock gate or any other cell without
# state passes the clock on through each of its outputs; a flip-flop, a latch or a memory ends the walk. Every
# pin on the way is written, drivers and loads, with its slower rising and falling slew.

set corner $::env(SLEW_CORNER)
set flow_corners [list $corner [dict get {slow SS fast FF typical TT} $corner]]
source [file dirname [file dirname [file normalize [info script]]]]/flow/libraries.tcl
set database $::env(SLEW_DATABASE)
read_db $database
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Routed parasitics where the layout has them; the kit has one set of extraction rules, so one file serves
# every corner
set spef [file rootname $database].spef
if {[info exists ::env(SLEW_SPEF)]} {
    set spef $::env(SLEW_SPEF)
}
if {[file exists $spef]} {
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Give the kind of a cell on a clock net: one that passes the clock on, or a sink
proc cell_kind {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    if {$lib_cell eq ""} {
        return unknown
    }
    if {[get_property $lib_cell is_memory]} {
        return memory
    }
    if {[get_property $lib_cell is_clock_gate]} {
        return gate
    }
    if {[get_property $lib_cell is_sequential]} {
        return register
    }
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        return buffer
    }
    return logic
}

set rows {}
set seen [dict create]

# Record one pin once
proc record {kind pin cell_name} {
    global rows seen
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        return 0
    }
    dict set seen $name 1
    lappend rows [list $kind $name $cell_name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    return 1
}

# Walk from every clock source
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""} {
            set port [get_ports [get_full_name $source]]
            set name [get_full_name $port]
            dict set seen $name 1
            lappend rows [list port $name [get_name $clock] [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
            lappend queue [get_nets -of_objects $port]
        } else {
            lappend queue [get_nets -of_objects $source]
        }
    }
}
set nets_walked [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "" || [dict exists $nets_walked [get_full_name $net]]} continue
    dict set nets_walked [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        set kind [cell_kind $cell]
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            record ${kind}_out $pin $ref
            continue
        }
        if {![record ${kind}_in $pin $ref]} continue
        if {$kind in {buffer gate logic}} {
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                record ${kind}_out $out $ref
                lappend queue [get_nets -quiet -of_objects $out]
            }
        }
    }
}

# Every register and memory clock pin must be on the walk
set unreached {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $seen [get_full_name $pin]]} {
        lappend unreached [get_full_name $pin]
    }
}

set table [open $::env(SLEW_TABLE) w]
puts $table "# clock tree slew: layout [file tail $database], corner $corner, constraints [file tail $::env(SLEW_SDC)], $parasitics parasitics"
puts $table "# nets [dict size $nets_walked], pins [llength $rows], register and memory clock pins [llength [all_registers -clock_pins]], unreached [llength $unreached]"
puts $table "kind,pin,cell,rise_ps,fall_ps"
foreach row $rows {
    lassign $row kind name ref rise fall
    puts $table [format "%s,%s,%s,%.2f,%.2f" $kind $name $ref $rise $fall]
}
foreach name $unreached {
    puts $table "unreached,$name,,,"
}
close $table
puts "clock tree slew: [llength $rows] pins on [dict size $nets_walked] nets, [llength $unreached] clock pins unreached, in $::env(SLEW_TABLE)"
