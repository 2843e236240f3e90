# Over-limit set on the rising edge, on spare cells

set flow_dir $::env(FLOW_DIR)
source $flow_dir/libraries.tcl
read_db $::env(METAL_START)/6_final.odb
source $platform_dir/setRC.tcl
source $flow_dir/backend.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(METAL_MAP)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set touched {}
set used {}

proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no cell $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Find every copy of a signal behind buffers and inverters, as {net polarity} pairs
proc signal_copies {net polarity} {
    set copies [list [list $net $polarity]]
    set queue $copies
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head current sense
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|HB|INV|CKINV)} $name]} continue
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next eq "NULL"} continue
            set next_sense [expr {[regexp {^(INV|CKINV)} $name] ? !$sense : $sense}]
            lappend copies [list $next $next_sense]
            lappend queue [list $next $next_sense]
        }
    }
    return $copies
}

# The combinational fan-in of a pin, a few gates deep, as input iterms
proc fanin_pins {iterm depth} {
    set found {}
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "" || $depth == 0} {
        return $found
    }
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]} {
        return $found
    }
    foreach input [$inst getITerms] {
        if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
        if {[[$input getNet] getSigType] in {POWER GROUND}} continue
        lappend found $input
        lappend found {*}[fanin_pins $input [expr {$depth - 1}]]
    }
    return $found
}

# Let the edit move spare inputs off their ties
foreach net [$block getNets] {
    if {[string match spare_c*_lo_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# Free spares by kind, with the nearest to a point taken first
set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] && $kind ne "tielo"} {
        if {$kind eq "sdff"} {
            set clock [[[$inst findITerm CLK] getNet] getName]
            if {![string match *clk_core_i* $clock]} continue
        }
        dict lappend free $kind $inst
    }
}
dict for {kind insts} $free {
    puts "metal: [llength $insts] free spares of kind $kind"
}
proc take_spare {kind point} {
    set best ""
    set best_gap 1e18
    foreach inst [dict get $::free $kind] {
        set gap [distance [centre $inst] $point]
        if {$gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "metal: no free spare of kind $kind"
    }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    lappend ::used [list $best $kind [expr {$best_gap / 1000.0}]]
    puts [format "metal: spare %s (%s) taken, %.1f um from its logic" [$best getName] $kind [expr {$best_gap / 1000.0}]]
    return $best
}

# Move a spare's input from its tie to a net, and give a spare gate's output a net
proc join_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}
proc gate_output {inst} {
    set iterm [$inst findITerm Y]
    if {[$iterm getNet] ne "NULL"} {
        error "metal: [$inst getName] output already joined"
    }
    set net [odb::dbNet_create $::block [$inst getName]_y]
    $iterm connect $net
    lappend ::touched $net
    return $net
}
proc move_load {iterm net} {
    lappend ::touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend ::touched $net
}

# Pick the two-input spare whose function of a signal copy and the previous-edge flip-flop's QN gives the rise
# (or its complement) that a set pin needs. With the copy seen as polarity p and the flip-flop fed the copy
# of polarity q, the flip-flop's QN is the complement of that copy one edge earlier.
proc rise_gate {pin_sense flop_sense} {
    foreach {kind table} {and2 {0 0 0 1} or2 {0 1 1 1} nand2 {1 1 1 0} nor2 {1 0 0 0}} {
        set good 1
        set row 0
        foreach previous {0 1} {
            foreach now {0 1} {
                set a [expr {$pin_sense ? $now : !$now}]
                set b [expr {$flop_sense ? !$previous : $previous}]
                set out [lindex $table [expr {2 * $a + $b}]]
                set rise [expr {$now && !$previous}]
                set want [expr {$pin_sense ? $rise : !$rise}]
                if {$out != $want} {
                    set good 0
                }
            }
        }
        if {$good} {
            return $kind
        }
    }
    error "metal: no two-input gate for polarities $pin_sense $flop_sense"
}

# Give a net with a register's value, or its complement, near a point; a spare inverter makes a missing one
proc register_copy {register polarity point} {
    set inst [find_cell $register]
    set best ""
    set best_gap 1e18
    foreach copy [signal_copies [[$inst findITerm QN] getNet] 0] {
        lassign $copy net sense
        if {$sense != $polarity} continue
        set driver [driver_of $net]
        set gap [distance [centre [$driver getInst]] $point]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best ne ""} {
        return $best
    }
    set inverter [take_spare inv1 $point]
    join_input $inverter A [[$inst findITerm QN] getNet]
    return [gate_output $inverter]
}

proc nearest_net {names point} {
    set best ""
    set best_gap 1e18
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "metal: no net $name"
        }
        set gap [distance [centre [[driver_of $net] getInst]] $point]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}

# Set each status bit on a rise of its over-limit bit: a spare flip-flop keeps the bit of the previous edge,
# cleared in a core reset, and a spare gate forms the rise for the pins of the status register's next-state
# logic that read the bit. The core reset synchronizer's register holds the reset's complement.
for {set bit 0} {$bit < 16} {incr bit} {
    set status [find_cell [format {u_regs.over_limit_status_q\[%d\]$_SDFF_PP0_} $bit]]
    set source [find_cell [format {u_capture.over_limit_o\[%d\]$_SDFF_PP0_} $bit]]
    set copies {}
    foreach copy [signal_copies [[$source findITerm QN] getNet] 0] {
        dict set copies [lindex $copy 0] [lindex $copy 1]
    }
    set pins {}
    foreach iterm [fanin_pins [$status findITerm D] 4] {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {[dict exists $copies [$iterm getNet]] && ![dict exists $copies $output]} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        error "metal: no pin of status bit $bit reads its over-limit bit"
    }
    set anchor [centre [[lindex $pins 0] getInst]]
    set feed [[lindex $pins 0] getNet]
    set feed_sense [dict get $copies $feed]
    set flop [take_spare sdff $anchor]

    # Clear the previous-edge bit in a core reset, as every register: force the stored copy to its value for
    # an over-limit bit of 0
    if {$feed_sense} {
        set clear_gate [take_spare and2 [centre $flop]]
        set level [register_copy {u_reset_core.stage_2$_SDFF_PP0_} 1 [centre $flop]]
    } else {
        set clear_gate [take_spare or2 [centre $flop]]
        set level [register_copy {u_reset_core.stage_2$_SDFF_PP0_} 0 [centre $flop]]
    }
    join_input $clear_gate A $feed
    join_input $clear_gate B $level
    join_input $flop D [gate_output $clear_gate]
    set previous [[$flop findITerm QN] getNet]
    lappend touched $previous
    set gates {}
    foreach iterm $pins {
        set net [$iterm getNet]
        if {![dict exists $gates $net]} {
            set sense [dict get $copies $net]
            set kind [rise_gate $sense $feed_sense]
            set gate [take_spare $kind [centre [$iterm getInst]]]
            join_input $gate A $net
            join_input $gate B $previous
            dict set gates $net [gate_output $gate]
        }
        move_load $iterm [dict get $gates $net]
    }
    puts "metal: status bit $bit, [llength $pins] set pins on [dict size $gates] nets, [$flop getName] keeps the bit"
}

# Read MINOR 2 in BLOCK_ID: bit 13 gains the word-0 read select, gated by the core reset. Bit 12 loses it
# where its next-state logic takes the word-0 decode into an AND gate: with the select, that gate's output is
# held at 1, the value that adds nothing to the local read data. Synthesis merged the other block words'
# terms into the same gate, so the decode pin alone can't be tied off.
set bit_12 [find_cell {u_regs.response_rdata_o\[12\]$_SDFF_PP0_}]
set bit_13 [find_cell {u_regs.response_rdata_o\[13\]$_SDFF_PP0_}]
set point_13 [centre $bit_13]
set valid_block_n [nearest_net $candidates(valid_block_n) $point_13]
set word0_n [nearest_net $candidates(word0_n) $point_13]
set select_gate [take_spare nor2 $point_13]
join_input $select_gate A $valid_block_n
join_input $select_gate B $word0_n
set select [gate_output $select_gate]
set reset_n [register_copy {u_reset_core.stage_2$_SDFF_PP0_} 1 $point_13]
set merge [take_spare ao21 $point_13]
set old_13 [[$bit_13 findITerm D] getNet]
join_input $merge A1 $select
join_input $merge A2 $reset_n
join_input $merge B $old_13
move_load [$bit_13 findITerm D] [gate_output $merge]
puts "metal: BLOCK_ID bit 13 from [$old_13 getName] or the select of [$valid_block_n getName] and [$word0_n getName]"

set word0_nets {}
foreach name $candidates(word0_n) {
    dict set word0_nets [$block findNet $name] 1
}
set cone_13 {}
foreach iterm [fanin_pins [$merge findITerm B] 6] {
    dict set cone_13 [$iterm getInst] 1
}
set cone_12 [list $bit_12 1]
set inputs_12 [fanin_pins [$bit_12 findITerm D] 6]
foreach iterm $inputs_12 {
    dict set cone_12 [$iterm getInst] 1
}
set word0_pins {}
foreach iterm $inputs_12 {
    set inst [$iterm getInst]
    if {![dict exists $word0_nets [$iterm getNet]] || [dict exists $cone_13 $inst]} continue
    set private 1
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT" && ![dict exists $cone_12 [$load getInst]]} {
            set private 0
        }
    }
    if {$private} {
        lappend word0_pins $iterm
    }
}
if {![llength $word0_pins]} {
    error "metal: no pin of BLOCK_ID bit 12 reads the word-0 decode alone"
}
foreach iterm $word0_pins {
    set gate [$iterm getInst]
    if {![string match AND* [[$gate getMaster] getName]]} {
        error "metal: BLOCK_ID bit 12 reads the word-0 decode in [$gate getName], not an AND gate"
    }
    set output [[$gate findITerm Y] getNet]
    set loads [lsearch -all -inline -not [lmap load [$output getITerms] {expr {[$load getIoType] eq "INPUT" ? $load : ""}}] {}]
    set hold [take_spare or2 [centre $gate]]
    join_input $hold A $output
    join_input $hold B $select
    set held [gate_output $hold]
    foreach load $loads {
        if {[$load getInst] eq $hold} continue
        move_load $load $held
    }
    puts "metal: BLOCK_ID bit 12, [$gate getName] output [$output getName] held at 1 by the select"
}

set touched [lsort -unique $touched]
puts "metal: [llength $used] spares used, [llength $touched] nets touched"
set report [open $reports/metal_spares.txt w]
foreach entry $used {
    lassign $entry inst kind gap
    lassign [centre $inst] x y
    puts $report [format "%-28s %-6s %8.3f %8.3f  %5.1f um from its logic" [$inst getName] $kind [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] $gap]
}
close $report
set report [open $reports/metal_touched_nets.txt w]
foreach net $touched {
    puts $report [$net getName]
}
close $report

# Time the change on the old wires and placement estimates for the new ones, before any routing
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins -of_objects [get_nets [lmap net $touched {$net getName}]]] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/metal_edit_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_nets [lmap net $touched {$net getName}]]] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/metal_edit_hold.rpt
write_db $::env(RESULTS_DIR)/metal_edit.odb
write_def $::env(RESULTS_DIR)/metal_edit.def
