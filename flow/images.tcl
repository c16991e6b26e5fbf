read_db build/$::env(LEVEL)/6_final.odb
set report_dir build/$::env(LEVEL)/reports

# A whole-die picture with its wires, and for the top the centre of the row.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
save_image -resolution [expr {$die_width / 1000}] $report_dir/6_final.png
if {$die_width > 300} {
  set centre [expr {$die_width / 2}]
  save_image -area [list [expr {$centre - 100}] 0 [expr {$centre + 100}] $die_height] \
    -resolution 0.2 $report_dir/6_final_centre.png
}

# FLOORPLAN
# Macros with the cells' density over them and no wires, so that the bands
# and what fills them stay readable at the size of the whole die.
gui::set_heatmap Placement GridX 2.0
gui::set_heatmap Placement GridY 2.0
gui::set_heatmap Placement rebuild
save_image -resolution [expr {$die_width / 2000}] -display_option {{Nets/*} false} \
  -display_option {{Heat Maps/Placement Density} true} $report_dir/6_final_floorplan.png
