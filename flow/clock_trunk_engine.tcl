set trunk_buffer $::env(CLOCK_TRUNK_BUFFER)
set tap_buffer $::env(CLOCK_TAP_BUFFER)
set trunk_span $::env(CLOCK_TRUNK_SPAN)
set db [ord::get_db]

proc location_um {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $::dbu_per_um}] [expr {double($y) / $::dbu_per_um}]]
}

proc place_cell {inst x y} {
  $inst setLocation [expr {int($x * $::dbu_per_um)}] [expr {int($y * $::dbu_per_um)}]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name cell x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  place_cell $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
}

proc input_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  return [list $x $y]
}

# repeaters at equal steps no longer than the span between two points
proc repeaters {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::trunk_span)))}]
  set nets {}
  set net $input
  for {set i 1} {$i < $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
    set net [add_buffer ${name}_$i $::trunk_buffer $x $y $net]
    lappend nets $net
  }
  return $nets
}

# a branch leaves the trunk through a buffer of its own at the trunk
# driver, so that its first span does not hang on the trunk net: on
# engine-r11 the register branch's first 60 um hung on the west arm's end
# net, which also runs 84 um to each lane tap, and the lane 1 tap's trim
# buffer read 61.8 ps of slew at SS
proc branch_run {name input from to} {
  set first [add_buffer ${name}_0 $::trunk_buffer {*}$from $input]
  return [list $first {*}[repeaters $name $first $from $to]]
}

proc buffer_run {name input from to} {
  set nets [repeaters $name $input $from $to]
  set net [expr {[llength $nets] ? [lindex $nets end] : $input}]
  lappend nets [add_buffer ${name}_end $::trunk_buffer {*}$to $net]
  lappend ::trunk_nets {*}$nets
  return [lindex $nets end]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location_um $iterm]
    }
  }
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# members are {iterm x y}; each level splits them in two at the median of
# their longer side and puts a buffer at each half's centroid
proc split_tree {name net members depth} {
  if {$depth == 0} {
    move_sinks [lmap member $members {lindex $member 0}] $net
    return [list $net]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set leaves {}
  foreach half [split_at_median $members [expr {$wide ? 1 : 2}]] index {0 1} {
    if {![llength $half]} continue
    set point [centroid [lmap member $half {lrange $member 1 2}]]
    set below [add_buffer ${name}_$index $::trunk_buffer {*}$point $net]
    if {$depth > 1} {
      lappend ::trunk_nets $below
    }
    lappend leaves {*}[split_tree ${name}_$index $below $half [expr {$depth - 1}]]
  }
  return $leaves
}

proc split_at_median {members index} {
  set sorted [lsort -real -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc lane_clock_path {type} {
  set view [lindex $::env(BLOCK_LIBS_SS) 0]
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {timing_type\s*:\s*TYPE_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.]+)"}
  if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
    utl::error FLW 43 "$view has no $type clock-tree path on its clock pin"
  }
  return $value
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# port buffer and sinks
# clock_port.tcl left the port buffer as the only load of the port's net
set port_buffer [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set root [[$port_buffer findITerm Y] getNet]
lassign [location_um [$port_buffer findITerm Y]] foot port_y
set lane_pins {}
set registers {}
set gates {}
set srams {}
foreach iterm [input_sinks $root] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "dq_lane"} {
    dict set lane_pins [$inst getName] $iterm
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $iterm
  } else {
    lappend registers [list $iterm {*}[location_um $iterm]]
  }
}
set lane_pins [dict map {name iterm} [lsort -dictionary -stride 2 $lane_pins] {set iterm}]
if {[dict size $lane_pins] != 4} {
  utl::error FLW 44 "core_clk reaches [dict size $lane_pins] lane clock pins, not 4"
}

set lane_top 0.0
dict for {name iterm} $lane_pins {
  set lane_top [expr {max($lane_top, [[[$iterm getInst] getBBox] yMax] / double($dbu_per_um))}]
}
set trunk_nets [list $root]
set trunk_y [expr {$lane_top + 4.5}]

# channel between lanes 1 and 2 up to the hub
set hub [buffer_run core_clk_channel $root [list $foot $port_y] [list $foot $trunk_y]]

# h along the top channel
# each arm ends between its two lanes, and the tap at every lane pin is the
# driver that the lane was signed off with
set lane_names [dict keys $lane_pins]
foreach side {west east} pair [list [lrange $lane_names 0 1] [lrange $lane_names 2 3]] {
  set pins [lmap name $pair {location_um [dict get $lane_pins $name]}]
  set middle [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
  set arm [buffer_run core_clk_${side}_arm $hub [list $foot $trunk_y] [list $middle $trunk_y]]
  foreach name $pair pin $pins {
    set tap [add_buffer ${name}_clock_tap $tap_buffer [lindex $pin 0] [expr {$lane_top + 0.3}] $arm]
    move_sinks [list [dict get $lane_pins $name]] $tap
    # a cell that nothing may touch is also left out of global_connect
    set tap_cell [$block findInst ${name}_clock_tap]
    [$tap_cell findITerm VDD] connect [$block findNet VDD]
    [$tap_cell findITerm VSS] connect [$block findNet VSS]
    $tap_cell setDoNotTouch 1
  }
}
set candidates $trunk_nets

# top tap
# the top's trees may also start at the lane pins' level, from a tap of
# their own beside the arm end nearest the top region's sinks
set top_point [centroid [lmap member $registers {lrange $member 1 2}]]
set arm_ends [lmap side {west east} {[$block findInst core_clk_${side}_arm_end] findITerm Y}]
set nearest_arm [lindex [lsort -real -index 0 [lmap iterm $arm_ends {list [distance [location_um $iterm] $top_point] $iterm}]] 0 1]
set top_tap [add_buffer core_clk_top_tap $tap_buffer {*}[location_um $nearest_arm] [$nearest_arm getNet]]
lappend candidates $top_tap

# gates
# each gate is copied once for every square of gate_pitch that holds its
# registers, and each copy stands at its registers there, so that a gate
# whose registers run along the channel gets a short leaf tree in each part;
# the original keeps its name and its largest part
set gate_cell [$db findMaster $::env(CLOCK_GATE_CELL)]
set gate_pitch 50.0
set leaf_nets {}
set gate_members {}
foreach gate $gates {
  $gate swapMaster $gate_cell
  set gated [[$gate findITerm GCLK] getNet]
  set parts {}
  foreach sink [input_sinks $gated] {
    lassign [location_um $sink] x y
    dict lappend parts [list [expr {int($x / $gate_pitch)}] [expr {int($y / $gate_pitch)}]] [list $sink $x $y]
  }
  set sizes [concat {*}[lmap {part members} $parts {list $part [llength $members]}]]
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $sizes] 0]
  dict for {part members} $parts {
    set point [centroid [lmap member $members {lrange $member 1 2}]]
    if {$part eq $largest} {
      set copy $gate
      set net $gated
    } else {
      set copy [odb::dbInst_create $block $gate_cell "[$gate getName]_[join $part _]"]
      [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
      set net [odb::dbNet_create $block "[$gated getName]_[join $part _]"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      move_sinks [lmap member $members {lindex $member 0}] $net
    }
    place_cell $copy {*}$point
    lappend leaf_nets $net
    lappend gate_members [list [$copy findITerm CLK] {*}$point]
  }
}
set gate_clock [odb::dbNet_create $block core_clk_gate_clocks]
move_sinks [lmap member $gate_members {lindex $member 0}] $gate_clock

# top trees
# registers hang below a middle buffer and five levels of halves split by
# count, whose 32 ends are the taps, and the gate copies below four levels of
# their own, so that a gate copy stands where a tap would
# the lane view carries no derates, and its registers arrive later in flat
# timing than its clock-tree path says, so the path is scaled by what the
# lane's own layout measured
set lane_clock_middle [expr {$::env(LANE_CLOCK_SCALE) * ([lane_clock_path min] + [lane_clock_path max]) / 2}]
set leaf_delays [dict create registers $::env(CLOCK_TOP_LEAF_DELAY) gates $::env(CLOCK_GATE_LEAF_DELAY)]
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set_propagated_clock [all_clocks]
set branches {}
foreach tree {registers gates} members [list $registers $gate_members] depth {5 4} {
  set middle_point [centroid [lmap member $members {lrange $member 1 2}]]
  set start [odb::dbNet_create $block core_clk_${tree}_start]
  set middle [add_buffer core_clk_$tree $trunk_buffer {*}$middle_point $start]
  lappend trunk_nets $middle
  set leaves [split_tree core_clk_$tree $middle $members $depth]
  if {$tree eq "registers"} {
    lappend leaf_nets {*}$leaves
    set leaves_of_registers $leaves
    set sinks [lmap net $leaves {string cat [string range [$net getName] 0 end-4] /A}]
  } else {
    lappend trunk_nets {*}$leaves
    set sinks [lmap member $members {string cat [[[lindex $member 0] getInst] getName] /CLK}]
  }
  dict set branches $tree [list $middle_point [[$block findInst core_clk_$tree] findITerm A] $sinks $start]
}
odb::dbNet_destroy $gate_clock

# srams
# an sram on a register tap makes the tree builder put that tap's registers
# behind a buffer of their own (clkbuf_regs), a level deeper than the other
# taps: on engine-e7 the registers of the two taps that held srams arrived at
# up to 484 ps against 397 to 447 ps elsewhere at SS. Each sram gets a leaf
# buffer of its own at its clock pin instead, beside the register tap nearest
# to it, and the trim after the tree brings its arrival to the target
set register_taps [lmap net $leaves_of_registers {$net getName}]
foreach sram $srams {
  set pin [location_um $sram]
  set nearest [lindex [lsort -real -index 0 [lmap name $register_taps {
    list [distance [driver_location [$block findNet $name]] $pin] $name}]] 0 1]
  set tap [$block findInst [string range $nearest 0 end-4]]
  set name core_clk_sram_[string map {/ _} [[$sram getInst] getName]]
  set net [add_buffer $name $::env(CLOCK_ROOT_BUFFER) {*}$pin [[$tap findITerm A] getNet]]
  move_sinks [list $sram] $net
  lappend leaf_nets $net
  puts "core_clk: [[$sram getInst] getName] clocked from $name beside [$tap getName]"
}

dict for {tree branch} $branches {
  lassign $branch middle_point middle_input sinks start

  # branch point
  # the tree leaves the trunk where its sinks' arrival before the leaf trees,
  # plus the leaf delay measured below them, comes nearest the lanes'
  # registers; every trunk buffer no farther off than the hub and a span is
  # tried with a run of its own, on placement parasitics
  set reach [expr {[distance [driver_location $hub] $middle_point] + $trunk_span}]
  set best ""
  foreach candidate $candidates {
    set from [driver_location $candidate]
    if {[distance $from $middle_point] > $reach} continue
    set run [branch_run core_clk_${tree}_branch $candidate $from $middle_point]
    $middle_input disconnect
    $middle_input connect [lindex $run end]
    estimate_parasitics -placement
    set target [expr {[mean_arrival [lmap name $lane_names {string cat $name /core_clk}]] + $lane_clock_middle}]
    set expected [expr {[mean_arrival $sinks] + [dict get $leaf_delays $tree]}]
    puts [format "core_clk %s from %s: about %.0f ps against %.0f ps" $tree [$candidate getName] $expected $target]
    if {$best eq "" || abs($expected - $target) < $best_miss} {
      set best $candidate
      set best_miss [expr {abs($expected - $target)}]
    }
    foreach net $run {
      odb::dbInst_destroy [$block findInst [string range [$net getName] 0 end-4]]
    }
    foreach net $run {
      odb::dbNet_destroy $net
    }
  }
  set run [branch_run core_clk_${tree}_branch $best [driver_location $best] $middle_point]
  $middle_input disconnect
  $middle_input connect [lindex $run end]
  lappend trunk_nets {*}$run
  odb::dbNet_destroy $start
  puts "core_clk $tree branch from [$best getName], [llength $run] repeaters"
}
unset_propagated_clock [all_clocks]

# trunk rule
# double spacing only, since the width tables of M6 and M7 allow no width
# between one and five minimum widths
create_ndr -name core_clk_trunk -width {M6 0.032 M7 0.032} -spacing {M6 0.064 M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr core_clk_trunk -net [$net getName]
}

# the trim after the tree balances the top's leaf groups against the lanes
set trim_nets [lmap net $leaf_nets {$net getName}]

# entropy clock
# its port buffer is fixed at the row point nearest the pin, because the pin
# lies on the notch edge outside the rows and the buffer otherwise ends up
# some 40 um away, which puts a slew of about 100 ps on the port's net
set ent_buffer [[lindex [[[$block findBTerm ent_clk] getNet] getITerms] 0] getInst]
set pin_box [[lindex [[$block findBTerm ent_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set nearest ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [[$ent_buffer getMaster] getWidth])}]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
  set y [$box yMin]
  set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$nearest eq "" || $gap < $nearest} {
    set nearest $gap
    set location [list $x $y]
    set orient [$row getOrient]
  }
}
$ent_buffer setLocation {*}$location
$ent_buffer setOrient $orient
$ent_buffer setPlacementStatus FIRM
lappend leaf_nets [[$ent_buffer findITerm Y] getNet]

# leaf trees
set tree_nets [lmap net $leaf_nets {$net getName}]
detailed_placement
puts "core_clk trunk: [llength $trunk_nets] trunk nets, [llength $leaf_nets] leaf nets, lane clock path [lane_clock_path min] to [lane_clock_path max] ps"

# trim
# the tree builder balances each leaf net on its own, so the top's groups
# (a register tap, a gate copy or an sram leaf, with all that the builder
# hung below it) arrive at different times: on engine-e7, 355 ps for a gate
# with one register to 484 ps, against 402 to 446 ps for the lanes' registers
# at SS in flat timing. After the tree, each group whose sinks arrive on
# average more than half a buffer before the target gets one more buffer at
# its root, round by round on placement parasitics, and so does each lane,
# ahead of its tap; a group that arrives late is reported and left as it is.
# A lane's registers count at its pin's arrival plus the scaled path of its
# view. The target lies CLOCK_TRIM_OFFSET above the lanes' mean before the
# trim: on engine-e7
# the top's taps arrived 28 to 48 ps earlier in flat timing after routing
# than on placement parasitics, and the lanes' registers 17 ps earlier
proc group_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend sinks {*}[group_sinks [$output getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# a trim buffer stands at its net's driver, or at the given pin: ahead of a
# lane tap it stands at the tap, so that the arm's driver keeps the long wire
# and the trim buffer drives only the short one into the tap
proc trim_buffer {net loads {at {}}} {
  if {$at eq {}} {
    set at [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  }
  set name core_clk_trim_[incr ::trim_count]
  set output [add_buffer $name $::env(CLOCK_TRIM_BUFFER) {*}[location_um $at] $net]
  move_sinks $loads $output
  return $output
}

proc clock_trim {} {
  set ::trim_count 0
  set half_step [expr {$::env(CLOCK_TRIM_STEP) / 2.0}]
  set groups [dict create]
  foreach name $::trim_nets {
    dict set groups $name [$::block findNet $name]
  }
  for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set lanes [dict create]
    foreach name $::lane_names {
      dict set lanes $name [expr {[mean_arrival [list $name/core_clk]] + $::lane_clock_middle}]
    }
    if {$round == 1} {
      set lane_mean [expr {[tcl::mathop::+ {*}[dict values $lanes]] / [dict size $lanes]}]
      set target [expr {$lane_mean + $::env(CLOCK_TRIM_OFFSET)}]
    }
    set added 0
    set late {}
    dict for {name net} $groups {
      set sinks [group_sinks $net]
      if {![llength $sinks]} continue
      set mean [mean_arrival $sinks]
      if {$target - $mean > $half_step} {
        dict set groups $name [trim_buffer $net [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        incr added
      } elseif {$mean - $target > $half_step} {
        lappend late [format "%s %.0f" $name $mean]
      }
    }
    dict for {name mean} $lanes {
      if {$target - $mean > $half_step} {
        set tap [$::block findInst ${name}_clock_tap]
        set input [$tap findITerm A]
        $tap setDoNotTouch 0
        trim_buffer [$input getNet] [list $input] $input
        $tap setDoNotTouch 1
        incr added
      }
    }
    puts [format "core_clk trim round %d: lanes %s ps, target %.0f ps, %d buffers added" $round \
      [join [lmap mean [dict values $lanes] {format %.0f $mean}] /] $target $added]
    if {!$added} break
  }
  puts "core_clk trim: $::trim_count buffers, groups late against the target: [join $late {, }]"
}
