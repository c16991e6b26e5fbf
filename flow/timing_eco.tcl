source flow/common.tcl
set ::clock_tree_built 1
source flow/extracted.tcl

# PARASITICS
# The ECO round's extraction is read, before the constraints (see
# flow/extracted.tcl); extracting here would drop the router's patches from
# the database written below.
open_extracted $out_dir/5_2_eco.odb $out_dir/5_2_eco.spef
report_stage 5_4_timing_before

# SETUP BY FLAVOUR
# Cells on paths under the margin move one flavour faster (RVT to LVT, LVT
# to SLVT). Flavours share their layout, so no wire changes. Clock drivers
# keep theirs.
proc faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return ""
  }
  return [[ord::get_db] findMaster $stem[expr {$vt eq "R" ? "L" : "SL"}]]
}
set margin 5.0
# A faster flavour also shortens the short paths through a cell, and no
# later stage repairs hold: a cell whose outputs have under hold_guard of
# hold slack keeps its flavour.
set hold_guard 10.0
proc hold_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set swapped 0
set guarded [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -scenes ss -path_delay max -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set cells [dict create]
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set clock_driver 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
          set clock_driver 1
        }
      }
      if {!$clock_driver} {
        dict set cells $inst 1
      }
    }
  }
  set moved 0
  foreach inst [dict keys $cells] {
    if {[hold_slack $inst] < $hold_guard} {
      dict set guarded [$inst getName] 1
      continue
    }
    set master [faster [[$inst getMaster] getName]]
    if {$master ne "" && $master ne "NULL"} {
      $inst swapMaster $master
      incr moved
    }
  }
  incr swapped $moved
  puts [format "timing eco: round %d, %d endpoints under %.0f ps, %d cells one flavour faster, setup %.1f ps at SS" \
    $round [llength $paths] $margin $moved [sta::worst_slack -scene ss -max]]
  if {$moved == 0} {
    break
  }
}
puts "timing eco: [dict size $guarded] cells kept their flavour for hold"
puts [format "timing eco: %d swaps, setup %.1f ps at SS, hold %.1f ps at FF" $swapped \
  [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ff -min]]

write_db $out_dir/5_4_timing.odb
file copy -force $out_dir/5_2_eco.spef $out_dir/5_4_timing.spef
report_stage 5_4_timing
