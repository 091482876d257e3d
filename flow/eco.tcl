source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/stage.tcl

# a pass reads ECO_SOURCE and writes ECO_STAGE, with reports named ECO_NAME
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_2_route"}]
set eco_source_drc [expr {[info exists ::env(ECO_SOURCE_DRC)] ? $::env(ECO_SOURCE_DRC) : "5_route_drc"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]

# extraction rewrites the wires that it reads and drops the router's patches,
# so the routed database is extracted in a session of its own (ECO_EXTRACT=1)
# that writes only the spef
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
  open_stage $eco_source.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$eco_source.spef
  exit
}

# routed parasitics, read ahead of the SDC
# no parasitics source is set for the setup repair, so a resized cell keeps
# the extracted wires of its nets
open_stage $eco_source.odb $out/$eco_source.spef
set block [ord::get_db_block]

proc slvt_share {block} {
  set counts {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  return [format "%.1f %% of %d cells" [expr {100.0 * [dict get $counts SL] / $total}] $total]
}

# every signal net with the name, cell, place and orientation of each pin
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# wire ends that the router reads as pin connections: plain path ends and
# vias on m1 and m2. Decoder opcodes 0 to 3 start a path, 4 and 5 are a point
# and an extended point, 6 and 7 are vias and 12 ends the wire
proc wire_ends {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ends {}
  set layer ""
  set last {}
  set path_start 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode in {0 1 2 3 12}} {
      if {[llength $last] && $layer in {M1 M2}} {
        lappend ends {*}$last
      }
      set last {}
      if {$opcode == 12} {
        break
      }
      set layer [[$decoder getLayer] getName]
      set path_start [expr {$opcode == 0}]
    } elseif {$opcode == 4} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$path_start && $layer in {M1 M2}} {
        lappend ends {*}$point
      }
      set path_start 0
      set last $point
    } elseif {$opcode == 5} {
      set path_start 0
      set last {}
    } elseif {$opcode in {6 7}} {
      if {[llength $last] && $layer in {M1 M2}} {
        lappend ends {*}$last
      }
      set last {}
    }
  }
  return $ends
}

# routed nets with a wire end on a gcell line and on one of their pins, away
# from the pin's access point
proc stale_access_nets {block} {
  set grid [$block getGCellGrid]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set ends [wire_ends [$net getWire]]
    if {![llength $ends]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set points [$iterm getPrefAccessPoints]
      if {![llength $points]} {
        continue
      }
      lassign [[lindex $points 0] getPoint] access_x access_y
      set inst [$iterm getInst]
      lassign [$inst getOrigin] origin_x origin_y
      switch [$inst getOrient] {
        R0 {set access_x [expr {$origin_x + $access_x}]; set access_y [expr {$origin_y + $access_y}]}
        MX {set access_x [expr {$origin_x + $access_x}]; set access_y [expr {$origin_y - $access_y}]}
        MY {set access_x [expr {$origin_x - $access_x}]; set access_y [expr {$origin_y + $access_y}]}
        R180 {set access_x [expr {$origin_x - $access_x}]; set access_y [expr {$origin_y - $access_y}]}
        default {continue}
      }
      set box [$iterm getBBox]
      set stale 0
      foreach {x y} $ends {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        if {($x != $access_x && [lsearch -exact -integer -sorted $lines_x $x] >= 0)
            || ($y != $access_y && [lsearch -exact -integer -sorted $lines_y $y] >= 0)} {
          set stale 1
          break
        }
      }
      if {$stale} {
        puts "stale access at [$inst getName]/[[$iterm getMTerm] getName] ($x $y), access point ($access_x $access_y)"
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# figures before the eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "slew violations [sta::max_slew_violation_count]"
puts "slvt share [slvt_share $block]"
stage_report ${eco_name}_start
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${eco_name}_start_electrical.rpt

# cells and pins as routed
remove_fillers
set routed_pins [net_pins $block]
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# repairs
# ECO_REPAIR timing repairs setup, slew and hold; slew only sizes the drivers
# of the nets over a slew limit on the extracted wires, puts a repeater on
# each wire that sizing leaves over the limit, and repairs hold
if {$::env(ECO_REPAIR) eq "slew"} {
  source $::env(FLOW_DIR)/eco_sizing.tcl
  puts "slew violations on the extracted wires [sta::max_slew_violation_count]"
  puts "drivers sized [size_slew_drivers $block $out/${eco_name}_sizing.rpt 4]"
  puts "slew violations after sizing [sta::max_slew_violation_count]"
  # a driver at its largest size still left two pins over the limit on
  # engine-r12: the port buffers of dec_data[35] and dec_data[37], at the end
  # of 81 um of M3 down the channel between lanes 1 and 2 behind a BUFx24
  # (103.4 and 91.6 ps at SS), so a repeater halves each such wire
  puts "repeaters added [repeat_slew_pins $block $out/${eco_name}_repeaters.rpt $::env(ECO_REPEATER)]"
  report_worst_slack -max -digits 3

  # hold repair within the margin
  # the top's routes took hold at the sram inputs 13 ps below the route
  # stage's figure (engine-e7), and sign-off read hold 7 ps below the eco's
  # extracted figure on engine-r6, so the margin of the route stage applies
  # again. New buffers' nets are estimated from their steiner trees
  report_worst_slack -min -digits 3
  if {[sta::worst_slack_cmd min] < $::env(HOLD_MARGIN) * 1e-12} {
    est::set_parasitics_src placement
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
      -max_utilization 95 -verbose
    report_worst_slack -min -digits 3
    report_worst_slack -max -digits 3
  }
} elseif {$::env(ECO_REPAIR) eq "timing"} {
  # setup repair by sizing and threshold swap
  # the scan flops stay out of sizing. That was first done against DRT-1231,
  # whose cause was later found in stale wire ends (below), and the stage has
  # been routed clean only that way. Keep
  # ECO_REPAIR_TNS at 0 on the lane: the iteration bound then holds, while with
  # a share of the endpoints the repair ran on past it and through the later
  # phases at two or three iterations a minute, for under 1 ps of slack in 50
  repair_timing -setup -setup_margin 0 -repair_tns $::env(ECO_REPAIR_TNS) -max_iterations $::env(ECO_REPAIR_ITERATIONS) \
    -max_utilization 95 -sequence $::env(ECO_REPAIR_SEQUENCE) -phases LEGACY -skip_last_gasp -verbose
  puts "slvt share after setup repair [slvt_share $block]"

  # electrical repair
  # the weak drivers that cross the sram channel only show their slew on the
  # routed wires. Their drivers are sized first. Buffered nets are estimated
  # from their steiner trees, since the global routes read back from the routed
  # database do not reach every pin (RSZ-0074), so buffering runs only where
  # sizing leaves a net over
  set extracted_slew [sta::max_slew_violation_count]
  puts "slew violations on the extracted wires $extracted_slew"
  if {$extracted_slew > 0} {
    source $::env(FLOW_DIR)/eco_sizing.tcl
    puts "drivers sized [size_slew_drivers $block $out/${eco_name}_sizing.rpt 4]"
    set extracted_slew [sta::max_slew_violation_count]
    puts "slew violations after sizing $extracted_slew"
    report_worst_slack -max -digits 3
  }
  if {$extracted_slew > 0} {
    est::set_parasitics_src placement
    repair_design -slew_margin 10 -cap_margin 10 -max_utilization 95
    puts "slew violations after electrical repair [sta::max_slew_violation_count]"
    report_worst_slack -max -digits 3
  }

  # hold repair only where the eco broke hold
  report_worst_slack -min -digits 3
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
      -max_utilization 95 -verbose
  }
} else {
  utl::error FLW 73 "ECO_REPAIR is $::env(ECO_REPAIR), not timing or slew"
}

# legalize new and resized cells around the locked ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_masters $name]
      && [dict get $routed_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# fill before routing, so the router sees the decaps' m1 obstructions
fill_rows
global_connect

# wires of nets whose pins changed or moved
set changed 0
dict for {name places} [net_pins $block] {
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $places} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco nets to route $changed"

# nets of the violations that the detailed route left
# each held through the route's last iterations in a tile whose other routes
# the router kept, so these nets lose their wires and are routed again from
# their guides. A supply net in a violation is the grid's, which the router
# does not route: it keeps its straps and rails, and the signal net beside it
# is routed again (VSS against a net of u_lane_pipe on M3 on engine-r9)
set file [open $out/$eco_source_drc.rpt]
set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
close $file
set violated 0
set supplies 0
foreach name $names {
  set name [string range $name 4 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 71 "net $name of the route's violations is not in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  if {![llength [$net getGuides]]} {
    utl::error FLW 72 "net $name of the route's violations has no guides to route it again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr violated
  }
}
puts "nets of the route's violations [llength $names], supply nets kept $supplies, routed again $violated"

set congestion [expr {$::env(ROUTE_ACCEPT_OVERFLOW) ? {-allow_congestion} : {}}]
global_route -end_incremental -congestion_report_file $out/${eco_name}_congestion.rpt {*}$congestion

# a database with no changed net and no violation is kept as routed
set violations 0
if {$changed + $violated == 0} {
  puts "nets to route 0, detailed route skipped"
} else {
  # pin access on the eco placement
  pin_access

  # routed wires that meet a pin off its access point
  # a routed wire is stored in pieces split at the router's worker edges. Read
  # back, a piece that starts on an edge and on a pin is taken as a connection to
  # that pin in the worker beyond the edge, and where that worker holds no access
  # point of the pin the first pass stops with DRT-1231. These nets lose their
  # wires and are routed again from their guides
  set stale 0
  foreach net [stale_access_nets $block] {
    if {![llength [$net getGuides]]} {
      utl::error FLW 70 "net [$net getName] has no guides to route it again"
    }
    odb::dbWire_destroy [$net getWire]
    incr stale
  }
  puts "nets with a stale pin access $stale"
  puts "nets to route [expr {$changed + $stale + $violated}]"

  # detailed route
  # a stopped detailed_route leaves its partial routes and markers in the
  # router, and a second call in the same session starts from them. Those markers
  # are no longer seen by any worker and stay in the count, so pin_access
  # rebuilds the router from the database before each new attempt
  for {set attempt 1} {1} {incr attempt} {
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route -no_pin_access -output_drc $out/${eco_stage}_drc.rpt \
      -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
    set log [utl::teeStringEnd]
    puts "detailed route attempt $attempt took [expr {([clock seconds] - $start) / 60}] min"
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == 3} {
      utl::error FLW 68 "eco detailed route failed: $message"
    }
    foreach {match pin} $pins {
      set net [[$block findITerm $pin] getNet]
      puts "DRT-1231 at $pin, net [$net getName] is routed again"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    pin_access
  }
  set violations [detailed_route_num_drvs]
  puts "detailed route violations $violations"
}
check_antennas

# results
# nets that the eco touched are timed on their global routes until final
# extracts them
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "slew violations [sta::max_slew_violation_count]"
puts "slvt share [slvt_share $block]"
stage_report $eco_name
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${eco_name}_electrical.rpt
report_design_area
global_connect
check_supplies
finish_checks $out/${eco_name}_checks.rpt
write_db $out/$eco_stage.odb
if {$violations > 0} {
  utl::warn FLW 69 "$violations routing violations remain, see $out/${eco_stage}_drc.rpt"
}
