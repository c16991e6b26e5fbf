source flow/common.tcl
set corner $::env(CORNER)
set view_dir $out_dir/views
file mkdir $view_dir

# The views are timed without input drivers, because write_timing_model
# adds the driver's delay to every arc.
set ::timing_view 1
set database $::env(DATABASE)
if {[string match *4_cts* $database]} {
  set ::clock_tree_built 1
}
open_stage $database

# Before the tree is built, the clock takes the tree's target insertion
# delay, so that the top balances against it from the start.
if {![info exists ::clock_tree_built]} {
  set_clock_latency $clock_target_latency [get_clocks clk]
}
estimate_parasitics -placement

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
  $view_dir/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
