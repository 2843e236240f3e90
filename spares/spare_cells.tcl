# Spare cell clusters

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]

# Cluster contents, as kind, master and count. A full cluster holds every kind; a dense one holds more
# flip-flops and gates, and two delay buffers for each flip-flop, from the 2.1 layout's hold-buffer rate.
set contents(full) {
    sdff  SDFHx1_ASAP7_75t_L  2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    and2  AND2x2_ASAP7_75t_L  2
    or2   OR2x2_ASAP7_75t_L   2
    inv1  INVx1_ASAP7_75t_L   2
    inv2  INVx2_ASAP7_75t_L   1
    buf2  BUFx2_ASAP7_75t_L   4
    buf4  BUFx4_ASAP7_75t_L   2
    ao21  AO21x1_ASAP7_75t_L  1
    oa21  OA21x2_ASAP7_75t_L  1
    xor2  XOR2x2_ASAP7_75t_L  1
    xnor2 XNOR2x2_ASAP7_75t_L 1
    ao22  AO22x1_ASAP7_75t_L  2
}
set contents(dense) {
    sdff  SDFHx1_ASAP7_75t_L  4
    nand2 NAND2x1_ASAP7_75t_L 3
    nor2  NOR2x1_ASAP7_75t_L  3
    and2  AND2x2_ASAP7_75t_L  3
    or2   OR2x2_ASAP7_75t_L   3
    inv1  INVx1_ASAP7_75t_L   3
    inv2  INVx2_ASAP7_75t_L   1
    buf2  BUFx2_ASAP7_75t_L   8
    buf4  BUFx4_ASAP7_75t_L   2
    ao21  AO21x1_ASAP7_75t_L  2
    oa21  OA21x2_ASAP7_75t_L  2
    xor2  XOR2x2_ASAP7_75t_L  1
    xnor2 XNOR2x2_ASAP7_75t_L 1
    ao22  AO22x1_ASAP7_75t_L  2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set inputs_per_tie 24

# Regions, in um: name, cluster type, x0, y0, x1, y1, pitch in x and y. The hub holds the register, record,
# interrupt, tick and AXI4-Lite logic, up to the record memories. The capture row runs just north of the capture
# fences, along the over-limit registers and their pins, on to the east edge under the record memories. The
# rollers and banks take the tiles' northern half, with the over-limit compares and the limit registers; the tap
# broadcast takes the southern half.
set band_top 0.0
foreach region [$block getRegions] {
    if {[string match capture* [$region getName]]} {
        foreach box [$region getBoundaries] {
            set band_top [expr {max($band_top, double([$box yMax]) / $units)}]
        }
    }
}
set east $core_x1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_records.* [$inst getName]]} {
        set east [expr {min($east, double([[$inst getBBox] xMin]) / $units - 3.0)}]
    }
}
set first_bank [$block findInst {gen_tile\[0\].u_tile.u_bank.u_ram.u_macro}]
set tile_width [expr {double([[$first_bank getBBox] xMax]) / $units - $core_x0}]

# Take the other corners from the 2.1 layout, or with SPARES_REGIONS=derived from this layout's own fences and
# macros. Releases 2.2 and 2.3 keep the 2.1 corners, so that their layouts come out as released.
set corners fixed
if {[info exists ::env(SPARES_REGIONS)] && $::env(SPARES_REGIONS) ne ""} {
    set corners $::env(SPARES_REGIONS)
}
switch -- $corners {
    fixed {
        set hub_x 150.0
        set hub_y 34.0
        set rollers_y 54.0
        set point_y 31.0
        set axi_corner {175.0 78.0}
    }
    derived {
        # Start the hub at the west edge of the last bank pair (tiles 6 and 7), since the hub's registers
        # spread over the last tiles once the tile fences are lifted at placement. The routed database has no
        # tile fences, so the bank pairs, which stand back to back on every other tile boundary, mark the tiles.
        set last_pair [$block findInst {gen_tile\[6\].u_tile.u_bank.u_ram.u_macro}]
        set hub_x [expr {double([[$last_pair getBBox] xMin]) / $units}]

        # Halve the tiles' height above the capture fences, and put the broadcast points and the hub's south
        # edge at the middle of the southern half
        set rollers_y [expr {($band_top + $core_y1) / 2}]
        set point_y [expr {($band_top + $rollers_y) / 2}]
        set hub_y $point_y

        # Find the flip-flops of the AXI clock through its buffers, inverters and clock gates
        set nets [list [[$block findBTerm clk_axi_i] getNet]]
        set seen {}
        set axi_xs {}
        set axi_ys {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set box [$inst getBBox]
                    lappend axi_xs [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
                    lappend axi_ys [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
                } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        if {![llength $axi_xs]} {
            error "spares: no flip-flops on clk_axi_i"
        }
        set middle [expr {[llength $axi_xs] / 2}]
        set axi_point [list [lindex [lsort -real $axi_xs] $middle] [lindex [lsort -real $axi_ys] $middle]]
        puts [format "spares: %d flip-flops on clk_axi_i, median at %.1f %.1f um" [llength $axi_xs] {*}$axi_point]
    }
    default {
        error "spares: SPARES_REGIONS is $corners, not fixed or derived"
    }
}
puts [format "spares: %s regions, hub from %.1f %.1f um, rollers from y = %.1f um, broadcast points at y = %.1f um" \
    $corners $hub_x $hub_y $rollers_y $point_y]
set regions [list \
    [list hub       dense $hub_x $hub_y $east $core_y1 15.0 15.0] \
    [list capture   full  $core_x0 $band_top $core_x1 [expr {$band_top + 6.0}] 26.0 6.0] \
    [list rollers   full  $core_x0 $rollers_y $hub_x $core_y1 25.0 26.0] \
    [list broadcast full  $hub_x [expr {$band_top + 6.0}] $east $hub_y 42.0 48.0] \
]

# Over the tap broadcast, stand one cluster at the middle of every other tile, since the broadcast's
# tightest routing edges lie over the compares at the tile boundaries (runs/16)
foreach tile {0 2 4 6} {
    lappend broadcast_points [list [expr {$core_x0 + ($tile + 0.5) * $tile_width}] $point_y]
}

# Keep clusters off the macros, with a halo for their pin access
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {double([$box xMin]) / $units - 3.0}] [expr {double([$box yMin]) / $units - 3.0}] \
            [expr {double([$box xMax]) / $units + 3.0}] [expr {double([$box yMax]) / $units + 3.0}]]
    }
}
proc in_macro {x y} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
proc off_macros {x y} {
    if {![in_macro $x $y]} {
        return [list $x $y]
    }

    # Take the nearest point just past an edge of a halo that lies in the core and in no other halo
    set options {}
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        foreach point [list [list [expr {$x0 - 0.5}] $y] [list [expr {$x1 + 0.5}] $y] \
                [list $x [expr {$y0 - 0.5}]] [list $x [expr {$y1 + 0.5}]]] {
            lassign $point px py
            if {$px < $::core_x0 + 3.0 || $px > $::core_x1 - 3.0 || $py < $::core_y0 + 3.0 || $py > $::core_y1 - 3.0} continue
            if {[in_macro $px $py]} continue
            lappend options [list [expr {abs($px - $x) + abs($py - $y)}] $px $py]
        }
    }
    if {![llength $options]} {
        error "spares: no place off the macros near $x $y"
    }
    return [lrange [lindex [lsort -real -index 0 $options] 0] 1 2]
}

# Cluster centres: a grid in each region, the first and last points half a pitch in from its edges
set clusters {}
foreach region $regions {
    lassign $region name type x0 y0 x1 y1 pitch_x pitch_y
    set columns [expr {max(1, int(round(($x1 - $x0) / $pitch_x)))}]
    set rows [expr {max(1, int(round(($y1 - $y0) / $pitch_y)))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * $step_x}]
            set y [expr {$y0 + ($row + 0.5) * $step_y}]
            lappend clusters [list $name $type {*}[off_macros $x $y]]
        }
    }
}
foreach point $broadcast_points {
    lappend clusters [list broadcast full {*}$point]
}

# Pick the hub clusters among the AXI4-Lite logic: those at x > 175 um and y > 78 um in the 2.1 layout, or the
# two nearest the median AXI flip-flop
set axi_clusters {}
set ranked {}
set number 0
foreach cluster $clusters {
    lassign $cluster region type cx cy
    if {$region eq "hub" && [info exists axi_point]} {
        lappend ranked [list [expr {hypot($cx - [lindex $axi_point 0], $cy - [lindex $axi_point 1])}] $number]
    } elseif {$region eq "hub" && $cx > [lindex $axi_corner 0] && $cy > [lindex $axi_corner 1]} {
        lappend axi_clusters $number
    }
    incr number
}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 1] {
    lappend axi_clusters [lindex $entry 1]
}
puts "spares: AXI spare flip-flops in [lmap number [lsort -integer $axi_clusters] {format spare_c%02d $number}]"

# Start every spare flip-flop on its clock port's root net, the core clock but for two in each of those hub
# clusters. The insertion moves each one to an ungated leaf of that clock.
set core_clock [[$block findBTerm clk_core_i] getNet]
set axi_clock [[$block findBTerm clk_axi_i] getNet]
set enable_net [[$block findBTerm scan_en_i] getNet]

# Create the cells of one cluster in a block of rows around its centre, each at its own spot so that the
# legalizer moves them little
set site_width 0.054
set row_height 0.270
set count 0
set index 0
set spares {}
foreach cluster $clusters {
    lassign $cluster region type cx cy
    set prefix [format spare_c%02d $index]
    set axi [expr {$index in $axi_clusters}]
    set cells {}
    foreach {kind master_name number} $contents($type) {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set n 0} {$n < $number} {incr n} {
            lappend cells [list $kind $master $n]
        }
    }
    set inputs 0
    foreach cell $cells {
        lassign $cell kind master
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" &&
                    !($kind eq "sdff" && [$mterm getName] in {SE SI})} {
                incr inputs
            }
        }
    }
    set tie_count [expr {max(1, int(ceil(double($inputs) / $inputs_per_tie)))}]
    set tie_nets {}
    for {set t 0} {$t < $tie_count} {incr t} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_$t]
        set net [odb::dbNet_create $block ${prefix}_lo_$t]
        [$tie findITerm L] connect $net
        lappend tie_nets $net
        lappend cells [list tie $tie ""]
    }

    # Lay the cells out in rows of about 5 um, centred on the point
    set row_width 5.0
    set x [expr {$cx - $row_width / 2}]
    set y [expr {$cy - 2 * $row_height}]
    set tied 0
    set flops 0
    foreach cell $cells {
        lassign $cell kind master n
        if {$kind eq "tie"} {
            set inst $master
        } else {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set pin [$mterm getName]
                if {$kind eq "sdff"} {
                    switch -- $pin {
                        CLK { $iterm connect [expr {$axi && $n < 2 ? $axi_clock : $core_clock}]; continue }
                        SE { $iterm connect $enable_net; continue }
                        SI { continue }
                    }
                }
                $iterm connect [lindex $tie_nets [expr {$tied / $inputs_per_tie}]]
                incr tied
            }
            if {$kind eq "sdff"} {
                incr flops
            } else {
                $inst setDoNotTouch 1
            }
            lappend spares $inst
        }
        set width [expr {double([[$inst getMaster] getWidth]) / $units}]
        if {$x + $width > $cx + $row_width / 2} {
            set x [expr {$cx - $row_width / 2}]
            set y [expr {$y + $row_height}]
        }
        set snap_x [expr {round(max($core_x0, min($core_x1 - $width, $x)) / $site_width) * $site_width}]
        set snap_y [expr {round(max($core_y0, min($core_y1 - $row_height, $y)) / $row_height) * $row_height}]
        $inst setLocation [expr {round($snap_x * $units)}] [expr {round($snap_y * $units)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    foreach cell $cells {
        if {[lindex $cell 0] eq "tie"} {
            [lindex $cell 1] setDoNotTouch 1
        }
    }
    puts [format "spares: %s %-9s %-5s at %6.1f %6.1f um, %d cells, %d ties" $prefix $region $type $cx $cy \
        [expr {[llength $cells] - $tie_count}] $tie_count]
    incr count [expr {[llength $cells] - $tie_count}]
    incr index
}
global_connect
puts "spares: $count spare cells in $index clusters"
