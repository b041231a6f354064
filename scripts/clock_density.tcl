# Clock cells per 40 um square
source flow/settings.tcl

# Read the settings
set database $design_dir/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set side_um 40.0
set limit 6

# Fail when nothing can be counted
proc give_up {message} {
  puts "cannot count: $message"
  puts "clock cell density: FAIL"
  exit 1
}
if {![file exists $database]} {
  give_up "no database $database"
}

# Load the design and its clocks
puts "reading $database"
set corners slow
source flow/views.tcl
read_db $database
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Mark the registers and macros
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
puts "[dict size $registers] registers and macros with clock pins"

# Tell whether an output drives a load. The tree's dummy loads carry a clock
# on their outputs but drive nothing.
proc drives_load {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Gather the cells that drive clocks
set found {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $registers [$inst getName]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] && [drives_load [sta::sta_to_db_pin $pin]]} {
      dict set found [$inst getName] $inst
      break
    }
  }
}
puts "[dict size $found] cells drive clocks in the timer"

# Add the cells between the divider and the divided clock. The timer starts
# a generated clock only at its source pin, so it sees no clock on them.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      continue
    }
    foreach cell [get_fanin -to $source -flat -only_cells -trace_arcs enabled] {
      set inst [sta::sta_to_db_inst $cell]
      if {![dict exists $registers [$inst getName]] && ![dict exists $found [$inst getName]]} {
        dict set found [$inst getName] $inst
        puts "  [$inst getName] ([[$inst getMaster] getName]) on the path of [get_name $clock]"
      }
    }
  }
}

# Add drivers of nets marked as clocks
set marked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![dict exists $registers [$inst getName]] && ![dict exists $found [$inst getName]]} {
    dict set found [$inst getName] $inst
    incr marked
  }
}
puts "$marked more cells drive nets marked as clock nets"

# Place standard cells by their centres
set points {}
set types {}
dict for {name inst} $found {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  if {![$inst isPlaced]} {
    give_up "clock cell $name is not placed"
  }
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  dict incr types [[$inst getMaster] getName]
}
if {[llength $points] == 0} {
  give_up "no clock cells found"
}
puts "[llength $points] clock cells in the core:"
foreach type [lsort [dict keys $types]] {
  puts [format "  %-20s %5d" $type [dict get $types $type]]
}

# Find the square holding the most points. Some densest square has a point on
# its left edge and one on its bottom edge, so only those are tried. Points on
# an edge count as inside.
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
set side [expr {round($side_um * $units)}]
lassign [densest_square $points $side] count left bottom
puts [format "densest %.0f um square: %d clock cells, lower left at (%.2f, %.2f) um" \
  $side_um $count [expr {$left / double($units)}] [expr {$bottom / double($units)}]]
foreach point [lsort -index 2 $points] {
  lassign $point x y name
  if {$x >= $left && $x <= $left + $side && $y >= $bottom && $y <= $bottom + $side} {
    puts [format "  %-60s (%.2f, %.2f)" $name [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}

# Count with the dummy loads, for information only
set loaded $points
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || [dict exists $found [$inst getName]]} {
    continue
  }
  set clocked 0
  set drives 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [drives_load $iterm]} {
      set drives 1
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked && !$drives} {
    set box [$inst getBBox]
    lappend loaded [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  }
}
puts [format "for information, with its %d dummy loads the densest square holds %d" \
  [expr {[llength $loaded] - [llength $points]}] [lindex [densest_square $loaded $side] 0]]

# Judge
puts "FIGURE clock_cells_per_square $count"
if {$count > $limit} {
  puts "clock cell density: FAIL ($count clock cells in one $side_um um square, limit $limit)"
  exit 1
}
puts "clock cell density: PASS ($count <= $limit clock cells in any $side_um um square)"
