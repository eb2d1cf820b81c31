# Guides for the rerouted nets of the ECO stage (flow/eco.tcl)

# Guides for the touched nets of an ECO, which keep the guides that the database holds. A pin whose
# gcell lies outside them gets guides on every signal layer from its gcell to the nearest of them,
# and a net without guides, or whose pins changed, gets them over its pins' bounding box. Every
# pin gets li1 in its gcell, in place of the stored li1 guides.
# Guides over the whole bounding box of every touched net left 75 violations after seven
# iterations, among the nets beside long touched nets, and the eighth had not ended after 45
# minutes (run 44).
proc eco_guides {nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  lassign $::routing_layers bottom top
  set layers {}
  set on 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $bottom} { set on 1 }
    if {$on} { lappend layers $layer }
    if {[$layer getName] eq $top} { set on 0 }
  }
  set li1 [$tech findLayer li1]
  set met1 [$tech findLayer met1]
  set added 0
  dict for {name net} $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
    if {[llength $pins] < 2} continue
    # The stored guides on the routing layers stay; li1 guides go, since a moved pin leaves its old
    # gcell's li1 guide connected to nothing. Each pin gets its gcell on every layer. A net whose
    # pins changed, such as one that a new buffer split, loses them all: the stored guides still
    # reached the loads that it gave away, which the router refused (DRT-0218, run 50).
    set stored {}
    set kept {}
    set same_pins [expr {[dict exists $::reroute_wiring $name]
      && [dict get $::reroute_wiring $name] eq [reroute_connections $net]}]
    if {!$same_pins} {
      $net clearGuides
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$guide getLayer] eq $li1} continue
      lappend stored $coordinates
      lappend kept [list [$guide getLayer] [$guide getViaLayer] $coordinates [$guide isConnectedToTerm]]
    }
    if {[llength $kept]} {
      $net clearGuides
      foreach entry $kept {
        lassign $entry layer via_layer coordinates term
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$coordinates] 0]
        $guide setIsConnectedToTerm $term
      }
    }
    set boxes {}
    if {![llength $stored]} {
      set x0 [lindex $pins 0 0]; set y0 [lindex $pins 0 1]
      set x1 [lindex $pins 0 2]; set y1 [lindex $pins 0 3]
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        set x0 [expr {min($x0, $px0)}]; set y0 [expr {min($y0, $py0)}]
        set x1 [expr {max($x1, $px1)}]; set y1 [expr {max($y1, $py1)}]
      }
      lappend boxes [eco_gcell_box $xs $ys $x0 $y0 $x1 $y1]
    } else {
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        set cell [eco_gcell_box $xs $ys $px0 $py0 $px1 $py1]
        lassign $cell cx0 cy0 cx1 cy1
        set best ""
        set best_gap 1e18
        set inside 0
        foreach box $stored {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 < $cx1 && $cx0 < $bx1 && $by0 < $cy1 && $cy0 < $by1} {
            set inside 1
            break
          }
          set gap [expr {max(0, max($bx0 - $cx1, $cx0 - $bx1)) + max(0, max($by0 - $cy1, $cy0 - $by1))}]
          if {$gap < $best_gap} {
            set best_gap $gap
            set best $box
          }
        }
        # A pin reaches a stored guide through the layers between, which need not be there in its
        # gcell: a pin moved into the next gcell under a met3 guide had only met1 beside it (run 50)
        if {$inside} {
          lappend boxes $cell
          continue
        }
        # From the pin's gcell to the nearest point inside that guide, so that the two overlap
        lassign $best bx0 by0 bx1 by1
        set nx [expr {min(max(($cx0 + $cx1) / 2, $bx0 + 1), $bx1 - 1)}]
        set ny [expr {min(max(($cy0 + $cy1) / 2, $by0 + 1), $by1 - 1)}]
        lappend boxes [eco_gcell_box $xs $ys [expr {min($cx0, $nx)}] [expr {min($cy0, $ny)}] \
          [expr {max($cx1, $nx)}] [expr {max($cy1, $ny)}]]
      }
    }
    foreach box $boxes {
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0
        incr added
      }
    }
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1 cell
      if {$cell} {
        odb::dbGuide_create $net $li1 $met1 [odb::new_Rect {*}[eco_gcell_box $xs $ys $px0 $py0 $px1 $py1]] 0
        incr added
      }
    }
  }
  return $added
}

# The gcells that a box touches, as one box
proc eco_gcell_box {xs ys x0 y0 x1 y1} {
  set gx0 [lindex $xs 0]; set gx1 [lindex $xs end]
  foreach x $xs { if {$x <= $x0} { set gx0 $x } }
  foreach x [lreverse $xs] { if {$x >= $x1} { set gx1 $x } }
  set gy0 [lindex $ys 0]; set gy1 [lindex $ys end]
  foreach y $ys { if {$y <= $y0} { set gy0 $y } }
  foreach y [lreverse $ys] { if {$y >= $y1} { set gy1 $y } }
  return [list $gx0 $gy0 $gx1 $gy1]
}
