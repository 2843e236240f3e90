# Bad input for the clock tree slew check: a copy of a layout whose core clock root buffer is the kit's
# smallest, so that the trunk it drives turns slowly

source [file dirname [file dirname [file normalize [info script]]]]/flow/libraries.tcl
read_db $::env(SLEW_DATABASE)
set block [ord::get_db_block]
set root [$block findInst clkbuf_0_clk_core_i]
if {$root eq "NULL"} {
    error "clock slew bad input: no root buffer clkbuf_0_clk_core_i"
}
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
$root swapMaster $weak
write_db $::env(SLEW_BAD_DATABASE)
puts "clock slew bad input: clkbuf_0_clk_core_i is now [[$root getMaster] getName]"
