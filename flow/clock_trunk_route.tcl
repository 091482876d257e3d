# clock trunk routes
# the router holds the trunk nets to the clock layers only until its overflow
# passes, which moved parts of some tap nets to M4 (8.55 um in
# core_clk_tap_3_1_0_net on lane-r5) and left them there once the overflow was
# gone. The trunk nets are therefore routed again on their own, with the clock
# layers as the only routing layers, and these routes replace theirs in the
# full route. Only the via stacks at the pins stay below the clock layers.
set tech [[ord::get_db] getTech]
set low_name [lindex [split $::env(CLOCK_LAYERS) -] 0]
set low_level [[$tech findLayer $low_name] getRoutingLevel]
for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
  dict set levels [[$tech findRoutingLayer $level] getName] $level
}

# trunk nets
# as in the clock wire check, a net is trunk where it drives a hardened
# partition or a buffer, inverter or gate that drives further clock loads.
# A partition is a block read from the level's block views, since the srams
# are blocks too and their clock nets are leaves.
set partition_libs [lmap view [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
  file rootname [file tail $view]
}]
set passing {A Y CLK GCLK}
set trunk {}
set seen {}
set queue [lmap port $::env(CLOCK_PORTS) {[$block findBTerm $port] getNet}]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      if {[[$master getLib] getName] in $partition_libs} {
        dict set trunk [$net getName] 1
      }
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]] || ![dict exists $passing $pin]} continue
    set output [[$iterm getInst] findITerm [dict get $passing $pin]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set driven [$output getNet]
    if {[llength [lmap load [$driven getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]} {
      dict set trunk [$net getName] 1
      lappend queue $driven
    }
  }
}

proc read_net_blocks {file_name} {
  set file [open $file_name]
  set lines [split [read $file] "\n"]
  close $file
  set blocks {}
  set name ""
  foreach line $lines {
    if {$line in {( ""}} continue
    if {$line eq ")"} {
      set name ""
    } elseif {$name eq ""} {
      set name $line
      dict set blocks $name {}
    } else {
      dict lappend blocks $name $line
    }
  }
  return $blocks
}

proc write_net_blocks {file_name blocks} {
  set file [open $file_name w]
  dict for {name lines} $blocks {
    puts $file "$name\n(\n[join $lines \n]\n)"
  }
  close $file
}

# trunk wires below the clock layers, vias left out
proc low_wires {routes} {
  set found {}
  dict for {name lines} $routes {
    if {![dict exists $::trunk $name]} continue
    foreach line $lines {
      lassign $line x1 y1 layer1 x2 y2 layer2
      if {$layer1 eq $layer2 && ($x1 != $x2 || $y1 != $y2) && [dict get $::levels $layer1] < $::low_level} {
        dict lappend found $name [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double([$::block getDbUnitsPerMicron])}]
      }
    }
  }
  return $found
}

# guides of one net from its segments, one gcell wide as the router draws
# them, the last gcell of a row reaching the die edge. On the clock layers
# they are CLOCK_GUIDE_PAD gcells wider on each side: where a power strap
# pair of a clock layer fills part of a one-gcell guide, the wire with its
# non-default spacing found no room in it, and the detailed router went down
# to M4 for up to 3.3 um (core_clk_tap_2_3_2_net beside the M6 straps at
# y 130.5 um on lane-k2)
proc segment_guides {lines} {
  set die [$::block getDieArea]
  set tile [expr {[lindex [[$::block getGCellGrid] getGridX] 1] - [lindex [[$::block getGCellGrid] getGridX] 0]}]
  set guides {}
  foreach line $lines {
    lassign $line x1 y1 layer1 x2 y2 layer2
    foreach layer [lsort -unique [list $layer1 $layer2]] {
      set pad [expr {[dict get $::levels $layer] >= $::low_level ? $::env(CLOCK_GUIDE_PAD) * $tile : 0}]
      set left [expr {max([$die xMin], min($x1, $x2) - $tile / 2 - $pad)}]
      set bottom [expr {max([$die yMin], min($y1, $y2) - $tile / 2 - $pad)}]
      set right [expr {max($x1, $x2) + $tile / 2 + $pad}]
      set top [expr {max($y1, $y2) + $tile / 2 + $pad}]
      if {([$die xMax] - $right) / $tile < 1} {
        set right [$die xMax]
      }
      if {([$die yMax] - $top) / $tile < 1} {
        set top [$die yMax]
      }
      lappend guides "$left $bottom $right $top $layer"
    }
  }
  return [lsort -unique $guides]
}

# full route
write_global_route_segments $out/route_segments.txt
write_guides $out/route.guide
set routes [read_net_blocks $out/route_segments.txt]
foreach name [dict keys $trunk] {
  if {![dict exists $routes $name]} {
    utl::error FLW 52 "trunk net $name has no global route"
  }
}
set low [low_wires $routes]
set low_um [::tcl::mathop::+ 0.0 {*}[concat {*}[dict values $low]]]
puts "trunk routes: [dict size $trunk] trunk nets, [dict size $low] with\
  [llength [concat {*}[dict values $low]]] wires below $low_name, [format %.2f $low_um] um"

# trunk nets alone on the clock layers
# the router then starts from an empty grid, so these routes see the
# blockages of the clock layers but not the signal wires on them
if {[dict size $low]} {
  set_routing_layers -signal $::env(CLOCK_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_nets_to_route [dict keys $trunk]
  global_route -congestion_iterations 50 -verbose {*}$congestion
  write_global_route_segments $out/route_segments_trunk.txt
  set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock $::env(CLOCK_LAYERS)

  # the full route with the trunk nets replaced goes back to the router,
  # which checks that each net is connected and covers its pins; its routes
  # are then read once more, so that a route read wrongly stops the flow
  set trunk_routes [read_net_blocks $out/route_segments_trunk.txt]
  dict for {name lines} $trunk_routes {
    if {![dict exists $trunk $name]} {
      utl::error FLW 53 "net $name was routed with the trunk nets"
    }
    dict set routes $name $lines
  }
  write_net_blocks $out/route_segments_trunk.txt $routes
  read_global_route_segments $out/route_segments_trunk.txt
  write_global_route_segments $out/route_segments_check.txt
  set routes [read_net_blocks $out/route_segments_check.txt]
  file delete $out/route_segments_check.txt
  # a net whose pins the clock layers can't reach in its gcells keeps wires
  # below them (on engine-e8, one gate's tree net kept M4 wires of up to 6.8 um
  # beside the level FIFO); they are listed, and the clock wire check judges
  # the detailed routes
  set low [low_wires $routes]
  dict for {name lengths} $low {
    utl::warn FLW 51 [format "trunk net %s keeps %d wires below %s, %.2f um" $name [llength $lengths] $low_name \
      [::tcl::mathop::+ 0.0 {*}$lengths]]
  }
  foreach name [dict keys $trunk] {
    if {![dict exists $routes $name]} {
      utl::error FLW 52 "trunk net $name has no global route"
    }
  }

  # guides
  # the database keeps the guides of the full route, so the trunk nets get
  # guides drawn from their new segments
  set guides [read_net_blocks $out/route.guide]
  foreach name [dict keys $trunk] {
    dict set guides $name [segment_guides [dict get $routes $name]]
  }
  write_net_blocks $out/route.guide $guides
}
