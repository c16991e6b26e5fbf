# SLEW TAKE-BACK
# A slower Vt flavour drives its net more weakly. Recovery judges slack but
# not slew, and in R22 it left 67 pins over the 320 ps limit at SS (worst
# 342.6 ps behind an LVT INVx1 with nine loads). Each driver of a pin over
# its limit moves one flavour faster, and the check runs again until no pin
# is over. Flavours share their layout, so no wire changes.
#
# slew_takeback scene: the scene whose limits are checked (the slow one).
# Returns the number of cells moved; stops with an error if a pin stays over
# with nothing left to move.

proc slew_violator_pins {scene} {
  tee -quiet -variable text [list report_check_types -max_slew -violators -scenes $scene]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  # The report's text is read, so an empty reading is checked against the
  # timer's own count over all scenes: pins over with none read stops the
  # stage (on R22's top both gave 67).
  set pins [lsort -unique $pins]
  set count [sta::max_slew_violation_count]
  if {[llength $pins] == 0 && $count > 0} {
    error "slew take-back: the report gave [llength $pins] pins over their limit, the timer counts $count"
  }
  return $pins
}

proc slew_faster {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} {
    return 0
  }
  set faster [dict get {R L L SL SL SL} $vt]
  if {$faster eq $vt} {
    return 0
  }
  set master [[ord::get_db] findMaster $stem$faster]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc slew_takeback {scene} {
  set moved 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set pins [slew_violator_pins $scene]
    if {[llength $pins] == 0} {
      puts "slew take-back: no pin over its limit at $scene after $moved cells moved"
      return $moved
    }
    set drivers [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "slew take-back: pin $name of the slew report is not found"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm ne "NULL" && $iterm ne ""} {
          dict set drivers [$iterm getInst] 1
        }
      }
    }
    set pass_moved 0
    foreach inst [dict keys $drivers] {
      incr pass_moved [slew_faster $inst]
    }
    puts "slew take-back: pass $pass, [llength $pins] pins over at $scene, $pass_moved drivers one flavour faster"
    if {$pass_moved == 0} {
      error "slew take-back: [llength $pins] pins stay over their limit at $scene, first [lindex $pins 0]"
    }
    incr moved $pass_moved
  }
  error "slew take-back: pins still over their limit after 8 passes"
}
