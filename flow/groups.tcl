# Placement groups by module

# Name the group of a module path, or nothing for logic that may go anywhere
proc placement_group {name} {
    switch -glob -- [top_instance $name] {
        u_capture { return capture }
        gen_tile* {
            regexp {\[([0-9]+)\]} [string map {\\ ""} $name] -> tile
            return tile$tile
        }
        u_axi - u_regs - u_tick - u_timestamp - u_records { return hub }
        default { return "" }
    }
}

# Assign every standard cell to a group, by its name where it carries its module's path, else by the
# groups of the cells that it shares small nets with. Flat synthesis names only the registers by module.
proc assign_groups {block {fanout_limit 24}} {
    set groups {}
    set pending {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set id [$inst getId]
        set group [placement_group [$inst getName]]
        if {$group ne ""} {
            dict set groups $id $group
        } else {
            lappend pending $id
        }
    }
    puts "groups: [dict size $groups] cells named by module, [llength $pending] to place by their nets"

    # Link the cells of every small signal net
    array set neighbours {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set members [lmap iterm [$net getITerms] {[$iterm getInst] getId}]
        if {[llength $members] < 2 || [llength $members] > $fanout_limit} {
            continue
        }
        foreach id $members {
            lappend neighbours($id) {*}$members
        }
    }

    # Spread the groups outwards one ring of cells at a time
    set round 0
    while {[llength $pending]} {
        incr round
        set found {}
        set waiting {}
        foreach id $pending {
            set votes {}
            if {[info exists neighbours($id)]} {
                foreach other $neighbours($id) {
                    if {[dict exists $groups $other]} {
                        dict incr votes [dict get $groups $other]
                    }
                }
            }
            if {[dict size $votes]} {
                set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
                dict set found $id [lindex $ranked 0]
            } else {
                lappend waiting $id
            }
        }
        if {![dict size $found]} {
            break
        }
        set groups [dict merge $groups $found]
        set pending $waiting
    }
    puts "groups: $round rounds, [llength $pending] cells left to no group"
    return $groups
}
