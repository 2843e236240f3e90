# Abstract read-back

# Read the kit's technology, then the block alone between two markers, so that the check can tell the
# block's warnings from the kit's
read_lef $::env(ABSTRACT_TECH_LEF)
puts "abstract-read: begin block"
read_lef -library $::env(ABSTRACT_LEF)
puts "abstract-read: end block"

# Find the macro
set db [ord::get_db]
set macro_name $::env(ABSTRACT_MACRO)
set master [$db findMaster $macro_name]
if {$master eq "NULL"} {
    error "abstract-read: no macro $macro_name in $::env(ABSTRACT_LEF)"
}
set units [[$db getTech] getDbUnitsPerMicron]

# Write its size, origin and pins as the session sees them, in database units
set report [open $::env(ABSTRACT_READ_REPORT) w]
puts $report "units $units"
set origin [$master getOrigin]
puts $report "macro $macro_name size [$master getWidth] [$master getHeight] origin [lindex $origin 0] [lindex $origin 1]"
set pin_count 0
foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    puts $report "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes"
    incr pin_count
}
set obstructions [llength [$master getObstructions]]
puts $report "obstructions $obstructions"
close $report
puts [format "abstract-read: macro %s %.3f by %.3f um, %d pins, %d obstruction shapes" $macro_name \
    [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] $pin_count $obstructions]
