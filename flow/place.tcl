source flow/common.tcl
open_stage $out_dir/2_floorplan.odb

# GLOBAL PLACEMENT
# scan_stitch wants every SE pin on the scan_en net itself, so the placer's
# buffering leaves that net alone until the chains are stitched.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $place_density

# UNIT ANCHORS
# Where the level asks for it, units' registers move to their planned places
# and are held there for the incremental placement (flow/unit_anchors.tcl).
# They move before the chains are stitched by location: stitched first, each
# chain kept the order of the registers' old places, and moving the APB
# slave and pair merges 0 and 3 added about 200,000 um of scan wire, with
# 1.72 million um at global route against 1.17 million without anchors
# (R27).
set anchored {}
if {[info exists unit_anchors] && $unit_anchors} {
  source flow/unit_anchors.tcl
  set anchored [concat [anchor_units] [hold_units]]
}

# SCAN STITCH
if {![file exists flow/scan_stitch.tcl]} {
  error "flow/scan_stitch.tcl is missing: the scan chains cannot be stitched"
}
source flow/scan_stitch.tcl
scan_stitch
unset_dont_touch [get_nets scan_en]
check_constrained

# With anchors, the second placement starts afresh around them: an
# incremental one left most of a moved unit's logic where the first had put
# it, up to 130 um from its registers (R27).
if {[llength $anchored] > 0} {
  global_placement -timing_driven -routability_driven -density $place_density
  release_units $anchored
} else {
  global_placement -incremental -timing_driven -routability_driven -density $place_density
}

# The CI run stops here, once the cells are legal.
if {[info exists ::env(STOP_AFTER_GLOBAL)]} {
  detailed_placement
  check_placement
  check_macros
  global_connect
  check_supplies
  write_db $out_dir/3_gpl.odb
  exit
}

# DESIGN REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design {*}$repair_design_args
if {[info exists column_bus_repeater_length]} {
  column_bus_repeaters $column_bus_repeater_length
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
check_macros
global_connect
check_supplies

write_db $out_dir/3_place.odb

# COLUMN BUS
# Each tile feed register's data input is traced back through its repeaters
# to the ring slice's register, and the longest stage is reported.
if {[info exists column_bus_segment_limit]} {
  column_bus_report $report_dir/3_column_bus.rpt $column_bus_segment_limit
}

# REPORTS
estimate_parasitics -placement
report_stage 3_place

# A whole-die picture, and the centre at full detail for the top.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
save_image -resolution [expr {$die_width / 3000}] -display_option {Nets/* false} $report_dir/3_place.png
set centre [expr {$die_width / 2}]
save_image -area [list [expr {max(0, $centre - 100)}] 0 [expr {min($die_width, $centre + 100)}] $die_height] \
  -resolution 0.05 -display_option {Nets/* false} $report_dir/3_place_centre.png

# Global routing here only measures congestion; the routes are not kept.
tee -quiet -variable routing "global_route -verbose -allow_congestion"
set report [open $report_dir/3_congestion.rpt w]
puts $report [string range $routing [string first "Final congestion report" $routing] end]
close $report
gui::set_heatmap Routing rebuild
save_image -resolution [expr {$die_width / 3000}] -display_option {{Heat Maps/Routing Congestion} true} \
  $report_dir/3_congestion.png
