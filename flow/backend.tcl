# Settings after placement

# Price clock wires as M5, where the tree is routed; the platform's figure is four times slower
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}

# Keep signals and clocks on M7 and below, since M8 and M9 carry only the grid
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2

# Fill cells of every flavour, largest first, so that each gap takes the flavour of the cells beside it
set filler_cells {}
foreach tag {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$tag
    }
}
