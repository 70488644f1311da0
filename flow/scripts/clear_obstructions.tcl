# Cells inside macros and hard placement blockages
#
# repair_design puts buffers along a long net's route, and the route can cross a macro: a buffer
# can then lie deep inside the macro's hard blockage. The legalizer looks for a site only within
# DPL_MAX_DISPLACEMENT of a cell (flow/config.mk: 10 um across, 5 um up and down), and a point in
# the middle of a pilot history macro's blockage, 20.7 um wide, is more than 10 um from either
# side; where the free rows beside the blockage are full within that window, the legalizer fails
# (DPL-0036).
#
# clear_obstructions moves each placed cell that overlaps a macro or a hard blockage to the
# nearest position whose box overlaps none of them and lies in the core: across one of the
# obstruction's four edges, and across a neighbouring obstruction's edge where the first
# position lands in it. The legalizer then starts from that position, within the same window.
# Returns the number of cells moved.
proc clear_obstructions {block} {
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set w [$box getDX]
    set h [$box getDY]
    if {[obstruction_hits $boxes $x0 $y0 $w $h] eq ""} continue
    # breadth-first over edge crossings, three deep at most
    set best ""
    set frontier [list [list $x0 $y0]]
    for {set depth 0} {$depth < 3 && $best eq ""} {incr depth} {
      set next {}
      foreach point $frontier {
        lassign $point x y
        foreach hit [obstruction_hits $boxes $x $y $w $h] {
          lassign $hit bx0 by0 bx1 by1
          foreach candidate [list [list [expr {$bx0 - $w}] $y] [list $bx1 $y] \
                                  [list $x [expr {$by0 - $h}]] [list $x $by1]] {
            lassign $candidate cx cy
            if {$cx < [$core xMin] || $cy < [$core yMin] ||
                $cx + $w > [$core xMax] || $cy + $h > [$core yMax]} continue
            if {[obstruction_hits $boxes $cx $cy $w $h] eq ""} {
              set distance [expr {abs($cx - $x0) + abs($cy - $y0)}]
              if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $cy]
              }
            } else {
              lappend next $candidate
            }
          }
        }
      }
      set frontier $next
    }
    if {$best eq ""} {
      error "clear_obstructions: no position outside the obstructions for [$inst getName]"
    }
    lassign $best distance cx cy
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $cx - $x0}] [expr {$ly + $cy - $y0}]
    incr moved
  }
  return $moved
}

# the obstruction boxes that a box at (x, y) of size w by h overlaps
proc obstruction_hits {boxes x y w h} {
  set hits {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x + $w > $bx0 && $y < $by1 && $y + $h > $by0} {
      lappend hits $box
    }
  }
  return $hits
}
