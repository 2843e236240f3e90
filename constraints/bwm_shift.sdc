# Scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, every port driven by the tester at the shift rate
set shift_period 10000.0

create_clock -name clk_core -period $shift_period [get_ports clk_core_i]
create_clock -name clk_axi -period $shift_period [get_ports clk_axi_i]
create_clock -name clk_sys -period $shift_period [get_ports clk_sys_i]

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

# Hold scan_en_i high, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en_i]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Scan chains, half the shift period each way
set scan_budget [expr {0.5 * $shift_period}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in_i*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in_i*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out_o*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out_o*]

# Functional ports keep their functional budgets on the shift clocks
set core_period 943.4
set tap_budget [expr {0.65 * $core_period}]
set_input_delay {*}$outside -max $tap_budget [get_ports {tap_valid_i* tap_write_i* tap_addr_i* tap_id_i* tap_qos_i* tap_bytes_i*}]
set_input_delay {*}$outside -min 0.0 [get_ports {tap_valid_i* tap_write_i* tap_addr_i* tap_id_i* tap_qos_i* tap_bytes_i*}]
set_output_delay {*}$outside -max $tap_budget [get_ports over_limit_o*]
set_output_delay {*}$outside -min 0.0 [get_ports over_limit_o*]

set axi_budget 850.0
set axi_inputs [get_ports {s_axi_awaddr_i* s_axi_awvalid_i s_axi_wdata_i* s_axi_wstrb_i* s_axi_wvalid_i s_axi_bready_i s_axi_araddr_i* s_axi_arvalid_i s_axi_rready_i}]
set axi_outputs [get_ports {s_axi_awready_o s_axi_wready_o s_axi_bresp_o* s_axi_bvalid_o s_axi_arready_o s_axi_rdata_o* s_axi_rresp_o* s_axi_rvalid_o irq_o}]
set outside [at_mean_arrival clk_axi]
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

set count_budget [expr {0.5 * $shift_period}]
set outside [at_mean_arrival clk_sys]
set_input_delay {*}$outside -max $count_budget [get_ports sys_count_gray_i*]
set_input_delay {*}$outside -min 0.0 [get_ports sys_count_gray_i*]

# Raw resets, each into its own two-stage synchronizer
foreach reset {reset_core_n_i reset_axi_n_i reset_sys_n_i} {
    # Keep the functional bound of one core period on the asynchronous reset, since the wire is the same in both modes
    set_max_delay -ignore_clock_latency $core_period -from [get_ports $reset]
    # Drop the hold check, because the reset has no clock of its own
    set_false_path -hold -from [get_ports $reset]
}

# Gray count into the core clock
set sync_inputs [get_pins {u_timestamp.u_sync.stage_1*/D}]
# Keep the functional bound on the capture register to the first synchronizer stage, which takes SI and not D while shifting
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_sys] -to $sync_inputs
# Drop the hold check on that D path, which no shift cycle captures
set_false_path -hold -from [get_clocks clk_sys] -to $sync_inputs
