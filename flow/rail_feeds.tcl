# every stretch of a row's M2 rail lies within limit um of a full via stack
# to M5: pdngen leaves out a stack, and stops a strap short, where a pin or an
# obstruction stands too close, and the rail beyond it is then fed from one
# side only
proc check_rail_feeds {nets limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($limit * $dbu)}]
  foreach name $nets {
    set rails {}
    set stacks [dict create]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set bottom [[$via getBottomLayer] getName]
          if {$bottom in {M2 M3 M4}} {
            dict lappend stacks [$box getViaXY] $bottom
          }
        } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        }
      }
    }
    set feeds [dict create]
    dict for {point bottoms} $stacks {
      if {[llength [lsort -unique $bottoms]] == 3} {
        lassign $point x y
        dict lappend feeds $y $x
      }
    }
    if {![llength $rails]} {
      fail_check "$name has no M2 rails to check"
      continue
    }
    set worst 0
    set worst_at ""
    foreach rail $rails {
      lassign $rail y x0 x1
      set xs {}
      if {[dict exists $feeds $y]} {
        foreach x [dict get $feeds $y] {
          if {$x >= $x0 && $x <= $x1} {
            lappend xs $x
          }
        }
      }
      set xs [lsort -integer $xs]
      if {![llength $xs]} {
        set stretch [expr {$x1 - $x0}]
        set at $x0
      } else {
        set stretch [expr {[lindex $xs 0] - $x0}]
        set at $x0
        if {$x1 - [lindex $xs end] > $stretch} {
          set stretch [expr {$x1 - [lindex $xs end]}]
          set at $x1
        }
        foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
          if {($b - $a) / 2 > $stretch} {
            set stretch [expr {($b - $a) / 2}]
            set at [expr {($a + $b) / 2}]
          }
        }
      }
      if {$stretch > $reach} {
        fail_check [format "%s rail at y %.3f um: %.3f um from its nearest via stack at x %.3f um (at most %.3f)" \
          $name [expr {double($y) / $dbu}] [expr {double($stretch) / $dbu}] [expr {double($at) / $dbu}] $limit]
      }
      if {$stretch > $worst} {
        set worst $stretch
        set worst_at [format "y %.3f x %.3f" [expr {double($y) / $dbu}] [expr {double($at) / $dbu}]]
      }
    }
    puts [format "rail feeds %s: %d rails, farthest %.3f um from a via stack at %s um" $name [llength $rails] \
      [expr {double($worst) / $dbu}] $worst_at]
  }
}
