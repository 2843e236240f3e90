# Scan flip-flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Find the scan enable net, which the clock gates may already read
set enable_port [$block findBTerm scan_en_i]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en_i]
    $enable_port connect $enable_net
}

# Collect the flip-flops by master
set flops {}
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin ne ""} {
        lappend flops $inst $twin
    }
}
puts "scan: [expr {[llength $flops] / 2}] flip-flops to swap"

# Replace each one by its twin under the same name, with SE on scan_en_i and SI on a tie of its own module
set ties {}
set swapped 0
foreach {inst twin} $flops {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        error "scan: no master $twin"
    }
    set name [$inst getName]
    set group [top_instance $name]
    if {![dict exists $ties $group]} {
        set tie_net [odb::dbNet_create $block scan_tie_[regsub -all {[^A-Za-z0-9_]} $group _]]
        set tie [odb::dbInst_create $block $tie_master [$tie_net getName]_cell]
        [$tie findITerm L] connect $tie_net
        dict set ties $group $tie_net
    }

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $ties $group]
    incr swapped
}

# Hold the ties as they are until the chains are stitched
foreach tie_net [dict values $ties] {
    $tie_net setDoNotTouch 1
    [[lindex [$tie_net getITerms] 0] getInst] setDoNotTouch 1
}
puts "scan: swapped $swapped flip-flops, [dict size $ties] scan-in ties"
