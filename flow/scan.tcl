# Scan flip-flops

# Name the scan twin of a flip-flop master, or nothing
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavour]} {
        return SDF${edge}${drive}_ASAP7_75t_$flavour
    }
    return ""
}

# Name the placement group that an instance name belongs to
proc top_instance {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(gen_tile\[[0-9]+\])} $name -> tile]} {
        return $tile
    }
    return [lindex [split $name ./] 0]
}
