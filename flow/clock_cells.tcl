# Clock cells

# Tell a register from a clock gate. The kit's clock gates hold a latch, so
# their masters are sequential too.
proc is_register {master} {
  return [expr {[$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]]}]
}

# Gather the cells that drive clock nets: tree buffers, the clock muxes and the
# clock gate, as {x y instance} with the centre in database units
proc clock_cells {block} {
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [is_register $master]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  return $cells
}

# Find the square of the given side that holds the most points, as
# {count left bottom}; some densest square has a point on its left and bottom edges
proc densest_square {points side} {
  set points [lsort -integer -index 0 $points]
  set count [llength $points]
  set best {0 0 0}
  for {set i 0} {$i < $count} {incr i} {
    set left [lindex $points $i 0]
    set column {}
    for {set j $i} {$j < $count && [lindex $points $j 0] <= $left + $side} {incr j} {
      lappend column [lindex $points $j 1]
    }
    set column [lsort -integer $column]
    set top 0
    for {set bottom 0} {$bottom < [llength $column]} {incr bottom} {
      while {$top < [llength $column] && [lindex $column $top] <= [lindex $column $bottom] + $side} {
        incr top
      }
      if {$top - $bottom > [lindex $best 0]} {
        set best [list [expr {$top - $bottom}] $left [lindex $column $bottom]]
      }
    }
  }
  return $best
}
