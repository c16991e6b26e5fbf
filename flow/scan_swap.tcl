proc scan_swap {{out_dir ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {$out_dir eq ""} {
    set out_dir build/[$block getName]
  }

  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_swap: no scan_en port"
  }
  set scan_en [$port getNet]

  # SI is held low until the chains are stitched after global placement.
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set tie [odb::dbInst_create $block $tie_master scan_si_tie]
  set low [odb::dbNet_create $block scan_si_low]
  [$tie findITerm L] connect $low

  # A master cannot be swapped for one with more pins, so each flop is
  # created again under its own name and takes over the old connections.
  set swapped {}
  set kept 0
  foreach flop [$block getInsts] {
    set master [[$flop getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      continue
    }
    set name [$flop getName]
    if {[string match *first_stage* $name]} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan_swap: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
    }
    $flop rename ${name}_unscanned
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {[$flop isPlaced]} {
      $scan_flop setOrient [$flop getOrient]
      $scan_flop setLocation {*}[$flop getLocation]
      $scan_flop setPlacementStatus [$flop getPlacementStatus]
    }
    odb::dbInst_destroy $flop
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en
    [$scan_flop findITerm SI] connect $low
    lappend swapped $name
  }

  set leftover 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match *first_stage* [$inst getName]]} {
      incr leftover
    }
  }
  if {$leftover} {
    error "scan_swap: $leftover flops have no scan twin"
  }
  puts "scan_swap: [llength $swapped] flops swapped to SDFH, $kept synchronizer first stages kept"

  # Not stitched yet: every scan flop is listed without a chain.
  set file [open $out_dir/scan_chains.txt w]
  puts $file "chain order instance"
  set order 0
  foreach name [lsort $swapped] {
    puts $file "- $order [string map {\\ {}} $name]"
    incr order
  }
  close $file
}
