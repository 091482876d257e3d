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
