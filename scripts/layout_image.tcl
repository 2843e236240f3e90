# Layout picture

set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef

# Read the views and the layout
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
    read_lef [glob $lef_dir/asap7sc7p5t_28_${tag}_1x_*.lef]
}
foreach macro {fakeregfile_64x64 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Show cells, macros and pins, with the supply straps hidden. The routing layers are hidden too unless the
# picture is of a routed layout, so that the placement shows.
set hidden {M8 M9 V8 V9 Pad}
if {![info exists ::env(LAYOUT_ROUTED)] || !$::env(LAYOUT_ROUTED)} {
    lappend hidden M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7
}
set options {}
foreach layer $hidden {
    lappend options [list Layers/$layer false]
}
lappend options {Nets/Power false} {Nets/Ground false} {Misc/Regions true}
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image {*}$arguments -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
