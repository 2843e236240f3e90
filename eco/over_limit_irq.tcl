# Over-limit interrupt ECO on a routed 1.0 layout

set flow_dir [file normalize [file dirname [info script]]/../flow]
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
set rules $platform_dir/rcx_patterns.rules
file mkdir $reports
set added {}
set touched {}
set pinned {}

# Index the 1.0 cells by name and record where each one stands
set old_cells {}
set is_old {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    lappend old_cells $inst
    dict set is_old $inst 1
}
puts "eco: [llength $old_cells] cells in the 1.0 layout, fillers aside"

# Lock every 1.0 cell in place until the layout is written, since repair legalizes its own buffers too
set statuses {}
foreach inst $old_cells {
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc cells_matching {pattern} {
    set found {}
    foreach inst $::old_cells {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "eco: nothing matches $pattern"
    }
    return $found
}

# Find every copy of a signal behind buffers and inverters, as {net polarity} pairs
proc signal_copies {net polarity} {
    set copies [list [list $net $polarity]]
    set queue [list [list $net $polarity]]
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head current sense
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {![regexp {^(BUF|HB|INV)} $name]} {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            set next [$output getNet]
            if {$next eq "NULL"} {
                continue
            }
            set next_sense [expr {[string match INV* $name] ? !$sense : $sense}]
            lappend copies [list $next $next_sense]
            lappend queue [list $next $next_sense]
        }
    }
    return $copies
}

# Give a net that carries a register's value in the polarity asked for, near a point. The register drives
# only QN, which carries the complement. A missing polarity gets one inverter, shared by later taps.
set inverted {}
proc tap {register polarity point} {
    set inst [find_cell $register]
    set source_pin [$inst findITerm QN]
    if {$source_pin eq "NULL"} {
        set source_pin [$inst findITerm Q]
        set sense 1
    } else {
        set sense 0
    }
    set best ""
    set best_distance 1e18
    foreach copy [signal_copies [$source_pin getNet] $sense] {
        lassign $copy net copy_sense
        foreach iterm [$net getITerms] {
            set gap [distance [centre [$iterm getInst]] $point]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best $copy
            }
        }
    }
    lassign $best net copy_sense
    if {$copy_sense == $polarity} {
        lappend ::touched $net
        return $net
    }
    set key "$register $polarity"
    if {![dict exists $::inverted $key]} {
        set output [new_gate INVx1 [list A $net] $point]
        lappend ::touched $net
        dict set ::inverted $key $output
    }
    return [dict get $::inverted $key]
}

# Give a copy of a register's output for a new branch, off the register's path to its output port, so that
# the port path gains no load. Without such a copy, a buffer beside the register starts the branch.
proc reaches_port {net} {
    foreach copy [signal_copies $net 0] {
        if {[llength [[lindex $copy 0] getBTerms]]} {
            return 1
        }
    }
    return 0
}

proc tap_branch {register polarity point} {
    set inst [find_cell $register]
    set source [[$inst findITerm QN] getNet]
    set best ""
    set best_distance 1e18
    foreach copy [signal_copies $source 0] {
        lassign $copy net copy_sense
        if {[reaches_port $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set gap [distance [centre [$iterm getInst]] $point]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best $copy
            }
        }
    }
    if {$best eq ""} {
        set best [list [new_gate BUFx2 [list A $source] [centre $inst]] 0]
        dict set ::pinned [lindex $::added end] 1
        lappend ::touched $source
    }
    lassign $best net copy_sense
    if {$copy_sense == $polarity} {
        lappend ::touched $net
        return $net
    }
    set output [new_gate INVx1 [list A $net] $point]
    lappend ::touched $net
    return $output
}

# Place a new gate at a point with its inputs joined, and give its output net
set gate_count 0
proc new_gate {type inputs point {output_pin Y}} {
    set master [$::db findMaster ${type}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "eco: no master $type"
    }
    set name [format eco_%03d $::gate_count]
    incr ::gate_count
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $::block ${name}_$output_pin]
    [$inst findITerm $output_pin] connect $output
    $inst setLocation [lindex $point 0] [lindex $point 1]
    lappend ::added $inst
    return $output
}

# Move a register's D input behind a new OR of its old function and more terms
proc or_into {register terms point} {
    set inst [find_cell $register]
    set pin [$inst findITerm D]
    set old [$pin getNet]
    $pin disconnect
    lappend ::touched $old
    set inputs [list A $old B [lindex $terms 0]]
    set type OR2x2
    if {[llength $terms] == 2} {
        lappend inputs C [lindex $terms 1]
        set type OR3x1
    }
    set net [new_gate $type $inputs $point]
    $pin connect $net
}

# Anchors of the new logic, from the 1.0 cells that it joins
set interrupt_point [mean_point [concat [cells_matching {u_regs.irq_status_q*}] [cells_matching {u_regs.irq_enable_q*}]]]
set request_point [mean_point [cells_matching {u_axi.request_*}]]
set decode_point [list [expr {([lindex $interrupt_point 0] + [lindex $request_point 0]) / 2}] \
    [expr {([lindex $interrupt_point 1] + [lindex $request_point 1]) / 2}]]
set irq_point [centre [find_cell {u_axi.irq_o$_SDFF_PP0_}]]
puts "eco: interrupt registers at $interrupt_point, decode at $decode_point, irq_o at $irq_point (dbu)"

# Leave global routing open for the edits
remove_fillers
global_route -start_incremental

# Take the request, reset and over-limit signals
proc request {field bit polarity} {
    return [tap [format {u_axi.request_%s\[%d\]$_SDFF_PP0_} $field $bit] $polarity $::decode_point]
}
set valid [tap {u_axi.request_valid_o$_SDFF_PP0_} 1 $decode_point]
set write [tap {u_axi.request_write_o$_SDFF_PP0_} 1 $decode_point]
set reset [tap {u_reset_core.stage_2$_SDFF_PP0_} 0 $decode_point]
set reset_n [tap {u_reset_core.stage_2$_SDFF_PP0_} 1 $decode_point]
set reset_at_interrupt [tap {u_reset_core.stage_2$_SDFF_PP0_} 0 $interrupt_point]
set reset_axi_n [tap {u_reset_axi.stage_2$_SDFF_PP0_} 1 $irq_point]

# Decode words 0, 9 and 10 of the block registers
set high_zero_a [new_gate AND5x1 [list A [request addr_o 15 0] B [request addr_o 14 0] C [request addr_o 13 0] \
    D [request addr_o 12 0] E [request addr_o 11 0]] $decode_point]
set high_zero_b [new_gate AND5x1 [list A [request addr_o 10 0] B [request addr_o 9 0] C [request addr_o 8 0] \
    D [request addr_o 7 0] E [request addr_o 6 0]] $decode_point]
set live [new_gate AND4x1 [list A $valid B $reset_n C $high_zero_a D $high_zero_b] $decode_point]
set word_0 [new_gate AND4x1 [list A [request addr_o 5 0] B [request addr_o 4 0] C [request addr_o 3 0] \
    D [request addr_o 2 0]] $decode_point]
set word_9 [new_gate AND4x1 [list A [request addr_o 5 1] B [request addr_o 4 0] C [request addr_o 3 0] \
    D [request addr_o 2 1]] $decode_point]
set word_10 [new_gate AND4x1 [list A [request addr_o 5 1] B [request addr_o 4 0] C [request addr_o 3 1] \
    D [request addr_o 2 0]] $decode_point]
set read_0 [new_gate AND2x2 [list A $live B $word_0] $decode_point]
set read_9_n [new_gate NAND2x1 [list A $live B $word_9] $decode_point]
set read_10_n [new_gate NAND2x1 [list A $live B $word_10] $decode_point]
set write_9 [new_gate AND3x1 [list A $live B $word_9 C $write] $decode_point]
set write_10 [new_gate AND3x1 [list A $live B $word_10 C $write] $decode_point]

# Form the byte lanes of the clear and of the enable write
foreach lane {0 1} {
    set strobe [request wstrb_o $lane 1]
    set strobe_n [request wstrb_o $lane 0]
    set clear_n($lane) [new_gate NAND2x1 [list A $write_9 B $strobe] $interrupt_point]
    set take_n($lane) [new_gate OR2x2 [list A $strobe_n B $reset] $interrupt_point]
    set keep_n($lane) [new_gate OR2x2 [list A $strobe B $reset] $interrupt_point]
}

# Create both registers and their clock gates on the tree net of the interrupt enable's gate
set gate_clock [[[find_cell {u_regs.u_gate_irq_enable.u_cell}] findITerm CLK] getNet]
set scan_enable [[[find_cell {u_regs.irq_enable_q\[0\]$_SDFF_PP0_}] findITerm SE] getNet]
lappend touched $gate_clock $scan_enable
set flops {}
foreach register {status enable} {
    set gate [odb::dbInst_create $block [$db findMaster ICGx1_ASAP7_75t_L] u_regs.u_gate_over_limit_$register.u_cell]
    [$gate findITerm CLK] connect $gate_clock
    [$gate findITerm SE] connect $scan_enable
    set gated [odb::dbNet_create $block eco_clock_$register]
    [$gate findITerm GCLK] connect $gated
    $gate setLocation {*}$interrupt_point
    lappend added $gate
    set gate_enable($register) [$gate findITerm ENA]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] clkbuf_eco_$register]
    [$buffer findITerm A] connect $gated
    set gated_clock($register) [odb::dbNet_create $block eco_clocknet_$register]
    [$buffer findITerm Y] connect $gated_clock($register)
    $buffer setLocation {*}$interrupt_point
    lappend added $buffer
    for {set bit 0} {$bit < 16} {incr bit} {
        set name [format {u_regs.over_limit_%s_q\[%d\]$_SDFF_PP0_} $register $bit]
        set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
        [$flop findITerm CLK] connect $gated_clock($register)
        [$flop findITerm SE] connect $scan_enable
        set q_n($register,$bit) [odb::dbNet_create $block [format eco_%s_q_n_%d $register $bit]]
        [$flop findITerm QN] connect $q_n($register,$bit)
        $flop setLocation {*}$interrupt_point
        lappend added $flop
        lappend flops $flop
        set flop_cell($register,$bit) $flop
    }
}

# Set each status bit on its over-limit bit and clear it on a write of one, the set winning
for {set bit 0} {$bit < 16} {incr bit} {
    set lane [expr {$bit / 8}]
    set over_n($bit) [tap_branch [format {u_capture.over_limit_o\[%d\]$_SDFF_PP0_} $bit] 0 $interrupt_point]
    set clear [new_gate NOR2x1 [list A $clear_n($lane) B [request wdata_o $bit 0]] $interrupt_point]
    set hold_n [new_gate OA21x2 [list A1 $q_n(status,$bit) A2 $clear B $over_n($bit)] $interrupt_point]
    set next [new_gate NOR2x1 [list A $reset_at_interrupt B $hold_n] $interrupt_point]
    [$flop_cell(status,$bit) findITerm D] connect $next
}

# Write each enable bit under its byte strobe
for {set bit 0} {$bit < 16} {incr bit} {
    set lane [expr {$bit / 8}]
    set next [new_gate OAI22x1 [list A1 $take_n($lane) A2 [request wdata_o $bit 0] \
        B1 $keep_n($lane) B2 $q_n(enable,$bit)] $interrupt_point]
    [$flop_cell(enable,$bit) findITerm D] connect $next
}

# Open the status gate on any over-limit bit, a write of the status word or a core reset
set groups {}
for {set group 0} {$group < 4} {incr group} {
    set base [expr {4 * $group}]
    lappend groups [new_gate AND4x1 [list A $over_n($base) B $over_n([expr {$base + 1}]) \
        C $over_n([expr {$base + 2}]) D $over_n([expr {$base + 3}])] $interrupt_point]
}
set none_over [new_gate AND4x1 [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] \
    D [lindex $groups 3]] $interrupt_point]
set any_over [new_gate INVx1 [list A $none_over] $interrupt_point]
set status_enable [new_gate OR3x1 [list A $any_over B $write_9 C $reset_at_interrupt] $interrupt_point]
$gate_enable(status) connect $status_enable
set enable_enable [new_gate OR2x2 [list A $write_10 B $reset_at_interrupt] $interrupt_point]
$gate_enable(enable) connect $enable_enable

# Add words 9 and 10 and the minor revision to the read data
for {set bit 0} {$bit < 16} {incr bit} {
    set register [format {u_regs.response_rdata_o\[%d\]$_SDFF_PP0_} $bit]
    set point [centre [find_cell $register]]
    set term [new_gate OAI22x1 [list A1 $read_9_n A2 $q_n(status,$bit) B1 $read_10_n B2 $q_n(enable,$bit)] $point]
    if {$bit == 12} {
        or_into $register [list $term $read_0] $point
    } else {
        or_into $register [list $term] $point
    }
}

# Add the over-limit source to the interrupt level
set pairs {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend pairs [new_gate NOR2x1 [list A $q_n(status,$bit) B $q_n(enable,$bit)] $interrupt_point]
}
set groups {}
for {set group 0} {$group < 4} {incr group} {
    set base [expr {4 * $group}]
    lappend groups [new_gate OR4x1 [list A [lindex $pairs $base] B [lindex $pairs [expr {$base + 1}]] \
        C [lindex $pairs [expr {$base + 2}]] D [lindex $pairs [expr {$base + 3}]]] $interrupt_point]
}
set level [new_gate OR4x1 [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] \
    D [lindex $groups 3]] $interrupt_point]
set level [new_gate AND2x2 [list A $level B $reset_axi_n] $irq_point]
or_into {u_axi.irq_o$_SDFF_PP0_} [list $level] $irq_point

puts "eco: [llength $added] cells added, [llength [lsort -unique $touched]] 1.0 nets touched"

# Pull each new cell to the mean of the pins that it joins, taking the nearest pin of a 1.0 net, until the
# cells settle. 1.0 cells stay where they are, and so do the branch buffers beside the over-limit registers.
set is_new {}
foreach inst $added {
    dict set is_new $inst 1
}
set old_points {}
proc old_pins {net} {
    if {![dict exists $::old_points $net]} {
        set points {}
        foreach iterm [$net getITerms] {
            if {![dict exists $::is_new [$iterm getInst]]} {
                lappend points [centre [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        dict set ::old_points $net $points
    }
    return [dict get $::old_points $net]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        if {[dict exists $pinned $inst]} {
            continue
        }
        set here [centre $inst]
        set pulls {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set nearest ""
            set nearest_gap 1e18
            foreach point [old_pins $net] {
                set gap [distance $point $here]
                if {$gap < $nearest_gap} {
                    set nearest_gap $gap
                    set nearest $point
                }
            }
            if {$nearest ne ""} {
                lappend pulls $nearest
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [dict exists $is_new [$other getInst]]} {
                    lappend pulls [centre [$other getInst]]
                }
            }
        }
        set x 0
        set y 0
        foreach point $pulls {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set count [llength $pulls]
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
}

# Legalize the new cells into free sites around the locked 1.0 cells
proc legalize {} {
    foreach inst $::added {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
}
set targets {}
foreach inst $added {
    dict set targets $inst [centre $inst]
}
legalize
set worst_move 0
foreach inst $added {
    set worst_move [expr {max($worst_move, [distance [dict get $targets $inst] [centre $inst]])}]
}
puts [format "eco: new cells legalized, largest move %.1f um" [expr {$worst_move / 1000.0}]]

# Follow a scan path from a net, through buffers and inverters, to the scan input of the next chain element
proc next_element {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Name the clock port that reaches a cell's clock pin
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
}

# Trace the 16 chains from their scan inputs
set chain_of {}
set before {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in_i\[$chain\]"] getNet]
    set previous ""
    set length($chain) 0
    while {[set element [next_element $net]] ne ""} {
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
puts "eco: 1.0 chains hold [lmap chain [lsort -integer [array names length]] {set length($chain)}] flip-flops"

# Insert each new flip-flop ahead of a clk_core flip-flop near it, in the shortest chain within reach, where
# the flip-flop before is clk_core as well, so that no chain gains a change of clock. No chain may grow past 5%
# over the shortest one.
set reach 30000
foreach flop $flops {
    set here [centre $flop]
    set shortest [tcl::mathfunc::min {*}[lmap chain [array names length] {set length($chain)}]]
    set cap [expr {int(floor($shortest * 1.05))}]
    set best ""
    foreach {element chain} $chain_of {
        if {![string match SDF* [[$element getMaster] getName]] || [dict exists $is_new $element]} {
            continue
        }
        set gap [distance [centre $element] $here]
        if {$gap > $reach || $length($chain) + 1 > $cap} {
            continue
        }
        set previous [dict get $before $element]
        if {$previous eq "" || ![string match SDF* [[$previous getMaster] getName]]} {
            continue
        }
        if {[clock_root $element] ne "clk_core_i" || [clock_root $previous] ne "clk_core_i"} {
            continue
        }
        set rank [list $length($chain) $gap]
        if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
            ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
            set best $element
            set best_rank $rank
        }
    }
    if {$best eq ""} {
        error "eco: no chain within reach of [$flop getName]"
    }
    set chain [dict get $chain_of $best]
    set link [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$flop findITerm SI] connect $link
    [$best findITerm SI] connect [[$flop findITerm QN] getNet]
    lappend touched $link
    dict set before $best $flop
    incr length($chain)
}
puts "eco: chains now hold [lmap chain [lsort -integer [array names length]] {set length($chain)}] flip-flops"

# Hold every 1.0 cell and untouched 1.0 net as it is, so that repair works on the new logic alone
set touched [lsort -unique $touched]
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
puts "eco: [dict size $free_nets] nets free for repair"

# Repair slew, capacitance and hold of the new logic on placement parasitics, in shift and then in func mode
estimate_parasitics -placement
repair_design
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold
read_sdc $::env(SDC_FILE)
repair_timing -hold
set before_repair [llength $added]
foreach inst [$block getInsts] {
    if {![dict exists $is_new $inst] && ![dict exists $is_old $inst] && ![[$inst getMaster] isFiller]} {
        lappend added $inst
        dict set is_new $inst 1
    }
}
puts "eco: repair added [expr {[llength $added] - $before_repair}] cells"
legalize
check_placement -verbose

# Route the new and touched nets again, their old wires removed
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_final_drc.rpt -verbose 1

# Fill, join the supplies and write the layout and its parasitics
filler_placement $filler_cells
check_placement -verbose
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
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(SDC_FILE)
stage_report 6_final [list "drc violations" [violation_count $reports/6_final_drc.rpt] "cells added" [llength $added]]
