# Floorplan of the monitor bank

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/scan.tcl
source $flow_dir/groups.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

read_verilog $::env(SYNTH_NETLIST)
link_design bwm

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site_name asap7sc7p5t
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $units}]
set site_width [expr {double([$site getWidth]) / $units}]

# Sum the cell and macro area, with every flip-flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $units / $units}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Size a 2:1 core at the target use, and keep the narrow variant's height
set utilization 0.51
set narrow_utilization 0.55
set rows [expr {round(sqrt(($cell_area + $macro_area) / $utilization / 2.0) / $row_height)}]
set sites [expr {round(2.0 * $rows * $row_height / $site_width)}]
set base_width [expr {$sites * $site_width}]
if {$::env(FLOW_VARIANT) eq "narrow"} {
    set sites [expr {round($sites * $utilization / $narrow_utilization)}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Keep twice the margin east and west, so that the die is 2:1 as well
set margin_y [expr {4 * $row_height}]
set margin_x [expr {2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Lay the routing tracks on the cells' pin grid
foreach {layer x_offset x_pitch y_offset y_pitch} {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
    M8 0.116 0.080 0.116 0.080
    M9 0.116 0.080 0.116 0.080
} {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 has six tracks over every row and one on each rail
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

source $flow_dir/pins.tcl

# Find where the north and south pins end
set south_end 0.0
set north_start $die_width
foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {double([$box xCenter]) / $units}]
    if {[$box yMin] == 0} {
        set south_end [expr {max($south_end, $x)}]
    } elseif {[$box yMax] == [expr {round($die_height * $units)}]} {
        set north_start [expr {min($north_start, $x)}]
    }
}

# Put a macro on the site grid, on a row whose M4 tracks meet its pins, at or above y
proc place_on_grid {inst x y orientation} {
    global core_x0 core_y0 site_width row_height units
    set column [expr {round(($x - $core_x0) / $site_width)}]
    set x [expr {$core_x0 + $column * $site_width}]
    set pin_y [macro_pin_offset [$inst getMaster]]
    set row [expr {int(ceil(($y - $core_y0) / $row_height - 1e-6))}]
    for {set step 0} {$step < 16} {incr step} {
        set y [expr {$core_y0 + ($row + $step) * $row_height}]
        set track [expr {round(($y + $pin_y - 0.012) * $units) % 48}]
        if {$track == 0} break
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Give the offset of a macro's first M4 signal pin centre from its origin
proc macro_pin_offset {master} {
    global units
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    return [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
                }
            }
        }
    }
    error "floorplan: [$master getName] has no M4 signal pin"
}

# Sort the macros into banks and record memories
set banks {}
set records {}
foreach inst $macros {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 {
            if {![regexp {gen_tile\\?\[([0-9]+)\\?\]} $name -> tile]} {
                error "floorplan: bank macro $name lies in no tile"
            }
            dict set banks $tile $inst
        }
        fakeram_256x64 { lappend records $inst }
        default { error "floorplan: no place for macro $name" }
    }
}
set tile_count [dict size $banks]
set records [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $records]
if {$tile_count != 8 || [llength $records] != 2} {
    error "floorplan: found $tile_count bank and [llength $records] record macros"
}

# Group the cells. Logic next to the capture row stays free, because the band holds only the port registers.
set groups [assign_groups $block]
proc member_group {inst} {
    global groups
    set group [placement_group [$inst getName]]
    set id [$inst getId]
    if {$group eq "" && [dict exists $groups $id] && [dict get $groups $id] ne "capture"} {
        set group [dict get $groups $id]
    }
    return $group
}

# Size the capture band and the hub from their areas
set group_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set group [member_group $inst]
    if {$group eq ""} {
        set group free
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    if {![dict exists $group_area $group]} {
        dict set group_area $group 0.0
    }
    dict set group_area $group [expr {[dict get $group_area $group] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
dict for {group area} $group_area {
    puts [format "floorplan: group %-8s %8.1f um2" $group $area]
}

# Keep the band and the hub, with the cells of no group, at about the block's use
set channel [expr {4 * $row_height}]
set band_x1 [expr {min($core_x1, $south_end + 2.0)}]
set band_rows [expr {int(ceil([dict get $group_area capture] / $utilization / ($band_x1 - $core_x0) / $row_height))}]
set band_y1 [expr {$core_y0 + max(12, $band_rows) * $row_height}]
set record_width [expr {double([[[lindex $records 0] getMaster] getWidth]) / $units}]
set record_height [expr {double([[[lindex $records 0] getMaster] getHeight]) / $units}]
set hub_area [expr {[dict get $group_area hub] + [dict get $group_area free]}]
set hub_width [expr {$hub_area / $utilization / ($core_y1 - $band_y1) + $record_width + $channel}]
set hub_x0 [expr {$core_x1 - $hub_width}]
set tile_width [expr {($hub_x0 - $core_x0) / $tile_count}]

# Stand each bank macro in its tile's northern half, back to back with its neighbour, pins towards its own logic
set bank_width [expr {double([[[dict get $banks 0] getMaster] getWidth]) / $units}]
set bank_height [expr {double([[[dict get $banks 0] getMaster] getHeight]) / $units}]
set north_band [expr {0.12 * $core_height}]
set bank_y [expr {$core_y1 - $north_band - $bank_height}]
for {set tile 0} {$tile < $tile_count} {incr tile 2} {
    set west [dict get $banks $tile]
    set east [dict get $banks [expr {$tile + 1}]]
    set boundary [expr {$core_x0 + ($tile + 1) * $tile_width}]
    place_on_grid $west [expr {$boundary - $bank_width}] $bank_y R0
    set west_box [$west getBBox]
    place_macro -macro_name [$east getName] -location [list [expr {double([$west_box xMax]) / $units}] \
        [expr {double([$west_box yMin]) / $units}]] -orientation MY -exact
}

# Stack the record memories against the east edge, pins facing west
set record_x [expr {$core_x0 + floor(($core_x1 - $record_width - $core_x0) / $site_width) * $site_width}]
set record_y [expr {$core_y0 + ($core_height - 2 * $record_height) / 2}]
foreach inst $records {
    place_on_grid $inst $record_x $record_y R0
    set record_y [expr {double([[$inst getBBox] yMax]) / $units}]
}

# Cut the rows around the macros and put taps in every row
set halo 1.0
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

source $flow_dir/scan_swap.tcl

# Fence the capture registers and each tile into their parts of the core. The hub takes the east and every
# cell of no group, repair buffers too, so it has no fence.
proc fence {name boxes members} {
    global block units
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "floorplan: region $name with [llength $members] cells"
}

# Collect the members again, since the swap made new flip-flops
set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set group [member_group $inst]
    if {$group ne ""} {
        dict lappend members $group $inst
    }
}

fence capture [list [list $core_x0 $core_y0 $band_x1 $band_y1]] [dict get $members capture]
set tile_y0 [expr {$band_y1 + $channel}]
for {set tile 0} {$tile < $tile_count} {incr tile} {
    set x0 [expr {$core_x0 + $tile * $tile_width + ($tile > 0 ? $channel / 2 : 0)}]
    set x1 [expr {$core_x0 + ($tile + 1) * $tile_width - $channel / 2}]
    fence tile$tile [list [list $x0 $tile_y0 $x1 $core_y1]] [dict get $members tile$tile]
}

write_stage 1_floorplan

# Report the outline
set report [open $reports/1_floorplan.rpt w]
puts $report [format "variant            %s" $::env(FLOW_VARIANT)]
puts $report [format "cell area          %.1f um2, flip-flops as scan twins" $cell_area]
puts $report [format "macro area         %.1f um2" $macro_area]
puts $report [format "core               %.3f x %.3f um, %d rows" $core_width $core_height $rows]
puts $report [format "die                %.3f x %.3f um" $die_width $die_height]
puts $report [format "base core width    %.3f um" $base_width]
puts $report [format "narrow core width  %.3f um" [expr {round($base_width / $site_width * $utilization / $narrow_utilization) * $site_width}]]
puts $report [format "utilization        %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]
puts $report [format "capture band       %.3f um high, to x = %.3f um" [expr {$band_y1 - $core_y0}] $band_x1]
puts $report [format "tile columns       %.3f um wide, from y = %.3f um" $tile_width $tile_y0]
puts $report [format "hub                from x = %.3f um" $hub_x0]
puts $report [format "bank macros        y = %.3f um" [expr {double([[[dict get $banks 0] getBBox] yMin]) / $units}]]
puts $report [format "north pins         from x = %.3f um" $north_start]
puts $report [format "south pins         to x = %.3f um" $south_end]
close $report
set report [open $reports/1_floorplan.rpt]
puts [read $report]
close $report
