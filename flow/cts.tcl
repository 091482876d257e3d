source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $out/4_place.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

# constant nets
# repair_design buffered the tie cells' nets into trees with hundreds of
# loads, so the buffers go and every load gets a tie cell beside it
proc buffers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ($output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] == 0)} {
      # a buffer that drives a port stays, or the port is left undriven
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[buffers_behind [$output getNet]]
        }
      }
    }
  }
  return $found
}

set tie_buffers {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_buffers {*}[buffers_behind [$iterm getNet]]
      }
    }
  }
}
foreach buffer [lreverse $tie_buffers] {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  if {$output eq "NULL"} {
    odb::dbInst_destroy $buffer
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  if {[llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
puts "removed [llength $tie_buffers] buffers on constant nets"
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H
detailed_placement

if {[info exists ::env(CLOCK_PORT_BUFFER)]} {
  source $::env(FLOW_DIR)/clock_port.tcl
}

# a level with a trunk script of its own gives the tree builder only the
# nets that the script leaves to it, or none, since the builder would buffer
# the trunk again
set tree_options {}
set build_tree 1
if {[info exists ::env(CLOCK_TRUNK_SCRIPT)]} {
  source $::env(FLOW_DIR)/$::env(CLOCK_TRUNK_SCRIPT)
  set tree_options [list -clk_nets [join $tree_nets] -balance_levels]
  set build_tree [llength $tree_nets]
}

# tree
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
if {$build_tree} {
  clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -repair_clock_nets {*}$tree_options
}

# far leaves
# the tree builder can leave a leaf buffer far from part of its registers
# (88 um and 111 ps of clock slew on release 1.0). The leaves that share an
# input net with such a leaf are pooled, and their loads are cut in two along
# the longer side, at the median or at a wide gap, until each part fits the
# cluster span and holds
# no more loads than the builder's cluster size, or than the largest leaf of
# the pool if that holds more; each part gets a copy of the buffer at its
# centre. Pooling bounds the input net's fanout: on engine-r9 each far leaf of
# one register group was split on its own, so that the group's root drove 19
# copies and put 72 to 77.5 ps of slew on their inputs at SS
set leaf_span 40.0
set leaf_size 20
proc leaf_parts {members size} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {(max($width, $height) <= $::leaf_span && [llength $members] <= $size) || [llength $members] < 2} {
    return [list $members]
  }
  set index [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -real -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  # a gap of over a quarter of the span parts the loads there instead, since
  # a median cut through a few outlying registers leaves them in parts of one
  # or two (9 parts for the group of engine-r9, 4 of them single registers)
  if {max($width, $height) > $::leaf_span} {
    set widest 0.0
    for {set at 1} {$at < [llength $sorted]} {incr at} {
      set gap [expr {[lindex $sorted $at $index] - [lindex $sorted [expr {$at - 1}] $index]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $at
      }
    }
    if {$widest > $::leaf_span / 4} {
      set half $cut
    }
  }
  return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $size] [leaf_parts [lrange $sorted $half end] $size]]
}

# leaves: net -> {buffer input members reach}
set leaves [dict create]
foreach net [$block getNets] {
  set driver ""
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] in {CLK clk} || [llength [lmap output [[$iterm getInst] getITerms] {
        expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? 1 : [continue]}}]] == 0} {
      # a register, sram or dummy load of the tree builder; an sram counts
      # at its clock pin, since its origin lies up to 42 um from that pin
      # (on engine-r6 the split moved the leaf buffers of all four top srams to
      # their origins, which put 101 to 110 ps of slew on their clock pins)
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend members [list $iterm [expr {double($x) / $dbu_per_um}] [expr {double($y) / $dbu_per_um}]]
    } else {
      set members {}
      break
    }
  }
  if {$driver eq "" || ![llength $members] || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL"} continue
  lassign [$buffer getLocation] x y
  set reach [tcl::mathfunc::max {*}[lmap member $members {
    expr {abs([lindex $member 1] - double($x) / $dbu_per_um) + abs([lindex $member 2] - double($y) / $dbu_per_um)}}]]
  dict set leaves [$net getName] [list $buffer $input $members $reach]
}

# pools: input net name -> leaf net names, for each input net with a far leaf
set pools [dict create]
dict for {name leaf} $leaves {
  if {[lindex $leaf 3] > $leaf_span} {
    dict set pools [[lindex $leaf 1] getName] {}
  }
}
dict for {name leaf} $leaves {
  set input_name [[lindex $leaf 1] getName]
  if {[dict exists $pools $input_name]} {
    dict lappend pools $input_name $name
  }
}

set split_leaves 0
dict for {input_name names} $pools {
  set names [lsort $names]
  set input [$block findNet $input_name]
  set buffers [lmap name $names {lindex [dict get $leaves $name] 0}]
  set members [concat {*}[lmap name $names {lindex [dict get $leaves $name] 2}]]
  set size [tcl::mathfunc::max $leaf_size {*}[lmap name $names {llength [lindex [dict get $leaves $name] 2]}]]
  set reach [tcl::mathfunc::max {*}[lmap name $names {lindex [dict get $leaves $name] 3}]]
  set input_driver [lindex [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  lassign [$input_driver getAvgXY] found input_x input_y
  if {!$found} {
    lassign [[$input_driver getInst] getLocation] input_x input_y
  }
  set input_x [expr {double($input_x) / $dbu_per_um}]
  set input_y [expr {double($input_y) / $dbu_per_um}]
  set parts [leaf_parts $members $size]
  set master [[lindex $buffers 0] getMaster]
  set base [[lindex $buffers 0] getName]
  set index 0
  foreach part $parts {
    # the pool's buffers serve its first parts, copies the rest
    if {$index < [llength $buffers]} {
      set copy [lindex $buffers $index]
      set part_net [$block findNet [lindex $names $index]]
    } else {
      set copy [odb::dbInst_create $block $master "${base}_part$index"]
      [$copy findITerm A] connect $input
      set part_net [odb::dbNet_create $block "[lindex $names 0]_part$index"]
      $part_net setSigType CLOCK
      [$copy findITerm Y] connect $part_net
    }
    incr index
    foreach member $part {
      if {[[lindex $member 0] getNet] ne $part_net} {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $part_net
      }
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap member $part {lindex $member 1}]] / [llength $part]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap member $part {lindex $member 2}]] / [llength $part]}]
    $copy setLocation [expr {int($x * $dbu_per_um)}] [expr {int($y * $dbu_per_um)}]
    $copy setPlacementStatus PLACED
    # a copy far from the buffer that feeds it gets a repeater half way, since
    # the input wire of such a copy put 77.5 ps of slew on its pin at SS on
    # engine-e7 (64 um away)
    set gap [expr {abs($x - $input_x) + abs($y - $input_y)}]
    if {$gap > $leaf_span} {
      set repeater [odb::dbInst_create $block $master "[$copy getName]_feed"]
      set feed [odb::dbNet_create $block "[$part_net getName]_feed"]
      $feed setSigType CLOCK
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect $feed
      [$repeater findITerm A] connect $input
      [$repeater findITerm Y] connect $feed
      $repeater setLocation [expr {int(($x + $input_x) / 2 * $dbu_per_um)}] [expr {int(($y + $input_y) / 2 * $dbu_per_um)}]
      $repeater setPlacementStatus PLACED
    }
  }
  # buffers that the pool no longer needs go, with their emptied nets
  foreach buffer [lrange $buffers $index end] name [lrange $names $index end] {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy [$block findNet $name]
  }
  puts "leaf pool $input_name reached [format %.1f $reach] um: [llength $names] leaves, [llength $parts] parts"
  incr split_leaves
}
puts "$split_leaves leaf pools split"

# constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength [info procs clock_trim]]} {
  clock_trim
}
estimate_parasitics -placement

# sram clocks against the registers
# the tree builder puts the srams on the clock gates' tree and balances that
# tree against the registers' one, which is read here
proc clock_latency {pin} {
  sta::worst_slack_cmd max
  return [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] core_clk]] 0]
}

set latencies [dict get [::clock_arrival::latencies] core_clk]
set total 0.0
foreach corners [dict values $latencies] {
  set total [expr {$total + [lindex [dict values $corners] 0]}]
}
set register_mean [expr {$total / [dict size $latencies]}]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set latency [clock_latency [$inst getName]/clk]
    puts "[$inst getName] clock [format %.0f [expr {$latency * 1e12}]] ps, registers [format %.0f [expr {$register_mean * 1e12}]] ps on average"
  }
}

repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_min_period
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $out/5_1_tree.odb
