# Memory clock offsets and the paths into and out of the memories, at one corner (MEMORY_CORNER slow or fast)

set corner $::env(MEMORY_CORNER)
set database $::env(MEMORY_DATABASE)
set spef $::env(MEMORY_SPEF)
set sdc $::env(MEMORY_SDC)
source [file dirname [info script]]/corner_session.tcl

# Clock arrival at the memory clock pins against the mean of the core clock's registers
set offsets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set pin [sta::db_to_sta_pin $iterm]
        lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean}]
    }
}
set offsets [lsort -real $offsets]
puts [format "memory timing %s: %d memory clock pins from %.1f to %.1f ps against the mean of %d registers (%.1f ps)" \
    $corner [llength $offsets] [expr {[lindex $offsets 0]}] [expr {[lindex $offsets end]}] $registers [expr {$mean}]]

# Worst setup and hold into each kind of memory input, and from the memory outputs
foreach {label pattern} {
    "bank read address" gen_tile*u_macro/raddr_in* "bank write address" gen_tile*u_macro/waddr_in*
    "bank write data" gen_tile*u_macro/wdata_in* "record address" u_records*u_macro/addr_in*
    "record write data" u_records*u_macro/wd_in* "record enables" {u_records*u_macro/ce_in u_records*u_macro/we_in}
} {
    set pins [get_pins $pattern]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pins] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -to $pins] 0] slack]
    puts [format "memory timing %s: into %-18s setup %7.1f ps, hold %7.1f ps" $corner $label [expr {$setup}] [expr {$hold}]]
}
foreach {label pattern} {"bank read data" gen_tile*u_macro/rdata_out* "record read data" u_records*u_macro/rd_out*} {
    set pins [get_pins $pattern]
    set setup [get_property [lindex [find_timing_paths -path_delay max -through $pins] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -through $pins] 0] slack]
    puts [format "memory timing %s: from %-18s setup %7.1f ps, hold %7.1f ps" $corner $label [expr {$setup}] [expr {$hold}]]
}

# The bank loop, from the read data through the add into the write data
set loop_from [get_pins gen_tile*u_macro/rdata_out*]
set loop_to [get_pins gen_tile*u_macro/wdata_in*]
set setup [get_property [lindex [find_timing_paths -path_delay max -through $loop_from -to $loop_to] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -through $loop_from -to $loop_to] 0] slack]
puts [format "memory timing %s: bank loop, read data to write data setup %7.1f ps, hold %7.1f ps" $corner \
    [expr {$setup}] [expr {$hold}]]

# Enables of the clock gates that drive memory clock pins, where the layout has them
set gate_enables {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set frontier [list [$iterm getNet]]
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set driver_inst [$driver getInst]
                if {[string match ICG* [[$driver_inst getMaster] getName]]} {
                    lappend gate_enables [sta::db_to_sta_pin [$driver_inst findITerm ENA]]
                } elseif {[string match clkbuf_memory_* [$driver_inst getName]]} {
                    lappend frontier [[$driver_inst findITerm A] getNet]
                }
            }
        }
    }
}
if {[llength $gate_enables]} {
    set setup_path [lindex [find_timing_paths -path_delay max -to $gate_enables] 0]
    set hold_path [lindex [find_timing_paths -path_delay min -to $gate_enables] 0]
    puts [format "memory timing %s: %d memory clock gate enables setup %7.1f ps at %s, hold %7.1f ps" $corner \
        [llength $gate_enables] [get_property $setup_path slack] [get_full_name [get_property $setup_path endpoint]] \
        [get_property $hold_path slack]]
} else {
    puts "memory timing $corner: no memory clock gates"
}

# Hold buffers, those that drive a memory input, and those whose chain ends on one
set holds 0
set at_memory 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr holds
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr at_memory
            break
        }
    }
}
set on_memory_chains 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set frontier [list [[$inst findITerm Y] getNet]]
    set seen {}
    set on_memory 0
    while {[llength $frontier] && !$on_memory} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                set on_memory 1
            } elseif {[string match hold* [$load getName]] && [$load getName] ni $seen} {
                lappend seen [$load getName]
                lappend frontier [[$load findITerm Y] getNet]
            }
        }
    }
    incr on_memory_chains $on_memory
}
puts "memory timing $corner: $holds hold buffers, $at_memory of them at memory inputs, $on_memory_chains on chains to memory inputs"
