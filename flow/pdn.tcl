# Power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, since the M1 rails of the cells run across the layer's direction
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps of each net
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 8.640 -offset 2.160
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 8.640 -offset 4.320
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 8.640 -offset 4.320

# Space the M6-M7 and M8-M9 cuts out to the deck's via spacing, which the default arrays break
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross the M4 supply pins of every memory with M5 straps four times as dense as the core's, since a bank
# macro draws about 11 mA from 234 um2
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram_256x64} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid memories -layer M5 -width 0.120 -pitch 1.080 -offset 0.540
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Every supply net must reach its pins
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "pdn: $net is not connected"
    }
}

write_stage 2_pdn
