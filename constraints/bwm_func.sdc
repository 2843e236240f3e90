# Functional mode

source /opt/signoff/sdc.tcl

# Clocks
set core_period 943.4
set axi_period [expr {2 * $core_period}]
set sys_period 10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core_i]
create_clock -name clk_axi -period $axi_period -waveform [list 0 $core_period] [get_ports clk_axi_i]
create_clock -name clk_sys -period $sys_period [get_ports clk_sys_i]

# Clock transition limit at every pin of the clock trees, at every corner (specification, Clocking: clock
# transition limit)
set_max_transition -clock_path 75.0 [all_clocks]

# Uncertainty
set setup_uncertainty 28.0
set hold_uncertainty 8.0
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Add the pin skew between clk_core_i and clk_axi_i, either order
set pin_skew 20.0
foreach {launch capture} {clk_core clk_axi clk_axi clk_core} {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Give the macros twice the cell derate, because they have a typical view only
foreach macro {fakeregfile_64x64 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Hold scan_en_i low, so every scan flop takes D and every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en_i]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Snoop taps and over-limit bits
set tap_budget [expr {0.65 * $core_period}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $tap_budget [get_ports {tap_valid_i* tap_write_i* tap_addr_i* tap_id_i* tap_qos_i* tap_bytes_i*}]
set_input_delay {*}$outside -min 0.0 [get_ports {tap_valid_i* tap_write_i* tap_addr_i* tap_id_i* tap_qos_i* tap_bytes_i*}]
set_output_delay {*}$outside -max $tap_budget [get_ports over_limit_o*]
set_output_delay {*}$outside -min 0.0 [get_ports over_limit_o*]

# Scan outputs, held to half the core period, since every chain ends on the core clock
set scan_budget [expr {0.5 * $core_period}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out_o*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out_o*]

# Time each scan input on the clock of the first flip-flop of its chain, at half that clock's period. A chain
# that starts on clk_sys would otherwise carry a path from clk_core into clk_sys, which has no common period.
set scan_heads {}
foreach clock {clk_axi clk_sys} {
    set guest_inputs [lmap pin [all_registers -clock $clock -data_pins] {get_full_name $pin}]
    foreach port [get_ports -quiet scan_in_i*] {
        foreach end [get_fanout -from $port -endpoints_only -flat] {
            if {[get_full_name $end] in $guest_inputs} {
                dict set scan_heads [get_full_name $port] $clock
            }
        }
    }
}
set head_periods [dict create clk_core $core_period clk_axi $axi_period clk_sys $sys_period]
set head_clocks {}
foreach clock [dict keys $head_periods] {
    dict set head_clocks $clock [at_mean_arrival $clock]
}
foreach port [get_ports -quiet scan_in_i*] {
    set clock clk_core
    if {[dict exists $scan_heads [get_full_name $port]]} {
        set clock [dict get $scan_heads [get_full_name $port]]
    }
    set head_budget [expr {0.5 * [dict get $head_periods $clock]}]
    set_input_delay {*}[dict get $head_clocks $clock] -max $head_budget $port
    set_input_delay {*}[dict get $head_clocks $clock] -min 0.0 $port
}

# AXI4-Lite slave and interrupt
set axi_budget 850.0
set axi_inputs [get_ports {s_axi_awaddr_i* s_axi_awvalid_i s_axi_wdata_i* s_axi_wstrb_i* s_axi_wvalid_i s_axi_bready_i s_axi_araddr_i* s_axi_arvalid_i s_axi_rready_i}]
set axi_outputs [get_ports {s_axi_awready_o s_axi_wready_o s_axi_bresp_o* s_axi_bvalid_o s_axi_arready_o s_axi_rdata_o* s_axi_rresp_o* s_axi_rvalid_o irq_o}]
set outside [at_mean_arrival clk_axi]
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# System count, which leaves the counter's own register at most half a clk_sys period before the edge
set count_budget [expr {0.5 * $sys_period}]
set outside [at_mean_arrival clk_sys]
set_input_delay {*}$outside -max $count_budget [get_ports sys_count_gray_i*]
set_input_delay {*}$outside -min 0.0 [get_ports sys_count_gray_i*]

# Raw resets, each into its own two-stage synchronizer
foreach reset {reset_core_n_i reset_axi_n_i reset_sys_n_i} {
    # Bound the asynchronous reset to one core period, so that its synchronizer sees the release within a cycle
    set_max_delay -ignore_clock_latency $core_period -from [get_ports $reset]
    # Drop the hold check, because the reset has no clock of its own
    set_false_path -hold -from [get_ports $reset]
}

# Gray count into the core clock
set sync_inputs [get_pins {u_timestamp.u_sync.stage_1*/D}]
# Bound the capture register to the first synchronizer stage by one core period, which is the settling time that the two-sample agreement assumes
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_sys] -to $sync_inputs
# Drop the hold check between the unrelated clocks
set_false_path -hold -from [get_clocks clk_sys] -to $sync_inputs

# Lockup latches behind the clk_axi and clk_sys heads of the scan chains, into a clk_core scan input
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set lockup_ends [get_fanout -from [get_pins -of_objects $lockup_latches -filter "direction == output"] -endpoints_only -flat]
    # Bound each latch to its scan input by one core period, since scan_en_i = 0 keeps scan data out of every flip-flop in this mode
    set_max_delay -ignore_clock_latency $core_period -from $lockup_latches -to $lockup_ends
    # Drop the hold check on the same paths, which no functional cycle captures
    set_false_path -hold -from $lockup_latches -to $lockup_ends
}
