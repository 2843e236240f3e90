# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in_i*}]]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set enable_net [[$block findBTerm scan_en_i] getNet]

# Name the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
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
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Sort the scan flip-flops by clock, core first, then by height
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "stitch: [$inst getName] has no clock port"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $port $x $y]
}
set domains [lsort -unique [lmap flop $flops {lindex $flop 1}]]
set domains [concat clk_core_i [lsearch -all -inline -not $domains clk_core_i]]
foreach domain $domains {
    puts "stitch: [llength [lsearch -all -index 1 $flops $domain]] flip-flops on $domain"
}
set flops [lsort -integer -decreasing -index 3 $flops]

# Give each other clock to the chain whose band holds its median height, so that few chains mix clocks
set total [llength $flops]
set extra {}
set guests {}
foreach domain [lrange $domains 1 end] {
    set members [lsearch -all -index 1 $flops $domain]
    set median [lindex $members [expr {[llength $members] / 2}]]
    set chain [expr {$median * $chain_count / $total}]
    dict lappend guests $chain $domain
    dict incr extra $chain [llength $members]
    puts "stitch: $domain heads chain $chain"
}

# Order flip-flops by walking to the nearest one still left, from a start point
proc nearest_walk {members x y} {
    set order {}
    while {[llength $members]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach member $members {
            set distance [expr {abs([lindex $member 2] - $x) + abs([lindex $member 3] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set member [lindex $members $best]
        lappend order $member
        set members [lreplace $members $best $best]
        lassign $member -> -> x y
    }
    return $order
}

# Cut the core clock's flip-flops into bands from north to south, one chain each, so that every chain has
# the same length. A chain runs west along the upper half of its band and back east along the lower half,
# so both ends lie near its pins on the east edge. The other clocks' flip-flops go first, from the scan
# input, so that every chain ends on the core clock.
set core [lsearch -all -inline -index 1 $flops clk_core_i]
set chains {}
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    if {[dict exists $extra $chain]} {
        set length [expr {$length - [dict get $extra $chain]}]
    }
    set band [lrange $core $taken [expr {$taken + $length - 1}]]
    incr taken $length
    set half [expr {[llength $band] / 2}]
    set tail [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
    lappend tail {*}[lsort -integer -increasing -index 2 [lrange $band $half end]]

    # Walk each guest clock from the scan input pin
    set order {}
    if {[dict exists $guests $chain]} {
        set box [[lindex [[$block findBTerm scan_in_i\[$chain\]] getBPins] 0] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        foreach domain [dict get $guests $chain] {
            set group [nearest_walk [lsearch -all -inline -index 1 $flops $domain] $x $y]
            lappend order {*}$group
            lassign [lindex $group end] -> -> x y
        }
    }

    # End on no synchronizer's first stage, whose output may be metastable
    set end [expr {[llength $tail] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
        if {![regexp {\.stage_1(\[[0-9]+\])?\$} [string map {\\ ""} [[lindex $tail $index 0] getName]]]} break
    }
    if {$index < 0} {
        error "stitch: chain $chain holds only synchronizer stages"
    }
    set tail [concat [lreplace $tail $index $index] [list [lindex $tail $index]]]
    lappend order {*}$tail
    lappend chains $order
}

# Follow each synchronizer's first stage by its own second stage, so that the first stage feeds one
# flip-flop alone, as a synchronizer must, also through its scan output
proc register_name {flop} {
    set name [string map {\\ ""} [[lindex $flop 0] getName]]
    return [lindex [split $name {$}] 0]
}
set by_name {}
foreach flop $flops {
    dict set by_name [register_name $flop] $flop
}
set partners {}
foreach flop $flops {
    set name [register_name $flop]
    if {[regsub {\.stage_1(\[[0-9]+\])?$} $name {.stage_2\1} partner] && [dict exists $by_name $partner]} {
        dict set partners $name [dict get $by_name $partner]
    }
}
set moved [lmap flop [dict values $partners] {lindex $flop 0}]
set paired {}
foreach chain $chains {
    set order {}
    foreach flop $chain {
        if {[lindex $flop 0] in $moved} continue
        lappend order $flop
        set name [register_name $flop]
        if {[dict exists $partners $name]} {
            lappend order [dict get $partners $name]
        }
    }
    lappend paired $order
}
set chains $paired
puts "stitch: [dict size $partners] synchronizer first stages followed by their second stages"

# Free every scan input from its tie
set ties {}
foreach flop $flops {
    set si [[lindex $flop 0] findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
        if {![dict exists $ties [$net getName]]} {
            dict set ties [$net getName] $net
            $net setDoNotTouch 0
        }
        $si disconnect
    }
}

# Take the constant drivers off the scan outputs
set old_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm scan_out_o\[$chain\]] getNet]
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            error "stitch: scan_out_o\[$chain\] is driven by [$driver getName]"
        }
        odb::dbInst_destroy $driver
    }
    lappend old_outputs $net
}

# Link each chain from its scan input to its scan output, with a lockup latch where the clock changes
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous_net [[$block findBTerm scan_in_i\[$chain\]] getNet]
    set previous_domain ""
    set previous_inst ""
    foreach flop [lindex $chains $chain] {
        lassign $flop inst domain x y
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
            [$latch findITerm CLK] connect [[$block findBTerm $previous_domain] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block [$latch getName]_q]
            [$latch findITerm Q] connect $previous_net
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            incr latches
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block [$inst getName]_qn]
            [$inst findITerm QN] connect $previous_net
        }
        set previous_domain $domain
        set previous_inst $inst
    }
    set port [$block findBTerm scan_out_o\[$chain\]]
    $port disconnect
    $port connect $previous_net
}
foreach net $old_outputs {
    odb::dbNet_destroy $net
}

# Drop the ties that nothing reads any more
foreach net [dict values $ties] {
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# Join the lockup latches to the supply nets
global_connect

set lengths [lmap chain $chains {llength $chain}]
puts "stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops, $latches lockup latches"
