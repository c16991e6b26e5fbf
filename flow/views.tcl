source flow/common.tcl
set corner $::env(CORNER)
set view_dir $out_dir/views
file mkdir $view_dir

# The views are timed without input drivers, because write_timing_model
# adds the driver's delay to every arc.
set ::timing_view 1
set database $::env(DATABASE)
set stage [file rootname [file tail $database]]
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
open_stage $database

# Before the tree is built, the clock takes the tree's target insertion
# delay, so that the top balances against it from the start.
if {![info exists ::clock_tree_built]} {
  set_clock_latency $clock_target_latency [get_clocks clk]
}

# PARASITICS
if {$stage in {3_place 4_cts}} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/${level}_$corner.spef
  read_spef -corner $corner $view_dir/${level}_$corner.spef
}

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
  $view_dir/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
