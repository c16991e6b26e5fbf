source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(DATABASE)
set start_time [clock seconds]

# LEAKAGE RECOVERY
# Cells move towards RVT by slack on the routed database. The Vt flavours of
# a cell share their layout, so no wire changes and nothing is routed here.
# A moved cell must keep the smaller of its own setup slack before and a
# margin, and the smaller of its own hold slack before and zero, and so must
# every endpoint in both modes.
set setup_floor_margin 20.0

# PARASITICS
# The stage that wrote the database extracted it afterwards. Extracting here
# would drop the router's patches from the database written below.
set spef [file rootname $::env(DATABASE)].spef
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $spef
}

# MODES
# Recovery is timed in both sign-off modes, with scan_en held low (func) and
# high (shift), and the flow's free scan_en is dropped. Once a second mode
# exists this OpenSTA leaves the scenes of define_corners without
# constraints, and a scene name can't be defined twice, so every mode gets
# scenes of its own that share the parasitics read above.
proc corner_libraries {corner tag} {
  global lib_dir macro_libs
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach {lib_corner lib} $macro_libs {
    if {$lib_corner eq $corner} {
      lappend files $lib
    }
  }
  return $files
}

# The kit's FF RVT SIMPLE library lacks a few XOR, XNOR and half-adder arcs
# of the SS one (STA-1111), as read_liberty reports on every load, so a
# scene may repeat that warning.
proc run_cleanly {command {tolerated {}}} {
  tee -quiet -variable messages $command
  set problems {}
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages] {
    if {$tolerated eq "" || ![string match $tolerated $line]} {
      lappend problems $line
    }
  }
  if {[llength $problems] > 0} {
    error "[lindex $command 0] did not run cleanly:\n[join $problems \n]"
  }
}

if {[dict keys $corner_tags] ne {ss ff}} {
  error "leakage recovery needs the corners ss and ff, not [dict keys $corner_tags]"
}
set ::scan_en_free 0
set modes {func shift}
foreach mode $modes {
  set_mode $mode
  run_cleanly [list define_scene ss_$mode -mode $mode -liberty [corner_libraries ss SS] -spef ss] *STA-1111*
  run_cleanly [list define_scene ff_$mode -mode $mode -liberty [corner_libraries ff FF] -spef ff] *STA-1111*
  # TT libraries load into a scene that starts from the SS ones, since
  # read_liberty needs a scene once there are several.
  if {$mode eq "func"} {
    run_cleanly [list define_scene tt_$mode -mode $mode -liberty [corner_libraries ss SS] -spef ss] *STA-1111*
    foreach file [corner_libraries tt TT] {
      read_liberty -corner tt_$mode $file
    }
  }
  set sdc constraints/$level.$mode.sdc
  if {![file exists $sdc]} {
    error "constraints $sdc are missing"
  }
  # The port budget procs of the SDC refuse a second input delay with a
  # reference pin on a port, which they remember for the whole session. The
  # next mode's constraints are a set of their own, so the record is cleared.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  run_cleanly [list read_sdc -mode $mode $sdc]
}

set block [ord::get_db_block]

# Tap, fill and decap cells have no logic to recover and are not counted.
proc vt_of {name} {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    return $vt
  }
  return ""
}

# The next flavour up or down: SL, L, R.
proc flavour {name step} {
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt
  set order {SL L R}
  set index [expr {min(2, max(0, [lsearch $order $vt] + $step))}]
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

proc move {inst step} {
  $inst swapMaster [flavour [[$inst getMaster] getName] $step]
}

# The worst slack at the cell's outputs over every scene of both modes.
proc cell_slack {inst side} {
  global output_pins
  set worst 1e30
  foreach pin $output_pins($inst) {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set vt [vt_of [[$inst getMaster] getName]]
    if {$vt ne ""} {
      dict incr counts $vt
    }
  }
  return $counts
}

# Worst slack from the worst path of each group. With two modes the
# incremental sta::worst_slack of this OpenSTA drifts after cell swaps (setup
# at SS read -846 ps where the worst path had +94 ps), so it is not used.
proc worst_slack {scene side} {
  set worst 1e30
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

proc worst {side} {
  global modes
  set corner [expr {$side eq "max" ? "ss" : "ff"}]
  set worst 1e30
  foreach mode $modes {
    set worst [expr {min($worst, [worst_slack ${corner}_$mode $side])}]
  }
  return $worst
}

# Arrivals are found again from scratch, so that the totals rest on no
# incremental state.
proc mode_slacks {} {
  global modes
  sta::arrivals_invalid
  set slacks {}
  foreach mode $modes {
    dict set slacks $mode [list \
      [worst_slack ss_$mode max] [sta::total_negative_slack -scene ss_$mode -max] \
      [worst_slack ff_$mode min] [sta::total_negative_slack -scene ff_$mode -min]]
  }
  return $slacks
}

# ENDPOINT FLOORS
# Every endpoint keeps the smaller of its slack before and the margin (setup)
# or zero (hold). A path below its floor gets back the cells of this round
# on its nets and on every net of its cells, which covers side loads and the
# clock pins of flops on the same leaf. Incremental timing differs from the
# full timing of the floors in the last digits, so 0.01 ps is allowed.
set rounding 0.01
set checks {}
foreach mode $modes {
  lappend checks ss_$mode max $setup_floor_margin ff_$mode min 0.0
}

proc endpoint_slacks {scene side limit} {
  set slacks {}
  foreach path [find_timing_paths -scenes $scene -path_delay $side -slack_max $limit \
                  -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  return $slacks
}

# A miss keeps its path's pins, since the next search frees the path.
proc endpoint_misses {} {
  global checks endpoint_floor rounding
  set misses {}
  foreach {scene side limit} $checks {
    foreach path [find_timing_paths -scenes $scene -path_delay $side -slack_max $limit \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_full_name [$path pin]]
      set slack [sta::time_sta_ui [$path slack]]
      set floor $limit
      if {[dict exists $endpoint_floor $scene $endpoint]} {
        set floor [dict get $endpoint_floor $scene $endpoint]
      }
      if {$slack < $floor - $rounding} {
        lappend misses [list $scene $endpoint $slack $floor [[$path path] pins]]
      }
    }
  }
  return $misses
}

# Instance names with brackets differ between OpenSTA and the database, so
# the pins are mapped to the database directly.
proc path_neighbours {pins} {
  set cells {}
  foreach pin $pins {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    foreach other_pin [[$iterm getInst] getITerms] {
      set net [$other_pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        dict set cells [$other getInst] 1
      }
    }
  }
  return [dict keys $cells]
}

# The places of the cells on the missing paths, as x y pairs.
proc path_places {misses} {
  set places {}
  foreach miss $misses {
    foreach pin [lindex $miss 4] {
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      lappend places {*}[[$iterm getInst] getLocation]
    }
  }
  return $places
}

proc report_slacks {when slacks} {
  dict for {mode values} $slacks {
    lassign $values wns tns whs ths
    puts [format "leakage recovery: %s, %-5s setup %.1f ps (TNS %.1f) at SS, hold %.1f ps (TNS %.1f) at FF" \
      $when $mode $wns $tns $whs $ths]
  }
}

# Leakage of the standard cells at TT. Macro leakage comes from the SRAM's
# typical-only model and the tile view, which has none, so it is shown apart.
proc report_leakage {when} {
  set power [sta::design_power [sta::find_scene tt_func]]
  set total [lindex $power 2]
  set macros [lindex $power 18]
  puts [format "leakage recovery: %s, leakage at TT %.2f uW in standard cells, %.2f uW in macros" \
    $when [expr {1e6 * ($total - $macros)}] [expr {1e6 * $macros}]]
}

# CANDIDATES
# SRAMs and tiles have no Vt flavour and are never candidates. Cells that
# drive a clock net keep their flavour, so that the insertion delays that
# the views and the top's balance rest on stay as they are. A flop's clock
# pin load still moves its leaf a little, and the endpoint floors take such
# a flop back with the other neighbours of a path.
set candidates {}
set clock_drivers 0
foreach inst [$block getInsts] {
  if {[vt_of [[$inst getMaster] getName]] eq "" || [$inst isDoNotTouch]} {
    continue
  }
  set pins {}
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[[$iterm getNet] getSigType] eq "CLOCK" || ($pin ne "" && [sta::is_clock $pin])} {
      set clock_driver 1
    }
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  if {$clock_driver} {
    incr clock_drivers
    continue
  }
  lappend candidates $inst
  set output_pins($inst) $pins
}

set slacks_before [mode_slacks]
set endpoint_floor {}
foreach {scene side limit} $checks {
  dict set endpoint_floor $scene [endpoint_slacks $scene $side $limit]
}
foreach inst $candidates {
  set cell_setup_floor($inst) [expr {min([cell_slack $inst max], $setup_floor_margin)}]
  set cell_hold_floor($inst) [expr {min([cell_slack $inst min], 0.0)}]
}
puts "leakage recovery: [llength $candidates] candidates, $clock_drivers clock drivers kept, flavours before [vt_counts]"
report_slacks before $slacks_before
report_leakage before

# Each round moves every cell with more than the threshold of setup slack
# one flavour up, then takes back those that fell below their floors. An
# endpoint below its floor then takes back the round's cells on its path's
# nets, then those within 20, 60 and 180 um of the path, and the whole round
# if that is not enough. The last threshold runs twice
# for the cells that its first round moved.
set round 0
foreach threshold {400 250 160 100 60 40 28 28} {
  incr round
  set moved {}
  foreach inst $candidates {
    if {[vt_of [[$inst getMaster] getName]] ne "R" && [cell_slack $inst max] > $threshold} {
      lappend moved $inst
    }
  }
  foreach inst $moved {
    move $inst 1
  }

  set taken_back 0
  while {[llength $moved] > 0} {
    set kept {}
    foreach inst $moved {
      if {[cell_slack $inst max] < $cell_setup_floor($inst) || [cell_slack $inst min] < $cell_hold_floor($inst)} {
        move $inst -1
      } else {
        lappend kept $inst
      }
    }
    set undone [expr {[llength $moved] - [llength $kept]}]
    set moved $kept
    incr taken_back $undone
    if {$undone == 0} {
      break
    }
  }
  set misses [endpoint_misses]
  while {[llength $misses] > 0 && [llength $moved] > 0} {
    set near {}
    foreach miss $misses {
      foreach inst [path_neighbours [lindex $miss 4]] {
        dict set near $inst 1
      }
    }
    set kept {}
    foreach inst $moved {
      if {[dict exists $near $inst]} {
        move $inst -1
        incr taken_back
      } else {
        lappend kept $inst
      }
    }
    if {[llength $kept] == [llength $moved]} {
      break
    }
    set moved $kept
    set misses [endpoint_misses]
  }
  # A miss that the path's neighbours don't explain comes from further off,
  # as through a clock leaf's load: the round's cells near the path go back
  # in growing circles before the whole round does.
  foreach radius {20 60 180} {
    if {[llength $misses] == 0 || [llength $moved] == 0} {
      break
    }
    set centres [path_places $misses]
    set limit [expr {$radius * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set kept {}
    foreach inst $moved {
      lassign [$inst getLocation] x y
      set near 0
      foreach {cx cy} $centres {
        if {abs($x - $cx) + abs($y - $cy) <= $limit} {
          set near 1
          break
        }
      }
      if {$near} {
        move $inst -1
        incr taken_back
      } else {
        lappend kept $inst
      }
    }
    set moved $kept
    set misses [endpoint_misses]
  }
  if {[llength $misses] > 0} {
    lassign [lindex $misses 0] scene endpoint slack floor
    puts [format "leakage recovery: round %d undone, %d endpoints below their floors, %s %s %.2f ps (floor %.2f)" \
      $round [llength $misses] $scene $endpoint $slack $floor]
    foreach inst $moved {
      move $inst -1
    }
    incr taken_back [llength $moved]
    set moved {}
  }
  puts [format "leakage recovery: round %d, threshold %3d ps: %5d moved up, %4d taken back, setup %.1f ps, hold %.1f ps, %.1f minutes" \
    $round $threshold [llength $moved] $taken_back [worst max] [worst min] [expr {([clock seconds] - $start_time) / 60.0}]]
}

# SLEW
# The rounds judge slack, not slew: a driver that fell below its net's
# slew limit at SS goes back one flavour faster (flow/slew_takeback.tcl).
source flow/slew_takeback.tcl
slew_takeback ss_func

set slacks_after [mode_slacks]
puts "leakage recovery: flavours after [vt_counts]"
report_slacks after $slacks_after
report_leakage after
set misses [endpoint_misses]
if {[llength $misses] > 0} {
  foreach miss [lrange $misses 0 9] {
    lassign $miss scene endpoint slack floor
    puts [format "  %s %s: %.2f ps, floor %.2f ps" $scene $endpoint $slack $floor]
  }
  error "[llength $misses] endpoints fell below their floors"
}
puts [format "leakage recovery: %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]

write_db $out_dir/5_3_leakage.odb

# REPORT
# report_stage times the scenes of define_corners, which the modes above
# leave without constraints, so the stage writes its own report.
set report [open $report_dir/5_3_leakage.rpt w]
dict for {mode values} $slacks_after {
  lassign $values wns tns whs ths
  puts $report [format "%s: setup ss WNS %.1f ps, TNS %.1f ps, hold ff WNS %.1f ps, TNS %.1f ps" \
    $mode $wns $tns $whs $ths]
}
puts $report "flavours [vt_counts]"
close $report
foreach mode $modes {
  report_checks -scenes ss_$mode -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_dir/5_3_leakage.rpt
  report_checks -scenes ff_$mode -path_delay min -group_path_count 5 -digits 1 >> $report_dir/5_3_leakage.rpt
}
