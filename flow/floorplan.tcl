source flow/common.tcl

proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

# Pins of one group keep their listed order inside a stretch of an edge.
proc pin_group {edge begin end patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "no ports match $patterns"
  }
  set_io_pin_constraint -region $edge:[format %.3f $begin]-[format %.3f $end] \
    -pin_names $names -group -order
}

proc make_rows {core_width core_height} {
  global site core_margin
  initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
      [expr {$core_margin + $core_height}]]
}

# Instance names of one macro, in index order.
proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $out_dir/1_synth.v
link_design $level
prepare_design

# OUTLINE
# The die sizes come from the plan's outline table (flow/outline.py).
source $out_dir/outline.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
foreach {name value step} [list core_width $core_width $site_width core_height $core_height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error [format "the %s of %.3f um is off the %.3f um grid" $name $value $step]
  }
}
if {$level eq "eid_top"} {
  set tile_master [[ord::get_db] findMaster eid_tile]
  set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
  set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
  set tile_pitch [snap [expr {$tile_width + $tile_channel}] $site_width]
  set row_width [snap [expr {7 * $tile_pitch + $tile_width + 2 * $end_space}] $site_width]
  set band_height [snap [expr {$south_band + $tile_height + $north_band}] $row_height]
  if {abs($row_width - $core_width) > 1e-6 || abs($band_height - $core_height) > 1e-6} {
    error [format "tiles and bands need a core of %.3f x %.3f um, the outline gives %.3f x %.3f um" \
      $row_width $band_height $core_width $core_height]
  }
}
make_rows $core_width $core_height

# SCAN SWAP
if {![file exists flow/scan_swap.tcl]} {
  error "flow/scan_swap.tcl is missing: the flops cannot be swapped for scan flops"
}
source flow/scan_swap.tcl
scan_swap

source $platform/openRoad/make_tracks.tcl

# MACROS
if {$level eq "eid_top"} {
  set tile_y [expr {$core_margin + $south_band}]
  set tiles [macros_of eid_tile]
  set x [expr {$core_margin + $end_space}]
  foreach tile $tiles {
    place_macro -macro_name $tile -location [list $x $tile_y] -orientation R0
    set x [expr {$x + $tile_pitch}]
  }

  # Top logic stays in the bands: the rows of the tile row go, channels and
  # both ends included, before the SRAMs are placed.
  cut_rows -halo_width_x $end_space -halo_width_y 0

  # Each pair faces its pins into a shared channel: the west SRAM is
  # mirrored (FN), the east one is upright (N). Pairs abut back to back.
  set srams [macros_of fakeram7_256x32]
  set sram_master [[ord::get_db] findMaster fakeram7_256x32]
  set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
  set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
  set pair_width [expr {2 * $sram_width + $sram_channel}]
  set row_width [expr {6 * $pair_width}]
  set row_x [snap [expr {$core_margin + ($core_width - $row_width) / 2}] $site_width]
  set row_start $row_x
  set sram_y [expr {floor(($core_margin + $core_height - $sram_height) / $row_height) * $row_height}]
  set channels {}
  foreach {west east} $srams {
    place_macro -macro_name $west -location [list $row_x $sram_y] -orientation MY
    set channel_x [expr {$row_x + $sram_width}]
    lappend channels $channel_x [expr {$channel_x + $sram_channel}]
    place_macro -macro_name $east -location [list [expr {$channel_x + $sram_channel}] $sram_y] -orientation R0
    set row_x [expr {$row_x + $pair_width}]
  }
  check_macros

  # No top wiring runs over a tile below M7, so east-west nets stay in the
  # bands. The tile abstract blocks these layers as well; the top keeps its
  # own obstructions, held 0.5 um inside the edges to leave the pins open.
  set block [ord::get_db_block]
  set inset [expr {round(0.5 * $dbu)}]
  foreach tile $tiles {
    set box [[$block findInst $tile] getBBox]
    foreach layer $tile_blocked_layers {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# POWER GRID
source flow/pdn.tcl

# PINS
if {$level eq "eid_tile"} {
  foreach {edge groups} [list top $north_groups bottom $south_groups] {
    set slice [expr {$die_width / [llength $groups]}]
    set begin 0
    foreach group $groups {
      pin_group $edge [expr {$begin + 0.5}] [expr {$begin + $slice - 0.5}] $group
      set begin [expr {$begin + $slice}]
    }
  }

  # scan_out[k] faces the next tile's scan_in[k] across the channel.
  set middle [expr {$die_height / 2}]
  pin_group left [expr {$middle - $scan_pin_span / 2}] [expr {$middle + $scan_pin_span / 2}] $west_groups
  pin_group right [expr {$middle - $scan_pin_span / 2}] [expr {$middle + $scan_pin_span / 2}] $east_groups
} else {
  # Each ring's columns enter above its SRAM pair's channel, the even ring
  # in the west half.
  foreach {west east} $channels pair {0 1 2 3 4 5} {
    set middle [expr {($west + $east) / 2}]
    foreach ring [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] \
        begin [list $west $middle] end [list $middle $east] {
      set low [expr {10 * $ring}]
      pin_group top $begin $end [concat [bits col_long $low [expr {$low + 9}]] \
        [bits col_short $low [expr {$low + 9}]]]
    }
  }
  set centre [expr {$die_width / 2}]
  pin_group top [expr {$centre - 4}] [expr {$centre + 4}] \
    [concat [bits col_bx 0 5] col_valid clk col_start rst_n [bits col_bx 6 11]]

  set slice [expr {$cand_span / 8}]
  for {set slot 0} {$slot < 8} {incr slot} {
    set begin [expr {$centre - $cand_span / 2 + $slot * $slice}]
    pin_group bottom $begin [expr {$begin + $slice}] [concat \
      [bits cand_valid $slot $slot] [bits cand_edge $slot $slot] \
      [bits cand_phi [expr {4 * $slot}] [expr {4 * $slot + 3}]] \
      [bits cand_eta [expr {4 * $slot}] [expr {4 * $slot + 3}]] \
      [bits cand_et [expr {15 * $slot}] [expr {15 * $slot + 14}]] \
      [bits cand_ll [expr {20 * $slot}] [expr {20 * $slot + 19}]] \
      [bits cand_bx [expr {12 * $slot}] [expr {12 * $slot + 11}]]]
  }

  set north_bottom [expr {$tile_y + $tile_height}]
  pin_group left [expr {$north_bottom + 1}] [expr {$die_height - 1}] {pclk presetn apb_*}
  pin_group left [expr {$tile_y + 1}] [expr {$north_bottom - 1}] {scan_en scan_in*}
  pin_group right [expr {$tile_y + 1}] [expr {$north_bottom - 1}] {scan_out*}
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -min_distance 2 -min_distance_in_tracks

# CHECKS
check_supplies

write_db $out_dir/2_floorplan.odb

# REPORTS
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "standard cells %.1f um2 on %.1f um2 free of macros, utilization %.1f%%" \
  [std_cell_area] $free_area [expr {100 * [std_cell_area] / $free_area}]]
if {$level eq "eid_tile"} {
  puts $report [format "target utilization %.1f%%" [expr {100 * $core_utilization}]]
}
if {$level eq "eid_top"} {
  puts $report [format "south band %.2f um, tile row %.2f um, north band %.2f um" \
    $south_band $tile_height [expr {$core_height - $south_band - $tile_height}]]
  puts $report [format "tiles %.3f x %.3f um at a pitch of %.3f um, channels %.3f um" \
    $tile_width $tile_height $tile_pitch [expr {$tile_pitch - $tile_width}]]
  puts $report [format "SRAM row from x %.3f to %.3f um at y %.3f um, pair channels %.3f um" \
    $row_start $row_x $sram_y $sram_channel]
}
close $report
