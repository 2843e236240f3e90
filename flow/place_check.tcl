# Placement checks

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures {}

# Count the object queries that find nothing while the constraints are read
namespace eval placecheck {
    variable unmatched {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command placecheck::plain_$command
    proc $command {args} [string map [list @COMMAND@ $command] {
        set found [placecheck::plain_@COMMAND@ {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend placecheck::unmatched "@COMMAND@ $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query $placecheck::unmatched {
    lappend failures "the constraints query '$query' matches nothing"
}

# Accept an unconstrained endpoint only where a maximum delay bounds every path into it
with_output_to_variable setup_text { check_setup -unconstrained_endpoints -verbose }
set listed 0
foreach line [split $setup_text "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
        set listed 1
        continue
    }
    if {!$listed || ![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet $name]
    }
    set bounded 0
    if {[llength $pins]} {
        foreach path [find_timing_paths -to $pins -path_delay max] {
            if {[$path slack] < 1e20} {
                set bounded 1
            }
        }
    }
    if {!$bounded} {
        lappend failures "endpoint $name is unconstrained"
    }
}
puts "place check: [llength $placecheck::unmatched] queries match nothing"

# Hold every macro inside the core, fixed, and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set one [$first getBBox]
        set two [$second getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "place check: [llength $macros] macros"

# Find supply pins on no net, and supply nets that the grid leaves apart
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
            if {$loose <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
if {$loose > 10} {
    lappend failures "[expr {$loose - 10}] more supply pins are on no net"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        lappend failures "supply net $net is not one connected grid"
    }
}

# Check the legality of the placed cells
with_output_to_variable placement_text { check_placement -verbose }
puts $placement_text

# Verdict
foreach failure $failures {
    puts "place check: FAIL $failure"
}
if {[llength $failures]} {
    error "place check: [llength $failures] failures"
}
puts "place check: PASS"
