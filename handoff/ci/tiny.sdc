# Functional mode of the tiny block

create_clock -name clk_core -period 500.0 [get_ports clk_core_i]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

set_case_analysis 0 [get_ports scan_en_i]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Budgets against the clock at the later register
set outside [list -clock clk_core -reference_pin [get_pins state_0/CLK]]
set_input_delay {*}$outside -max 300.0 [get_ports tap_valid_i*]
set_input_delay {*}$outside -min 0.0 [get_ports tap_valid_i*]
set_output_delay {*}$outside -max 300.0 [get_ports over_limit_o*]
set_output_delay {*}$outside -min 0.0 [get_ports over_limit_o*]
