# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} $straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
foreach connection $grid_connections {
  lassign $connection lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# MACRO GRIDS
foreach {cell halo lower upper cut_pitch} $macro_grids {
  define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE -halo $halo
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid $cell -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $cell -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

pdngen

# BUMPS
# The bump array is modelled by its feed points: every strap of the bump's
# net on the top layer under its pad, at the pad's centre row.
if {[info exists bump_pitch]} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set straps_by_net {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          dict lappend straps_by_net $net [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  set report [open $report_dir/bumps.tsv w]
  puts $report "bump\tnet\tpad_x_um\tpad_y_um\tlayer\tfeed_x_um\tfeed_y_um"
  set columns [expr {int([$die dx] / $dbu / $bump_pitch)}]
  set rows [expr {int([$die dy] / $dbu / $bump_pitch)}]
  set x0 [expr {([$die dx] / double($dbu) - ($columns - 1) * $bump_pitch) / 2}]
  set y0 [expr {([$die dy] / double($dbu) - ($rows - 1) * $bump_pitch) / 2}]
  set bump 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set x [expr {$x0 + $column * $bump_pitch}]
      set y [expr {$y0 + $row * $bump_pitch}]
      foreach strap [lsort -real -unique [dict get $straps_by_net $net]] {
        if {abs($strap - $x) <= $bump_pad / 2} {
          puts $report [format "%d\t%s\t%.3f\t%.3f\tM9\t%.3f\t%.3f" $bump $net $x $y $strap $y]
        }
      }
      incr bump
    }
  }
  close $report
  puts "bumps: $columns x $rows at $bump_pitch um, pads of $bump_pad um"
}
