# CLOCKS
set clk_period 10000
set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# MODE
# Scan enable is held high, since this mode times the shift paths.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# CLK: COLUMNS, CANDIDATES AND SCAN CHAINS 0 TO 15
set clk_inputs [get_ports col_*]
set clk_outputs [get_ports cand_*]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set clk_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_outside -max $clk_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $clk_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# CLK: RESET
# The raw compute reset is asynchronous and reaches only its synchronizer, so it is bounded instead of timed.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# PCLK: APB AND SCAN CHAIN 16
set pclk_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[16]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set pclk_budget [expr {0.4 * $pclk_period}]
set_input_delay {*}$pclk_outside -max $pclk_budget $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max $pclk_budget $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# PCLK: RESET
# The raw APB reset is asynchronous and reaches only its synchronizer, so it is bounded instead of timed.
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# The receiving side synchronizes the handshake levels, the resets and the
# Gray drop count, and captures held words only after a synchronized request
# or acknowledge. One clk period bounds each crossing, and hold does not
# apply between the clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
