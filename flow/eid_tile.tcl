# FLOORPLAN
set core_utilization 0.58
set core_aspect [expr {58.0 / 110.0}]
set core_margin 0.540
set macro_lefs {}
set macro_libs {}

# Column pins are grouped by ring from west to east, with the control
# pins between rings 5 and 6 under the clock entry of the top.
set north_groups {}
for {set ring 0} {$ring < 12} {incr ring} {
  lappend north_groups [bits col_data [expr {27 * $ring}] [expr {27 * $ring + 26}]]
  if {$ring == 5} {
    lappend north_groups {col_load* col_done col_apply cfg_* rst_n clk scan_en}
  }
}
set south_groups {}
for {set slot 0} {$slot < 4} {incr slot} {
  lappend south_groups [concat \
    [bits cand_valid $slot $slot] [bits cand_phi $slot $slot] \
    [bits cand_eta [expr {4 * $slot}] [expr {4 * $slot + 3}]] \
    [bits cand_et [expr {15 * $slot}] [expr {15 * $slot + 14}]] \
    [bits cand_ll [expr {20 * $slot}] [expr {20 * $slot + 19}]]]
}
set west_groups {scan_in*}
set east_groups {scan_out*}
set scan_pin_span 3.0
set vertical_pin_layer M5
set horizontal_pin_layer M4

# POWER GRID
set supply_pin_layers M6
set straps {
  M5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
}
set grid_connections {{M1 M2} {M2 M5} {M5 M6}}
set macro_grids {}

# PLACEMENT
set place_density 0.68
set max_chain_length 800

# CLOCK TREE
# Mean insertion delay of the tile's own tree at SS, as the first tree
# built it (236 to 308 ps); views written before the tree carry it.
set clock_target_latency 270
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Hold inside the tile reads a few ps worse in flat timing of the top, so
# the tile keeps a margin.
set hold_margin 10

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# GDS
set macro_gds {}

# TIMING REPORT
# Register groups by the names that synthesis gives the flops.
set path_groups {
  inputs        {[all_inputs -no_clocks]} {[all_registers]}
  operands      {[get_cells slots*]} {[get_cells g_engine*towers*]}
  engine        {[get_cells g_engine*]} {[get_cells {g_engine* f_*}]}
  arbiter       {[get_cells {f_* u_control* et_thr* ll_thr*}]} {[get_cells {u_arbiter* c_*}]}
  best_four     {[get_cells {u_arbiter* c_*}]} {[get_cells u_best_four*]}
  outputs       {[all_registers]} {[all_outputs]}
}
