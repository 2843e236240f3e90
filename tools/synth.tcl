# Synthesis of the monitor bank

set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set sdc_file $::env(SYNTH_SDC)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set stage_dir $::env(SYNTH_STAGES)
set slvt_limit $::env(SYNTH_SLVT_LIMIT)
set_thread_count $::env(SYNTH_THREADS)
file mkdir $report_dir

# Read the slow corner in the order given: LVT first, which sets the units, and the macros last
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}

# Bar what the platform bars, and every flip-flop but DFFHQNx1, so that each one swaps to SDFHx1 at scan insertion
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price the SLVT twins up, so that they go only where time is short
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

set_reset_inputs {reset_core_n_i reset_axi_n_i reset_sys_n_i}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Count port delays from the registers' clock edge, as the budgets do at the mean arrival, in place of the estimated tree
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, including any that are always on
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $stage_dir
report_results
report_estimate -path_count 2 > $report_dir/synth_estimate.rpt

# Count cells by kind and threshold
set counts [dict create total 0 flops 0 gates 0 buffers 0 inverters 0 macros 0 LVT 0 SLVT 0 RVT 0]
set area 0.0
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    dict incr counts total
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    if {[string match DFF* $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts gates }
    if {[get_property $cell is_buffer]} { dict incr counts buffers }
    if {[get_property $cell is_inverter]} { dict incr counts inverters }
    switch -glob $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
    }
}
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, $standard)}]

# Take the worst slack of the layout estimate from its report
set estimate_slack 1e30
set estimate [open $report_dir/synth_estimate.rpt]
foreach line [split [read $estimate] \n] {
    if {[regexp {^Path .* slack (-?[0-9.]+)$} $line -> slack]} {
        set estimate_slack [expr {min($estimate_slack, $slack)}]
    }
}
close $estimate

# Write the summary
set summary [open $report_dir/synth_summary.rpt w]
puts $summary "top               $top"
dict for {key value} $counts {
    puts $summary [format "%-17s %d" $key $value]
}
puts $summary [format "%-17s %.1f" slvt_percent $slvt_share]
puts $summary [format "%-17s %.1f" lvt_percent [expr {100.0 * [dict get $counts LVT] / max(1, $standard)}]]
puts $summary [format "%-17s %.2f" area_um2 $area]
puts $summary [format "%-17s %.1f" estimate_slack_ps $estimate_slack]
puts $summary [format "%-17s %.1f" worst_slack_ps [worst_slack -max]]
puts $summary [format "%-17s %.1f" total_negative_ps [total_negative_slack -max]]
close $summary

report_cell_usage -flat > $report_dir/synth_cells.rpt
report_checks -path_count 20 > $report_dir/synth_timing.rpt
report_check_types -violators > $report_dir/synth_electrical.rpt
write_register_record -flat $report_dir/synth_registers.tsv

# Stop short of the netlist when SLVT is over its share
if {$slvt_share > $slvt_limit} {
    error [format "SLVT holds %.1f%% of the cells, above the limit of %s%%" $slvt_share $slvt_limit]
}
puts [format "synthesis: %d cells, %.1f%% SLVT, slack %.1f ps by the layout estimate and %.1f ps by ideal clocks" $standard $slvt_share $estimate_slack [worst_slack -max]]

write_netlist $netlist
