source $::env(FLOW_DIR)/load.tcl
read_verilog $out/1_synth.v
link_design dq_engine

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/constants.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

# the top's chains are not stitched yet, so each scan flop takes its own D on
# SI in place of the loop from its QN; shift mode then times only the
# functional paths again, and no flop feeds itself
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$inst findITerm D] getNet]
  }
}

# outline from the lane abstract
# W = 4w + 3c, and the lane row with the top channel fills the south leg
set lane_master [$db findMaster dq_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set channel $::env(LANE_CHANNEL)
set width [expr {4 * $lane_width + 3 * $channel}]
set height [expr {$width / 2}]
set leg [expr {$width / 4}]
set top_channel [expr {$leg - $lane_height}]
if {$top_channel < $::env(TOP_CHANNEL)} {
  utl::error FLW 40 "top channel [format %.2f $top_channel] um is below the planned $::env(TOP_CHANNEL) um"
}
set corner_x [expr {$width / 2}]
set corner_y $leg

set report [open $out/floorplan.rpt w]
puts $report "lane_width_um [format %.3f $lane_width]"
puts $report "lane_height_um [format %.3f $lane_height]"
puts $report "width_um [format %.3f $width]"
puts $report "height_um [format %.3f $height]"
puts $report "top_channel_um [format %.3f $top_channel]"
close $report

# odb takes a polygonal die, so the outline is the L itself and the rows
# leave out the notch; the core stands two rows in
set margin 0.540
set die [list 0 0 $width 0 $width $leg $corner_x $leg $corner_x $height 0 $height]
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$leg - $margin}] \
  [expr {$corner_x - $margin}] [expr {$leg - $margin}] [expr {$corner_x - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# the notch belongs to the entropy coder's macro; the router's grid covers the
# whole box, so every layer is obstructed there
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [[$db getTech] findLayer $name]
  odb::dbObstruction_create $block $layer [expr {round($corner_x * $dbu)}] [expr {round($leg * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}

# notch edge bands
# a via on the track nearest a notch edge puts its pad on the crossing layer
# closer to the notch than that layer's spacing allows: lvl_data[9] came up
# the last M3 track beside the west edge with its M2 pad 13 nm from the notch
# (18 nm needed), and a net of u_level_fifo ended M5 65 nm below the south
# edge (72 nm needed beside a wide shape), through the detailed route and the
# ECO on engine-r9 and engine-r10. The layers whose tracks run along an edge
# are obstructed in a band of NOTCH_BAND um beside it, the vertical ones west
# of the west edge and the horizontal ones south of the south edge, so that
# the nearest usable track keeps the crossing layers' pads clear. The pins'
# own layers (M4 on the west edge, M5 on the south edge) run across the band
# and keep it free
set band [expr {round($::env(NOTCH_BAND) * $dbu)}]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[$db getTech] findLayer $name]
  if {[$layer getDirection] eq "VERTICAL"} {
    odb::dbObstruction_create $block $layer [expr {round($corner_x * $dbu) - $band}] [expr {round($leg * $dbu)}] \
      [expr {round($corner_x * $dbu)}] [expr {round($height * $dbu)}]
  } else {
    odb::dbObstruction_create $block $layer [expr {round($corner_x * $dbu)}] [expr {round($leg * $dbu) - $band}] \
      [expr {round($width * $dbu)}] [expr {round($leg * $dbu)}]
  }
}

# lanes in one row along the south leg
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dq_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 4} {
  utl::error FLW 41 "dq_engine holds [llength $lanes] lanes, not 4"
}
# the lanes reach the die edge, outside the core margin, which place_macro
# refuses, so they are placed in odb; w + c is a multiple of the M5 pitch,
# so every lane's pins stay on the top's tracks
set index 0
foreach name $lanes {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($index * ($lane_width + $channel) * $dbu)}] 0
  incr index
}

# top srams
# the context store stands west beside the input pins, the level queue at the
# inner corner; each pair faces a shared channel
set sram_master [$db findMaster fakeram_256x64]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_channel $::env(SRAM_CHANNEL)
set pairs {}
foreach pattern [list $::env(CONTEXT_SRAMS) $::env(LEVEL_SRAMS)] {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != 2} {
    utl::error FLW 42 "srams matching $pattern are {$names}, not a pair"
  }
  lappend pairs [lsort $names]
}
set context_x $::env(CONTEXT_SRAM_X)
set context_y [expr {$height - $margin - 2 - $sram_height}]
set level_x [expr {$corner_x - $margin - 2 - 2 * $sram_width - $sram_channel}]
set level_y [expr {$leg + 2}]
foreach pair $pairs {x y} [list $context_x $context_y $level_x $level_y] {
  place_macro -macro_name [lindex $pair 0] -location "$x $y" -orientation MY
  place_macro -macro_name [lindex $pair 1] -location "[expr {$x + $sram_width + $sram_channel}] $y" -orientation R0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
# place_pins does not take a polygonal die, so every group is laid out here,
# one pin per step along its edge from a start point
proc place_row {names layer x y step_x step_y size} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location "$x $y" -pin_size $size
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}
proc pins_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
# pin widths are odd multiples of the layer's minimum width, since the deck
# rejects even multiples (M4.W.3, M5.W.3, M7.W.3)
set upright {0.024 0.384}
set flat {0.384 0.024}

# level stream and entropy clock on the notch edges
# ent_clk takes the inner corner, and the level pins alternate outward between
# the south notch edge (M5) and the west notch edge (M4)
set pitch $::env(NOTCH_PIN_PITCH)
place_pin -pin_name ent_clk -layer M5 -location "[expr {$corner_x + 1.008}] [expr {$leg - 0.192}]" -pin_size {0.072 0.384}
set south {}
set west {}
foreach {first second} [pins_matching lvl_*] {
  lappend south $first
  if {$second ne ""} {
    lappend west $second
  }
}
# the south row starts 1.968 um east of the corner. Its pitch and the top
# grid's M5 pitch (5.4 um) step 24 nm against each other, and from 2.016 um on
# engine-r11 the pin at 346.284 um stood 84 nm west of a VSS strap, which
# pdngen then stopped short of the top row's VSS rail: that rail was fed from
# one strap 9.4 um east of its end, and its clock buffers read a 2.13 % drop.
# From 1.968 um each pin stands at least 132 nm west of the VSS strap to its
# east (108 nm was enough for the others on engine-r11), and the grid stage
# checks every rail's feeds
place_row $south M5 [expr {$corner_x + 1.968}] [expr {$leg - 0.192}] $pitch 0 $upright
place_row $west M4 [expr {$corner_x - 0.192}] [expr {$leg + 2.016}] 0 $pitch $flat

# core clock and decision port at the foot of the channel between lanes 1 and 2
# the decision pins take every second M7 track on both sides of the clock, so
# that the row stays inside the channel and clear of the lanes' obstructions.
# One pitch is left free on each side of the clock pin, because its wire keeps
# double spacing and the nearest pins, once snapped to a track, broke M7
# spacing against it
set foot [expr {2 * $lane_width + 1.5 * $channel}]
set decision [pins_matching dec_*]
set half [expr {[llength $decision] / 2}]
set dec_pitch 0.128
place_pin -pin_name core_clk -layer M7 -location "$foot 0.192" -pin_size {0.096 0.384}
place_row [lrange $decision 0 [expr {$half - 1}]] M7 [expr {$foot - ($half + 1) * $dec_pitch}] 0.192 $dec_pitch 0 {0.032 0.384}
place_row [lrange $decision $half end] M7 [expr {$foot + 2 * $dec_pitch}] 0.192 $dec_pitch 0 {0.032 0.384}

# input stream, then scan and resets, down the west edge of the top region
set west_pitch 0.48
set inputs [concat [pins_matching in_valid] [pins_matching in_ready] [pins_matching in_data*]]
place_row $inputs M4 0.192 [expr {$height - 4}] 0 -$west_pitch $flat
set test [concat [pins_matching *_rst_n] [pins_matching scan_en] [pins_matching scan_in*] [pins_matching scan_out*]]
place_row $test M4 0.192 [expr {$height - 8 - [llength $inputs] * $west_pitch}] 0 -$west_pitch $flat
source $::env(FLOW_DIR)/snap_pins.tcl

# keep-out at the inner corner
# the routes of the west notch pins come down the strip between the level
# sram and the notch and meet the south notch pins' routes and the entropy
# clock at the corner. On engine-r6 the level fifo packed the rows there to
# 50 to 80 % (10 to 27 % on release 1.0, which routed the corner clean) and
# the router left 79 violations within 7 by 10 um of the corner. The rows are
# cut back from a box at the corner, ahead of the taps, so that no cell stands
# there and the lower layers are free for those routes
set keep_west [expr {round(($corner_x - $::env(CORNER_KEEPOUT_WEST)) * $dbu)}]
set keep_east [expr {round(($corner_x + $::env(CORNER_KEEPOUT_EAST)) * $dbu)}]
set keep_south [expr {round(($leg - $::env(CORNER_KEEPOUT_SOUTH)) * $dbu)}]
set keep_north [expr {round(($leg + 2) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_south || [$box yMin] >= $keep_north || [$box xMax] <= $keep_west || [$box xMin] >= $keep_east} {
    continue
  }
  set site [$row getSite]
  set pitch [$site getWidth]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($keep_west - $x) / $pitch}]
  set east_start [expr {$x + (($keep_east - $x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {([$box xMax] - $east_start) / $pitch}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $pitch
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $pitch
  }
}
puts [format "corner keep-out %.3f %.3f %.3f %.3f um" [expr {double($keep_west) / $dbu}] [expr {double($keep_south) / $dbu}] \
  [expr {double($keep_east) / $dbu}] [expr {double($keep_north) / $dbu}]]

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

write_db $out/2_floorplan.odb
