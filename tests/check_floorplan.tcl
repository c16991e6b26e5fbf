source flow/common.tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set errors {}

proc fail {message} {
  global errors
  lappend errors $message
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# UTILIZATION
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
puts [format "utilization %.1f%% of %.0f um2" [expr {100 * $utilization}] $free_area]
if {$utilization > 0.70} {
  fail [format "utilization %.1f%% is over 70%%" [expr {100 * $utilization}]]
}
if {$level eq "eid_tile"} {
  puts [format "target utilization %.0f%%" [expr {100 * $core_utilization}]]
  if {$utilization < $core_utilization - 0.02} {
    fail [format "utilization %.1f%% is under the %.0f%% target" [expr {100 * $utilization}] \
      [expr {100 * $core_utilization}]]
  }
  set aspect [expr {double([$core dy]) / [$core dx]}]
  if {abs($aspect / $core_aspect - 1) > 0.05} {
    fail [format "core aspect %.3f is off the %.3f target" $aspect $core_aspect]
  }
}

# KEEP-OUTS
# No cell outside the core, inside a macro's 2 um halo, or in a blockage.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round(2.0 * $dbu)}]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
# At the top the whole tile row, channels and ends included, is kept free.
set row_low 1e18
set row_high -1e18
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "eid_tile"} {
    set row_low [expr {min($row_low, [[$inst getBBox] yMin])}]
    set row_high [expr {max($row_high, [[$inst getBBox] yMax])}]
  }
}
if {$row_high > $row_low} {
  lappend keepouts [list "tile row" [$core xMin] $row_low [$core xMax] $row_high]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr intruders
    fail "[$inst getName] lies outside the core"
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      fail "[$inst getName] lies in the keep-out of $name"
    }
  }
}
puts "cells in keep-outs: $intruders"

# PIN SIDES AND LAYERS
# Each rule: port patterns, edge, layer, and the stretch of the edge in um.
proc pin_rule {patterns edge layer {low -1e9} {high 1e9}} {
  global pin_rules
  lappend pin_rules [list $patterns $edge $layer $low $high]
}
set pin_rules {}
if {$level eq "eid_tile"} {
  foreach group $north_groups {
    pin_rule $group top $vertical_pin_layer
  }
  foreach group $south_groups {
    pin_rule $group bottom $vertical_pin_layer
  }
  pin_rule $west_groups left $horizontal_pin_layer
  pin_rule $east_groups right $horizontal_pin_layer
} else {
  set centre [expr {[um [$die dx]] / 2}]
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      lappend srams [list [$inst getName] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
    }
  }
  set srams [lsort -real -index 1 $srams]
  for {set ring 0} {$ring < 12} {incr ring} {
    set pair [expr {$ring / 2}]
    set west [lindex $srams [expr {2 * $pair}] 2]
    set east [lindex $srams [expr {2 * $pair + 1}] 1]
    set low [expr {10 * $ring}]
    pin_rule [concat [bits col_long $low [expr {$low + 9}]] [bits col_short $low [expr {$low + 9}]]] \
      top $vertical_pin_layer $west $east
  }
  pin_rule {clk rst_n col_valid col_start col_bx*} top $vertical_pin_layer [expr {$centre - 10}] [expr {$centre + 10}]
  pin_rule {cand_*} bottom $vertical_pin_layer [expr {$centre - $cand_span / 2}] [expr {$centre + $cand_span / 2}]
  pin_rule {pclk presetn apb_* scan_en scan_in*} left $horizontal_pin_layer
  pin_rule {scan_out*} right $horizontal_pin_layer
}
set checked 0
foreach rule $pin_rules {
  lassign $rule patterns edge layer low high
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      fail "no port matches $pattern"
    }
    foreach port $ports {
      set name [get_full_name $port]
      set bterm [$block findBTerm $name]
      set pins [$bterm getBPins]
      if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        fail "$name is not placed"
        continue
      }
      set shape [lindex [[lindex $pins 0] getBoxes] 0]
      set pin_layer [[$shape getTechLayer] getName]
      set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      set on_edge [dict create \
        top [expr {[$shape yMax] == [$die yMax]}] bottom [expr {[$shape yMin] == [$die yMin]}] \
        left [expr {[$shape xMin] == [$die xMin]}] right [expr {[$shape xMax] == [$die xMax]}]]
      set along [expr {$edge in {top bottom} ? $x : $y}]
      if {![dict get $on_edge $edge]} {
        fail "$name is not on the $edge edge"
      } elseif {$pin_layer ne $layer} {
        fail "$name is on $pin_layer, not $layer"
      } elseif {$along < $low || $along > $high} {
        fail [format "%s at %.2f um lies outside %.2f to %.2f um" $name $along $low $high]
      }
      incr checked
    }
  }
}
puts "pins checked: $checked of [llength [$block getBTerms]]"

# Tile columns are in ring order from west to east.
if {$level eq "eid_tile"} {
  set previous -1
  for {set bit 0} {$bit < 324} {incr bit 27} {
    set box [[lindex [[$block findBTerm "col_data\[$bit\]"] getBPins] 0] getBBox]
    if {[$box xMin] <= $previous} {
      fail "ring [expr {$bit / 27}] columns are not east of the ring before"
    }
    set previous [$box xMin]
  }
}

# MACRO ORIENTATION
if {$level eq "eid_top"} {
  set tiles {}
  set srams {}
  foreach inst $macros {
    set entry [list $inst [um [[$inst getBBox] xMin]]]
    if {[[$inst getMaster] getName] eq "eid_tile"} {
      lappend tiles $entry
    } else {
      lappend srams $entry
    }
  }
  if {[llength $tiles] != 8 || [llength $srams] != 12} {
    fail "[llength $tiles] tiles and [llength $srams] SRAMs, not 8 and 12"
  }
  set previous {}
  foreach entry [lsort -real -index 1 $tiles] {
    set inst [lindex $entry 0]
    if {[$inst getOrient] ne "R0"} {
      fail "tile [$inst getName] is [$inst getOrient], not N"
    }
    if {$previous ne ""} {
      set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$gap > 10.0} {
        fail [format "channel of %.2f um west of %s is over 10 um" $gap [$inst getName]]
      }
      if {[[$inst getBBox] yMin] != [[$previous getBBox] yMin]} {
        fail "tile [$inst getName] is out of the row"
      }
    }
    set previous $inst
  }
  # Pairs west to east: FN then N, with the pin edges facing.
  set index 0
  foreach entry [lsort -real -index 1 $srams] {
    set inst [lindex $entry 0]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      fail "SRAM [$inst getName] is [$inst getOrient], not $expected"
    }
    incr index
  }
}

# UNIT PLACES
# The APB slave's registers belong at the west end of the north band, and
# each pair merge's registers under the boundary of its two tiles.
if {$level eq "eid_top"} {
  set tile_bounds {}
  foreach entry [lsort -real -index 1 $tiles] {
    set box [[lindex $entry 0] getBBox]
    lappend tile_bounds [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
  proc unit_centre {pattern} {
    set count 0
    set x 0.0
    set y 0.0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        lassign [$inst getLocation] left bottom
        set x [expr {$x + [um $left]}]
        set y [expr {$y + [um $bottom]}]
        incr count
      }
    }
    if {$count == 0} {
      return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}] $count]
  }
  set units [list [list "APB slave" {^u_apb_slave\.} [um [$core xMin]] [lindex $tile_bounds 0 3] \
    [expr {[um [$core xMin]] + $apb_region_width}] [um [$core yMax]]]]
  for {set pair 0} {$pair < 4} {incr pair} {
    set boundary [expr {([lindex $tile_bounds [expr {2 * $pair}] 1] + [lindex $tile_bounds [expr {2 * $pair + 1}] 0]) / 2}]
    lappend units [list "pair merge $pair" "^gen_pair\\\\?\\\[$pair\\\\?\\\]\\." \
      [expr {$boundary - $pair_region_width / 2}] [um [$core yMin]] \
      [expr {$boundary + $pair_region_width / 2}] [lindex $tile_bounds 0 2]]
  }
  foreach unit $units {
    lassign $unit name pattern x0 y0 x1 y1
    set centre [unit_centre $pattern]
    if {$centre eq ""} {
      fail "no register of the $name"
      continue
    }
    lassign $centre x y count
    puts [format "%s: %d registers centred at %.1f %.1f um, place %.1f %.1f to %.1f %.1f um" \
      $name $count $x $y $x0 $y0 $x1 $y1]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      fail [format "the %s is centred at %.1f %.1f um, outside its place" $name $x $y]
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] to scan_out[k] over SI and QN, through
# buffers and the tiles' own chains. A QN net can also feed logic, so the
# next link is searched through buffers and inverters only.
proc next_link {net index} {
  if {"scan_out\[$index\]" in [lmap term [$net getBTerms] {$term getName}]} {
    return end
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      return $iterm
    }
    if {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$index\]"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [next_link [[$inst findITerm Y] getNet] $index]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set blocks 0
  while {1} {
    set link [next_link $net $index]
    if {$link eq "end"} {
      break
    }
    if {$link eq ""} {
      fail "chain $index breaks at net [$net getName]"
      break
    }
    set inst [$link getInst]
    if {[[$inst getMaster] isBlock]} {
      incr blocks
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    } else {
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      fail "chain $index ends unconnected at [$inst getName]"
      break
    }
    if {$length + $blocks > $scan_flops + 8} {
      fail "chain $index does not end"
      break
    }
  }
  puts "chain $index: $length flops, $blocks tiles"
  if {$length > $max_chain_length} {
    fail "chain $index has $length flops, over $max_chain_length"
  }
  incr chained $length
  incr chains
}
if {$chains == 0} {
  fail "no scan chain"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

# ROUTING LAYERS
# The flow's top layers match the locked limits, and no pin or supply
# wire lies above them.
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M\d)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $text -> top_supply_layer
foreach layers [list $signal_layers $clock_layers] {
  if {[lindex [split $layers -] 1] ne $top_layer} {
    fail "routing layers $layers do not end at $top_layer"
  }
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level_of [[$shape getTechLayer] getRoutingLevel]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
      if {$level_of > $limit} {
        fail "pin [$bterm getName] is on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $supply_level} {
        fail "$net has a wire on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}
if {$supply_pin_layers ne ""} {
  foreach net {VDD VSS} {
    set layers {}
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach shape [$pin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne $supply_pin_layers} {
      fail "$net pins are on [lsort -unique $layers], not $supply_pin_layers"
    }
  }
}

if {[llength $errors] > 0} {
  foreach message [lrange $errors 0 49] {
    puts "FAIL: $message"
  }
  if {[llength $errors] > 50} {
    puts "FAIL: [expr {[llength $errors] - 50}] more"
  }
  puts "check_floorplan: [llength $errors] errors in $::env(DATABASE)"
  exit 1
}
puts "check_floorplan: $::env(DATABASE) passes"
