# CLOCK
set clk_period 941

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  # Scan enable is held low in functional mode. The flow leaves it free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# ENVIRONMENT
# Timing views are written without drivers, because write_timing_model adds the driver's delay to every arc.
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CLK: TILE FEED
# The feed register sits a few microns above the pins, so its data can
# change 6 ps before the tile's mean clock edge.
set feed_inputs [get_ports {rst_n col_data* col_load* col_done col_apply cfg_*}]
set_input_delay {*}$outside -max 150 $feed_inputs
set_input_delay {*}$outside -min -6 $feed_inputs

# CLK: CANDIDATES TO THE PAIR MERGE
set_output_delay {*}$outside -max 600 [get_ports cand_*]
set_output_delay {*}$outside -min 0 [get_ports cand_*]

# CLK: SCAN
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min -6 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
