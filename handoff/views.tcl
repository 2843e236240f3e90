# Hand-off views of a routed layout

# Load one corner alone, because a session with several writes the slow clock-to-output into the fast view
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)
set flow_corners [list $corner [dict get {slow SS fast FF typical TT} $corner]]
source [file join [file dirname [file normalize [info script]]] .. flow libraries.tcl]
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
set stem $out/work/${mode}_$corner

switch $::env(VIEWS_STEP) {
    constraints {
        # Read the constraints as sign-off does, and write them with every object resolved
        read_sdc $::env(VIEWS_SDC)
        write_sdc $stem.sdc

        # Record the clock arrival at each reference register that the port budgets chose
        set arrivals [open $stem.arrivals w]
        set pattern {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]}
        set seen {}
        foreach line [split [read [set file [open $stem.sdc]]] \n] {
            if {[regexp -- $pattern $line -> clock pin] && ![dict exists $seen $clock $pin]} {
                dict set seen $clock $pin 1
                with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
                if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    error "views: no rising arrival of $clock at $pin"
                }
                puts $arrivals "$mode,$corner,$clock,$pin,$early,$late"
            }
        }
        close $file
        close $arrivals

        # Record the slew that the stated driving cell gives at each input
        set slews [open $stem.slews w]
        foreach port [lsort -dictionary [lmap input [all_inputs] {get_full_name $input}]] {
            set values {}
            foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
                lappend values [format %.4f [get_property [get_ports $port] $property]]
            }
            puts $slews "$mode,$corner,$port,[join $values ,]"
        }
        close $slews
        puts "views: wrote the $mode constraints at $corner"
    }
    model {
        # Time on the resolved constraints less their driving cells, with each input's transition in their place,
        # because a driving cell would count its delay into every arc of the model
        set filtered [open $stem.model.sdc w]
        foreach line [split [read [set file [open $stem.sdc]]] \n] {
            if {![string match set_driving_cell* $line]} { puts $filtered $line }
        }
        close $file
        close $filtered
        read_sdc $stem.model.sdc
        foreach line [split [string trim [read [set file [open $stem.slews]]]] \n] {
            lassign [split $line ,] - - port rise_max fall_max rise_min fall_min
            set input [get_ports $port]
            set_input_transition -rise -max $rise_max $input
            set_input_transition -fall -max $fall_max $input
            set_input_transition -rise -min $rise_min $input
            set_input_transition -fall -min $fall_min $input
        }
        close $file
        write_timing_model -corner $corner -library_name bwm_${mode}_$corner $stem.lib
        puts "views: wrote the $mode model at $corner"
    }
    abstract {
        # Write the abstract and the netlist without fill, tap and decap cells
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $out/work/bwm.v
        write_abstract_lef -bloat_occupied_layers $out/work/bwm.lef
        puts "views: wrote the abstract and the netlist"
    }
}
