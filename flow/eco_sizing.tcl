# driver sizing on the extracted wires
# the driver of each net over a slew limit takes the next larger cell of its
# family and threshold voltage, and the check runs again, so no new net needs
# an estimate and each net keeps its extracted wires. Clock gates, latches
# and clock nets stay out, since the tree is balanced as built
set dont_size {DFFHQx4* DFFLQ* DFFASRHQN* ICG* DHL* DLL* TIE* *x1p*_ASAP7* *xp*_ASAP7*}

proc slew_pins {file_name} {
  report_check_types -max_slew -violators > $file_name
  set file [open $file_name]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

proc larger_master {master} {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> family vt]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $name] || [$candidate getWidth] <= [$master getWidth]} {
        continue
      }
      if {[llength [lmap pattern $::dont_size {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
        continue
      }
      if {[llength [get_lib_cells -quiet */$name]] == 0} {
        continue
      }
      if {$best eq "" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  return $best
}

proc size_slew_drivers {block report rounds} {
  set sized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [slew_pins $report]
    puts "sizing round $round: [llength $pins] pins over a slew limit"
    set drivers {}
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set drivers [[$other getInst] getName] 1
        }
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {[llength [lmap pattern $::dont_size {expr {[string match $pattern [$master getName]] ? 1 : [continue]}}]]} {
        continue
      }
      set larger [larger_master $master]
      if {$larger eq ""} {
        continue
      }
      puts "sizing $name [$master getName] to [$larger getName]"
      replace_cell $name [$larger getName]
      incr changed
    }
    incr sized $changed
    if {!$changed} {
      break
    }
  }
  return $sized
}

# repeaters on the extracted wires
# each input pin of a signal net that stays over a slew limit after sizing
# gets a repeater half way between its net's driver and itself, which drives
# that pin alone; the repeater's nets are estimated until final extracts them
proc repeat_slew_pins {block report cell} {
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach pin [slew_pins $report] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      puts "no repeater for $pin: not an input pin of a signal net"
      continue
    }
    set drivers [lmap other [[$iterm getNet] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {[llength $drivers] != 1} {
      puts "no repeater for $pin: its net has [llength $drivers] cell drivers"
      continue
    }
    lassign [[lindex $drivers 0] getAvgXY] found_driver driver_x driver_y
    lassign [$iterm getAvgXY] found_pin pin_x pin_y
    if {!$found_driver || !$found_pin} {
      puts "no repeater for $pin: a pin without a place"
      continue
    }
    set x [expr {($driver_x + $pin_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $pin_y) / 2.0 / $dbu}]
    set sta_pin [get_pins $pin]
    insert_buffer -buffer_cell $cell -load_pins $sta_pin -location [list $x $y] -buffer_name eco_repeater
    puts [format "repeater for %s at (%.2f, %.2f) um" $pin $x $y]
    incr added
  }
  return $added
}
