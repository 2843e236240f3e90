# Block pins from the pin table

set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

# Read the table
set table [open $::env(PIN_TABLE)]
gets $table header
if {$header ne "pin,edge,layer,x_um,y_um"} {
    error "pins: $::env(PIN_TABLE) has the header '$header'"
}
set pin_rows {}
while {[gets $table line] >= 0} {
    lappend pin_rows [split $line ,]
}
close $table

# Every port needs exactly one row
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] 0
}
foreach row $pin_rows {
    set name [lindex $row 0]
    if {![dict exists $ports $name]} {
        error "pins: the table names $name, which the netlist lacks"
    }
    dict incr ports $name
}
dict for {name count} $ports {
    if {$count != 1} {
        error "pins: $name has $count rows in the table"
    }
}

# The north pins sit on the die that the table was made for
foreach row $pin_rows {
    lassign $row name edge layer x y
    if {$edge eq "north" && abs($y - $die_height) > 0.001} {
        error "pins: the table was made for a die $y um high, this one is $die_height um; run the pin table again"
    }
}

# Place the pins, the east ones on this run's edge
foreach row $pin_rows {
    lassign $row name edge layer x y
    switch $edge {
        south { set location [list $x 0] }
        north { set location [list $x $die_height] }
        west { set location [list 0 $y] }
        east { set location [list $die_width $y] }
        default { error "pins: $name has no edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}
puts "pins: placed [llength $pin_rows] pins from $::env(PIN_TABLE)"
