# Spare cells in the routed narrow speed grade layout

set flow_dir $::env(FLOW_DIR)
source $flow_dir/libraries.tcl
read_db $::env(SPARES_START)/6_final.odb
source $platform_dir/setRC.tcl
source $flow_dir/backend.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Lock every 2.1 cell where it stands, and take the fillers out for the spares
set old_cells {}
set is_old {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    lappend old_cells $inst
    dict set is_old $inst 1
}
set statuses {}
foreach inst $old_cells {
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set old_nets {}
foreach net [$block getNets] {
    dict set old_nets $net 1
}
remove_fillers
puts "spares: [llength $old_cells] cells of the 2.1 layout locked, fillers aside"

# Create the clusters by the spare rule, then legalize them into the free sites around the 2.1 cells
source $::env(SPARES_RULE)
set spare_flops {}
foreach inst $spares {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend spare_flops $inst
    }
}
detailed_placement
check_placement -verbose

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Name the clock port behind a clock pin, or nothing where a clock gate lies on the way
proc ungated_port {iterm} {
    for {set depth 0} {$depth < 24} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set iterm [$driver findITerm A]
    }
    return ""
}

# Hang each spare flip-flop on the nearest ungated leaf net of its clock, in place of the port's root net
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$driver eq "" || !$sinks || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} continue
    set port [ungated_port [[$driver getInst] findITerm A]]
    if {$port in {clk_core_i clk_axi_i}} {
        dict lappend leaves $port [list $net [centre [$driver getInst]]]
    }
}
dict for {port nets} $leaves {
    puts "spares: [llength $nets] ungated leaf nets of $port"
}
set touched {}
foreach flop $spare_flops {
    set clock_pin [$flop findITerm CLK]
    set port [[lindex [[$clock_pin getNet] getBTerms] 0] getName]
    set here [centre $flop]
    set best ""
    set best_gap 1e18
    foreach leaf [dict get $leaves $port] {
        lassign $leaf net point
        set gap [distance $point $here]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    lappend touched $best
}

# Follow a scan path from a net, through buffers and inverters, to the scan input of the next chain element
proc next_element {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Trace the 16 chains from their scan inputs
set chain_of {}
set before {}
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in_i*}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in_i\[$chain\]"] getNet]
    set previous ""
    set length($chain) 0
    while {[set iterm [next_element $net]] ne ""} {
        set element [$iterm getInst]
        dict set chain_of $element $chain
        dict set before $element $previous
        if {[string match SDF* [[$element getMaster] getName]]} {
            incr length($chain)
        }
        set previous $element
        set output [$element findITerm QN]
        if {$output eq "NULL"} {
            set output [$element findITerm Q]
        }
        set net [$output getNet]
    }
}
puts "spares: 2.1 chains hold [lmap chain [lsort -integer [array names length]] {set length($chain)}] flip-flops"

# Link each spare flip-flop ahead of a flip-flop of its own clock near it, whose predecessor in the chain is
# a flip-flop of that clock too, in the shortest chain within reach. The spare takes its neighbour's scan
# enable net. No chain may grow past 5% over the shortest one.
set reach 40000
set is_spare {}
foreach flop $spare_flops {
    dict set is_spare $flop 1
}
foreach flop $spare_flops {
    set here [centre $flop]
    set port [ungated_port [$flop findITerm CLK]]
    set shortest [tcl::mathfunc::min {*}[lmap chain [array names length] {set length($chain)}]]
    set cap [expr {int(floor($shortest * 1.05))}]
    set best ""
    foreach {element chain} $chain_of {
        if {![string match SDF* [[$element getMaster] getName]] || [dict exists $is_spare $element]} continue
        set gap [distance [centre $element] $here]
        if {$gap > $reach || $length($chain) + 1 > $cap} continue
        set previous [dict get $before $element]
        if {$previous eq "" || ![string match SDF* [[$previous getMaster] getName]]} continue
        if {[ungated_port [$element findITerm CLK]] ne $port || [ungated_port [$previous findITerm CLK]] ne $port} continue
        set rank [list $length($chain) $gap]
        if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
            ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
            set best $element
            set best_rank $rank
        }
    }
    if {$best eq ""} {
        error "spares: no chain within reach of [$flop getName]"
    }
    set chain [dict get $chain_of $best]
    set link [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$flop findITerm SI] connect $link
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [$flop getName]_qn]
        [$flop findITerm QN] connect $output
    }
    [$best findITerm SI] connect $output
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    lappend touched $link $output [[$best findITerm SE] getNet]
    dict set chain_of $flop $chain
    dict set before $flop [dict get $before $best]
    dict set before $best $flop
    incr length($chain)
}
puts "spares: chains now hold [lmap chain [lsort -integer [array names length]] {set length($chain)}] flip-flops"

# Hold every 2.1 cell and untouched net as it is, so that repair works on the new nets alone
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $old_nets $net]} {
        lappend touched $net
    }
}
set touched [lsort -unique $touched]
set free_nets {}
foreach net $touched {
    dict set free_nets $net 1
}
set frozen_nets {}
foreach net [$block getNets] {
    if {![dict exists $free_nets $net] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
        lappend frozen_nets $net
        $net setDoNotTouch 1
    }
}
foreach inst $old_cells {
    $inst setDoNotTouch 1
}

# Repair hold of the new scan links, in shift and then in func mode
estimate_parasitics -placement
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold
read_sdc $::env(SDC_FILE)
repair_timing -hold
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $is_old $inst] && ![string match spare_* [$inst getName]] && ![[$inst getMaster] isFiller]} {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend touched [$iterm getNet]
            }
        }
    }
}
set touched [lsort -unique $touched]
puts "spares: repair added [llength $added] cells"
detailed_placement
filler_placement $filler_cells
check_placement -verbose
global_connect

# Route again every 2.1 net whose wires on M1, V1 or M2 cross a spare or a new cell, since those wires sat
# over fillers and now shut in the new cells' pins
set bucket 2000
set boxes {}
foreach inst [concat $spares $added] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 50}]
    set y0 [expr {[$box yMin] - 50}]
    set x1 [expr {[$box xMax] + 50}]
    set y1 [expr {[$box yMax] + 50}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            dict lappend boxes "$bx,$by" [list $x0 $y0 $x1 $y1]
        }
    }
}
set touched_set {}
foreach net $touched {
    dict set touched_set $net 1
}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set blockers 0
foreach net [$block getNets] {
    if {[dict exists $touched_set $net] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    set hit 0
    while {!$hit && [$itr next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 V1 M2}} continue
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set bx [expr {$sx0 / $bucket}]} {!$hit && $bx <= $sx1 / $bucket} {incr bx} {
            for {set by [expr {$sy0 / $bucket}]} {!$hit && $by <= $sy1 / $bucket} {incr by} {
                if {![dict exists $boxes "$bx,$by"]} continue
                foreach box [dict get $boxes "$bx,$by"] {
                    lassign $box x0 y0 x1 y1
                    if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                        set hit 1
                        break
                    }
                }
            }
        }
    }
    if {$hit} {
        lappend touched $net
        incr blockers
    }
}
puts "spares: $blockers 2.1 nets cross the new cells and are routed again"

# Free the locks and write the edited layout with the nets to route
foreach inst $old_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $statuses $inst]
}
foreach net $frozen_nets {
    $net setDoNotTouch 0
}
set report [open $reports/spares_touched_nets.txt w]
foreach net $touched {
    if {[$net getSigType] ni {POWER GROUND}} {
        puts $report [$net getName]
    }
}
close $report
puts "spares: [llength $touched] nets to route"
write_db $::env(RESULTS_DIR)/spares_edit.odb
write_def $::env(RESULTS_DIR)/spares_edit.def
