# Clock cells on the VDD via stacks (revision B)
#
# The grid joins each Metal1 rail to the TopMetal1 straps of its net through a
# via stack every 50 um. A cell's supply current runs along the rail to the
# nearest stacks, and where a rail ends at an SRAM halo the stretch beyond its
# last stack is fed from one side only. The clock cells draw the most current
# of the core's cells on the virus workload (a leaf sg13g2_buf_16 about 22 uW,
# a trunk one 45 to 60 uW, a flip-flop about 6 uW), and every hot spot of the
# VDD map of revision B's recorded run was one of them on such a stretch or
# between two stacks. Each clock cell is therefore set over a VDD stack of its
# own rail, so that its current reaches the strap through the stack and not
# along the rail. VDD is the rail with the higher drop (1.0 read 0.420% on VDD
# and 0.349% on VSS); a cell over a VDD stack lies halfway between two VSS
# stacks, as the average cell does.

# The cells that drive clock nets: tree buffers, the clock muxes and the clock
# gate. The database marks the gate (sg13g2_slgcp_1) sequential, though its
# Liberty has no flip-flop or latch.
proc clock_drivers {block} {
  set cells {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"
        && (![$master isSequential] || [string match *lgcp* [$master getName]])} {
      lappend cells $inst
    }
  }
  return $cells
}

# The VDD via stacks down to Metal1, as a dict from the rail's y centre to the
# x centres of its stacks, in database units
proc vdd_stacks {block} {
  set net [$block findNet VDD]
  if {$net eq "NULL"} {
    error "no supply net VDD"
  }
  set stacks [dict create]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal1"} {
        dict lappend stacks [expr {([$shape yMin] + [$shape yMax]) / 2}] \
          [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
    }
  }
  if {[dict size $stacks] == 0} {
    error "no VDD via stack down to Metal1 in the grid"
  }
  return $stacks
}

# The VDD rail of a row: its top in R0 rows, its bottom in MX rows
proc vdd_rail_of_row {row} {
  set box [$row getBBox]
  if {[$row getOrient] eq "R0"} {
    return [$box yMax]
  }
  return [$box yMin]
}

# Whether an instance's centre lies within half a site of a VDD stack of its
# own row
proc on_vdd_stack {stacks inst site} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach y [list [$box yMin] [$box yMax]] {
    if {![dict exists $stacks $y]} {
      continue
    }
    foreach x [dict get $stacks $y] {
      if {abs($x - $centre) <= $site / 2} {
        return 1
      }
    }
  }
  return 0
}

# Set each given clock cell over the nearest VDD stack of its own row or of a
# row up to three away, within the given reach, on free sites clear of the
# fixed cells (spares and ties) and of the other clock cells, and with no
# square of the given side holding more than the limit of clock cells. Every
# given cell is then fixed, where it was if it found no spot; legalization of
# the rest follows. Returns {moved kept}, kept being the cells that found no
# spot.
proc place_on_stacks {block insts side limit reach} {
  set stacks [vdd_stacks $block]
  set units [$block getDbUnitsPerMicron]

  # The rows by their bottom edge
  set rows [dict create]
  set site 0
  set height 0
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
  }

  # Sites taken by the fixed cells and by the clock cells, as a dict from a
  # row's bottom edge to {x0 x1 instance} spans
  set taken [dict create]
  set moving [dict create]
  foreach inst $insts {
    dict set moving $inst 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[dict exists $moving $inst] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
      set box [$inst getBBox]
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
        dict lappend taken $y [list [$box xMin] [$box xMax] $inst]
      }
    }
  }

  # The clock cells as {x y instance} centre points, for the density check
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }

  # Each cell keeps the padding of one site on either side that legalization
  # gives every cell, so two cells stand at least two sites apart
  set gap [expr {2 * $site}]
  set moved 0
  set kept 0
  foreach inst $insts {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
      incr kept
      continue
    }
    if {[on_vdd_stack $stacks $inst $site]} {
      $inst setPlacementStatus FIRM
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set centre [expr {$x0 + $width / 2}]
    set best ""
    foreach step {0 1 -1 2 -2 3 -3} {
      set bottom [expr {$y0 + $step * $height}]
      if {![dict exists $rows $bottom]} {
        continue
      }
      foreach row [dict get $rows $bottom] {
        set rail [vdd_rail_of_row $row]
        if {![dict exists $stacks $rail]} {
          continue
        }
        set rbox [$row getBBox]
        foreach stack [dict get $stacks $rail] {
          if {abs($stack - $centre) > $reach} {
            continue
          }
          # On the site grid, with the cell's centre over the stack
          set left [expr {[$rbox xMin] + round(double($stack - $width / 2 - [$rbox xMin]) / $site) * $site}]
          set right [expr {$left + $width}]
          if {$left < [$rbox xMin] + $site || $right > [$rbox xMax] - $site} {
            continue
          }
          set cost [expr {abs($left - $x0) + abs($bottom - $y0)}]
          if {$best ne "" && $cost >= [lindex $best 0]} {
            continue
          }
          set clear 1
          if {[dict exists $taken $bottom]} {
            foreach span [dict get $taken $bottom] {
              lassign $span a b other
              if {$other ne $inst && $left < $b + $gap && $right > $a - $gap} {
                set clear 0
                break
              }
            }
          }
          if {!$clear} {
            continue
          }
          # Clock density with the cell at the spot
          set px [expr {$left + $width / 2}]
          set py [expr {$bottom + $height / 2}]
          set near [list [list $px $py $inst]]
          foreach point $points {
            if {[lindex $point 2] ne $inst && abs([lindex $point 0] - $px) <= $side
                && abs([lindex $point 1] - $py) <= $side} {
              lappend near $point
            }
          }
          if {[lindex [densest_square $near $side] 0] > $limit} {
            continue
          }
          set best [list $cost $left $bottom [$row getOrient]]
        }
      }
    }
    if {$best eq ""} {
      $inst setPlacementStatus FIRM
      incr kept
      continue
    }
    lassign $best cost left bottom orient
    set spans [dict get $taken $y0]
    dict set taken $y0 [lreplace $spans [lsearch -exact -index 2 $spans $inst] [lsearch -exact -index 2 $spans $inst]]
    $inst setOrient $orient
    set box [$inst getBBox]
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $left - [$box xMin]}] [expr {$ly + $bottom - [$box yMin]}]
    $inst setPlacementStatus FIRM
    dict lappend taken $bottom [list $left [expr {$left + $width}] $inst]
    set index [lsearch -exact -index 2 $points $inst]
    lset points $index [list [expr {$left + $width / 2}] [expr {$bottom + $height / 2}] $inst]
    incr moved
  }
  return [list $moved $kept]
}
