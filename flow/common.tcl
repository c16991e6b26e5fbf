set_thread_count 4

set level $::env(LEVEL)
set out_dir build/$level
set report_dir $out_dir/reports
file mkdir $report_dir

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_lef $platform/lef/fakeram7_256x32.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L

# CORNERS
# A timing view is written with its own corner alone, since a second
# loaded corner leaks into the first one's clock-to-output.
set corner_tags {ss SS ff FF}
if {[info exists ::env(CORNER)]} {
  set corner_tags [list $::env(CORNER) [string toupper $::env(CORNER)]]
}
define_corners {*}[dict keys $corner_tags]
set lib_dir $platform/lib/NLDM
foreach {corner tag} $corner_tags {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

# Bit names of a bus, lowest first.
proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# LEVEL SETTINGS
source flow/$level.tcl
# Extra arguments of every repair_design call of the level.
if {![info exists repair_design_args]} {
  set repair_design_args {}
}

foreach {corner lib} $macro_libs {
  if {[dict exists $corner_tags $corner]} {
    read_liberty -corner $corner $lib
  }
}

# Every SDC warning is an error, so that a constraint matching nothing
# stops the stage instead of leaving a path untimed.
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    error "constraints $sdc are missing"
  }
  tee -quiet -variable messages "read_sdc $sdc"
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
  if {[llength $problems] > 0} {
    error "$sdc does not read cleanly:\n[join $problems \n]"
  }
}

# The check sees scan_en held low, as sign-off does, since the flow's own
# false path leaves the SE pins unconstrained.
proc check_constrained {} {
  set_case_analysis 0 [get_ports scan_en]
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]
  unset_case_analysis [get_ports scan_en]
  if {!$clean} {
    error "unconstrained endpoints or unclocked registers"
  }
}

# Every cell's supply pins must be on VDD and VSS, and each net must
# reach its pins or sources without a floating strap.
proc check_supplies {} {
  set block [ord::get_db_block]
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL" && [incr floating] <= 20} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$floating > 0} {
    error "$floating supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Macros must lie inside the core, on the manufacturing grid, clear of
# each other, and fixed.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend errors "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend errors "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $errors] > 0} {
    error "illegal macro placement:\n[join $errors \n]"
  }
}

# scan_en stays free in the flow, so that the shift paths get hold repair
# too. Sign-off holds it constant in every mode, so it has no timing of its
# own here and is only buffered for slew. Scan flops and clock gates come
# from the netlist only, and the thin cells block routing tracks.
proc prepare_design {} {
  global platform level
  set ::scan_en_free 1
  read_constraints constraints/$level.func.sdc
  set_false_path -from [get_ports scan_en]
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]
}

proc open_stage {db} {
  global signal_layers clock_layers
  read_db $db
  prepare_design
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
}

# Setup at the slow corner, hold at the fast one once the tree is built,
# cell area, and the worst path of each register group.
# The nets of the column bus: from each tile feed register's data input back
# through buffers and inverters to the register that drives it.
proc column_bus_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^gen_tile\\\[\d+\\\]\.col_} [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set load [$inst findITerm D]
    for {set depth 0} {$depth < 64 && $load ne "NULL" && [$load getNet] ne "NULL"} {incr depth} {
      set net [$load getNet]
      dict set nets $net 1
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set load [[$driver getInst] findITerm A]
    }
  }
  if {[dict size $nets] == 0} {
    error "column bus: no tile feed register (gen_tile\[*\].col_*) was found"
  }
  return [dict keys $nets]
}

# Repeaters on the column bus alone: every other signal net is held
# untouched while the design repair breaks the bus's wires at the given
# length, so that no other path gains buffers that its timing did not ask
# for (a repeater every 90 um on every net cost the ring slices' SRAM
# address paths 25 ps at global route, R22).
proc column_bus_repeaters {max_length} {
  set block [ord::get_db_block]
  set bus [dict create]
  foreach net [column_bus_nets] {
    dict set bus $net 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[dict exists $bus $net] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "column bus: [dict size $bus] nets, [llength $held] other nets held"
  repair_design -max_wire_length $max_length
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# The column bus: each tile feed register's data input traced back through
# buffers and inverters to the register that drives it. The report gives
# each level of distance between a stage's driver and its load, and the
# registers whose longest stage is over the limit.
proc column_bus_report {file limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set registers 0
  set stages 0
  set longest 0.0
  set over {}
  foreach inst [$block getInsts] {
    if {![regexp {^gen_tile\\\[\d+\\\]\.col_} [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set load [$inst findITerm D]
    if {$load eq "NULL" || [$load getNet] eq "NULL"} {
      continue
    }
    incr registers
    set worst 0.0
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver NULL
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      lassign [$driver getAvgXY] found x0 y0
      lassign [$load getAvgXY] found x1 y1
      set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      incr stages
      set worst [expr {max($worst, $span)}]
      set master [[$driver getInst] getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        break
      }
      set load [[$driver getInst] findITerm A]
    }
    set longest [expr {max($longest, $worst)}]
    if {$worst > $limit} {
      lappend over [format "%s %.1f" [$inst getName] $worst]
    }
  }
  if {$registers == 0} {
    error "column bus report: no tile feed register (gen_tile\[*\].col_*) was found"
  }
  set out [open $file w]
  puts $out [format "tile feed registers %d, stages %d, longest stage %.1f um, limit %.1f um, over the limit %d" \
    $registers $stages $longest $limit [llength $over]]
  foreach line $over {
    puts $out $line
  }
  close $out
  puts [format "column bus: %d tile feed registers, longest stage %.1f um, %d over %.1f um" \
    $registers $longest [llength $over] $limit]
}

proc report_stage {stage} {
  global report_dir path_groups
  set file $report_dir/$stage.rpt
  set report [open $file w]
  set wns [sta::worst_slack -scene ss -max]
  set tns [sta::total_negative_slack -scene ss -max]
  puts $report "setup ss: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set whs [sta::worst_slack -scene ff -min]
    set ths [sta::total_negative_slack -scene ff -min]
    puts $report "hold ff: WNS [format %.1f $whs] ps, TNS [format %.1f $ths] ps"
  }

  set cells 0
  set area 0
  set buffers 0
  set macro_area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight])}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set area [expr {$area / double($dbu * $dbu)}]
  set free_area [expr {([$core dx] * double([$core dy]) - $macro_area) / ($dbu * $dbu)}]
  puts $report "standard cells $cells ($buffers buffers), [format %.1f $area] um2,\
    [format %.1f [expr {100 * $area / $free_area}]]% of the core outside macros"

  puts $report "\nworst setup path per group at ss (ps)"
  foreach {name from to} $path_groups {
    set paths [find_timing_paths -from [subst $from] -to [subst $to] -scenes ss \
      -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report [format "  %-14s no path" $name]
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "  %-14s %8.1f  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
      [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
  }
  close $report
  report_checks -scenes ss -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
}
