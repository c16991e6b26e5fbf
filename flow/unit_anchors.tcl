# Unit anchors at the top: the registers of the APB slave go to the west end
# of the north band, and those of each pair merge under the boundary of its
# two tiles, before the incremental global placement, which then pulls each
# unit's logic after its registers. The registers stay fixed (FIRM) only for
# that placement; legalisation and repair may move them again.
#
# The places are the same boxes that the floorplan check reports against:
# the APB slave apb_region_width wide from the core's west edge, between the
# tile row and the core's north edge; pair merge p pair_region_width wide,
# centred on the boundary of tiles 2p and 2p+1, between the core's south edge
# and the tile row.

proc unit_places {} {
  global apb_region_width pair_region_width
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eid_tile"} {
      set box [$inst getBBox]
      lappend tiles [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $tiles] != 8} {
    error "unit anchors: [llength $tiles] tiles found, 8 expected"
  }
  set tiles [lsort -integer -index 0 $tiles]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # The APB slave's output registers take the names of the top's nets
  # (cfg_set, tbl_wdata, ...), so they are named here with its hierarchy.
  set places [list [list "APB slave" \
    {^(u_apb_slave\.|cfg_req|cfg_set|tbl_req|tbl_tag|tbl_write|tbl_ring|tbl_addr|tbl_wdata|prst_sync_n)} \
    [$core xMin] [lindex $tiles 0 3] [expr {[$core xMin] + round($apb_region_width * $dbu)}] [$core yMax]]]
  for {set pair 0} {$pair < 4} {incr pair} {
    set boundary [expr {([lindex $tiles [expr {2 * $pair}] 1] + [lindex $tiles [expr {2 * $pair + 1}] 0]) / 2}]
    set half [expr {round($pair_region_width * $dbu / 2)}]
    lappend places [list "pair merge $pair" "^gen_pair\\\\?\\\[$pair\\\\?\\\]\\." \
      [expr {$boundary - $half}] [$core yMin] [expr {$boundary + $half}] [lindex $tiles 0 2]]
  }
  return $places
}

# Each unit's registers keep their arrangement. The APB slave's group is
# shrunk to fit its place where it is larger, and its centre put on the
# place's centre. A pair merge's group keeps its size and is moved along the
# strip until its mean lies on the tile boundary, each register held inside
# the south band: shrunk into the 90 um place, the merges' logic packed into
# the band and missed setup by 106.5 ps at global route (R23).
proc anchor_units {} {
  set block [ord::get_db_block]
  set anchored {}
  foreach place [unit_places] {
    lassign $place name pattern x0 y0 x1 y1
    set registers {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
        lappend registers $inst
      }
    }
    if {[llength $registers] == 0} {
      error "unit anchors: no register of the $name"
    }
    set gx0 1e18; set gy0 1e18; set gx1 -1e18; set gy1 -1e18
    set sum_x 0.0
    foreach inst $registers {
      lassign [$inst getLocation] x y
      set gx0 [expr {min($gx0, $x)}]; set gy0 [expr {min($gy0, $y)}]
      set gx1 [expr {max($gx1, $x)}]; set gy1 [expr {max($gy1, $y)}]
      set sum_x [expr {$sum_x + $x}]
    }
    set mean_x [expr {$sum_x / [llength $registers]}]
    # Room is left for the cells' own size at the far edges.
    set margin 2000
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    if {[string match "pair merge*" $name]} {
      set shift [expr {$cx - $mean_x}]
      foreach inst $registers {
        lassign [$inst getLocation] x y
        set nx [expr {round($x + $shift)}]
        set ny [expr {round(min($y1 - $margin, max($y0 + $margin, $y)))}]
        $inst setLocation $nx $ny
        $inst setPlacementStatus FIRM
        lappend anchored $inst
      }
      set from_x $mean_x
    } else {
      set scale_x [expr {min(1.0, double($x1 - $x0 - 2 * $margin) / max(1, $gx1 - $gx0))}]
      set scale_y [expr {min(1.0, double($y1 - $y0 - 2 * $margin) / max(1, $gy1 - $gy0))}]
      set gcx [expr {($gx0 + $gx1) / 2.0}]
      set gcy [expr {($gy0 + $gy1) / 2.0}]
      foreach inst $registers {
        lassign [$inst getLocation] x y
        set nx [expr {round($cx + ($x - $gcx) * $scale_x)}]
        set ny [expr {round($cy + ($y - $gcy) * $scale_y)}]
        $inst setLocation $nx $ny
        $inst setPlacementStatus FIRM
        lappend anchored $inst
      }
      set from_x $gcx
    }
    puts [format "unit anchors: %s, %d registers spread over %.1f x %.1f um moved from %.1f to %.1f um along the strip" \
      $name [llength $registers] [expr {($gx1 - $gx0) / 1000.0}] [expr {($gy1 - $gy0) / 1000.0}] \
      [expr {$from_x / 1000.0}] [expr {$cx / 1000.0}]]
  }
  return $anchored
}

# The compute side of configuration and table access belongs at the centre
# beside the SRAM row (specification, Floorplan), where the first placement
# puts it. With the APB slave at the west end and nothing holding it, the
# fresh placement took its 311 registers to the west end too, and the table
# read from the SRAMs into tbl_rdata missed setup by 74.2 ps after the clock
# tree (R27). Its registers, with the outputs that take the top's net
# names, stay where the first placement put them.
proc hold_units {} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]
        && [regexp {^(u_config\.|cfg_ack|cfg_loaded|active_bank|tbl_ack|tbl_rdata)} [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  if {[llength $held] == 0} {
    error "unit anchors: no register of the configuration's compute side"
  }
  puts "unit anchors: compute side of configuration, [llength $held] registers held where the first placement put them"
  return $held
}

proc release_units {anchored} {
  foreach inst $anchored {
    $inst setPlacementStatus PLACED
  }
}
