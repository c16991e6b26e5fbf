# CLOCK
set clk_period 10000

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
# Scan enable is held high, since this mode times the shift paths.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
# Timing views are written without drivers, because write_timing_model adds the driver's delay to every arc.
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CLK: ALL PORTS
# Inputs keep the functional hold budget, since the tile feed and the
# neighbouring tile's last scan flop sit as close in shift as in use.
set budget [expr {0.4 * $clk_period}]
set inputs [get_ports {rst_n col_data* col_load* col_done col_apply cfg_* scan_in*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min -6 $inputs
set_output_delay {*}$outside -max $budget [get_ports {cand_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {cand_* scan_out*}]
