# Kit and macro views

set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set macro_names $::env(FLOW_MACROS)
set_thread_count $::env(FLOW_THREADS)

# Read the technology, every cell flavour that the taps and repairs may use, and the macros
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
    read_lef [glob $lef_dir/asap7sc7p5t_28_${tag}_1x_*.lef]
}
foreach macro $macro_names {
    read_lef $lef_dir/$macro.lef
}

# Read the slow and the fast corner, or the corners that a script names, LVT first so that it sets the units
if {![info exists flow_corners]} {
    set flow_corners {slow SS fast FF}
}
define_corners {*}[dict keys $flow_corners]
foreach {corner process} $flow_corners {
    foreach tag $::env(FLOW_VT) {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set files [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_*.lib*]
            if {[llength $files] != 1} {
                error "flow: expected one $group $tag library at $process, found [llength $files]"
            }
            read_liberty -corner $corner [lindex $files 0]
        }
    }

    # The macros have a typical view only, which the constraints derate
    foreach macro $macro_names {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# Write a stage's database and DEF
proc write_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
    puts "flow: wrote $::env(RESULTS_DIR)/$name.odb and .def"
}
