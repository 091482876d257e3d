set ::check_failures {}

proc fail_check {message} {
  lappend ::check_failures $message
  utl::warn FLW 20 $message
}

proc finish_checks {report} {
  set file [open $report w]
  foreach message $::check_failures {
    puts $file "FAIL $message"
  }
  close $file
  if {[llength $::check_failures]} {
    utl::error FLW 21 "[llength $::check_failures] flow checks failed, see $report"
  }
}

# the sdc is read strictly, since OpenSTA only warns when a name matches nothing
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    utl::error FLW 22 "reading $sdc failed: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
      fail_check "constraint matches nothing: [string trim $line]"
    }
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  set heading ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      fail_check $heading
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      fail_check "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail_check "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail_check "macro $name is off the manufacturing grid"
    }
    set master [$inst getMaster]
    set allowed R0
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 MXR90 MYR90 R270 }
    if {[$inst getOrient] ni $allowed} {
      fail_check "macro $name has orientation [$inst getOrient], which its LEF does not allow"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        fail_check "macros $name and [$other getName] overlap"
      }
    }
  }
}

# before legalization cells sit off the rails, so the grid is then checked
# for its own shapes only
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail_check "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      fail_check "power grid of $net: $message"
    }
  }
}
