# CLOCK TREE PICTURE
# The top's clk distribution after the clock stage: the trunk and the tiles'
# clock pins, and the local trees of the north taps, the south taps and the
# centre, each highlighted in a colour of its own; the trees below the
# clock gates are drawn but not highlighted, and signal and supply wires
# are hidden. For doc/images, by hand:
#
# env DATABASE=build/eid_top/4_cts.odb OUTPUT=... openroad -gui -exit flow/clock_image.tcl
# (select needs the GUI; QT_QPA_PLATFORM=offscreen serves without a display)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# The nets of each group, by the branch of the trunk their clock comes
# from: trunk (0), tiles' pins (1), north taps (2), south taps and drops
# (3), centre (4), and the trees below the clock gates (5, not
# highlighted).
proc net_group {net} {
  set name [$net getName]
  if {[regexp {^clk_(trunk|run_south_\d+_drop)} $name] || $name eq "clk"} {
    return 0
  }
  if {[regexp {^clk_tile_} $name] || [regexp {^clk_delay_tile_} $name]} {
    return 1
  }
  if {[regexp {north_\d} $name]} {
    return 2
  }
  if {[regexp {south_\d} $name]} {
    return 3
  }
  if {[regexp {centre|clk_sram_} $name]} {
    return 4
  }
  return 5
}

set counts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] eq "pclk" || [string match *pclk* [$net getName]]} {
    continue
  }
  set group [net_group $net]
  if {$group == 5} {
    continue
  }
  set pattern [string map [list "\\\[" "??" "\\\]" "??"] [$net getName]]
  if {[select -type Net -name $pattern -highlight $group] > 0} {
    dict incr counts $group
  }
}
foreach group {0 1 2 3 4} {
  if {![dict exists $counts $group]} {
    error "clock picture: no net in group $group"
  }
  puts "clock picture: group $group, [dict get $counts $group] nets"
}
save_image -area [list 0 0 $die_width [ord::dbu_to_microns [$die dy]]] -width 3000 \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} $::env(OUTPUT)
