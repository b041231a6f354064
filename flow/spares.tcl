# Spare cells
source flow/settings.tcl
source flow/views.tcl
read_db $design_dir/placed.odb
set_thread_count $threads

# Spares belong to revision B and the base of release 3.0
if {$revision ni {B C}} {
  puts "spare cells belong to revisions B and C, not $revision"
  exit 1
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Check the group's masters in the kit
set group_masters {
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_nand2_1 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_inv_1 sg13g2_inv_1
  sg13g2_buf_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1
}
set tie_master_name sg13g2_tielo
foreach name [lsort -unique [concat $group_masters $tie_master_name]] {
  if {[$db findMaster $name] eq "NULL"} {
    puts "no master $name in the kit's LEF"
    exit 1
  }
}

# Collect the standard-cell area: the rows, which the macro stage cut around
# each SRAM and its halo
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax]
        && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      puts "row [$row getName] overlaps an SRAM or its blockage"
      exit 1
    }
  }
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_area 0.0
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set row_area [expr {$row_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}
puts [format "standard-cell area %.0f um2 in %d row segments, %d keep-outs" $row_area [llength $rows] [llength $keepouts]]

# Merge rows of the same segments into rectangles: the spine beside each
# SRAM, and the full core width across each channel and between the tiles
set segments [dict create]
foreach row $rows {
  lassign $row x0 y0 x1 y1
  dict lappend segments [list $y0 $y1] [list $x0 $x1]
}
set rectangles {}
set band {}
foreach key [lsort -integer -index 0 [dict keys $segments]] {
  lassign $key y0 y1
  set spans [lsort -integer -index 0 [dict get $segments $key]]
  if {$band ne {} && [lindex $band 0] eq $spans && [lindex $band 2] == $y0} {
    lset band 2 $y1
    continue
  }
  if {$band ne {}} {
    lappend rectangles $band
  }
  set band [list $spans $y0 $y1]
}
lappend rectangles $band

# Cut each rectangle into the fewest cells whose corners lie within 100 um of
# the centre, and put one group at the centre of each cell
set reach [expr {100 * $dbu}]
set points {}
foreach band $rectangles {
  lassign $band spans y0 y1
  set height [expr {$y1 - $y0}]
  foreach span $spans {
    lassign $span x0 x1
    set width [expr {$x1 - $x0}]
    set best {}
    for {set lines 1} {$lines <= int(ceil($height / $reach)) + 1} {incr lines} {
      set cell_height [expr {double($height) / $lines}]
      if {$cell_height >= 2 * $reach} {
        continue
      }
      set columns [expr {int(ceil($width / sqrt(4.0 * $reach * $reach - $cell_height * $cell_height)))}]
      if {$best eq {} || $columns * $lines < [lindex $best 0] * [lindex $best 1]} {
        set best [list $columns $lines]
      }
    }
    lassign $best columns lines
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
          [expr {round($y0 + ($line + 0.5) * $height / $lines)}]]
      }
    }
  }
}
set points [lsort -integer -index 0 $points]
set points [lsort -integer -index 1 $points]
puts [format "%d groups in %d rectangles of rows, %.0f um2 of rows each" \
  [llength $points] [llength $rectangles] [expr {$row_area / [llength $points]}]]

# Lock every placed cell, so that legalization moves only the spares
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "[llength $locked] cells locked"

# Create each group near its grid point, three cells to a row and five rows
# high, with its tie cells beside the cells they hold. Every input is tied
# low. A low RESET_B holds each flop's Q at 0, so the unclocked flops have a
# known state in netlist simulation.
set tie_master [$db findMaster $tie_master_name]
set row_height_dbu [expr {round($row_height * $dbu)}]
set spares {}
set ties {}
set group_of [dict create]
set index 0
foreach point $points {
  lassign $point grid_x grid_y
  set roles {}
  set members {}
  foreach master_name $group_masters {
    set role [regsub {_1$} [regsub {^sg13g2_} $master_name ""] ""]
    set name spare_${index}_${role}_[llength [lsearch -all -exact $roles $role]]
    lappend roles $role
    lappend members [odb::dbInst_create $block [$db findMaster $master_name] $name]
  }

  # Tie the inputs, at most 8 to a tie cell, the kit's fanout limit
  set pins {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  set group_ties {}
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set name spare_${index}_tielo_[llength $group_ties]
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $pins $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    lappend group_ties $tie
  }

  # Start the cells around the grid point; legalization finds their sites
  set position 0
  foreach inst [concat $members $group_ties] {
    set x [expr {$grid_x + ($position % 3 - 1) * 20 * $dbu}]
    set y [expr {$grid_y + ($position / 3 - 2) * $row_height_dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr position
  }
  lappend spares {*}$members
  lappend ties {*}$group_ties
  dict set group_of $index [concat $members $group_ties]
  incr index
}
puts "[llength $spares] spare cells and [llength $ties] tie cells created"

# Legalize the spares with the padding of the placement stages
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "placement check clean"

# Tie the spares' supplies before dont_touch, which global_connect skips
global_connect

# Fix the spares and their tie cells for every later stage, and keep repair
# off the gates and tie cells. The flops and the tie nets are left without
# dont_touch, since any tool that then reconnects a flop pin stops (ODB-0370,
# ODB-0372); the clock tree builder did on a dont_touch flop. Each tie net
# holds at most 8 pins within its group, inside every limit that repair mends.
foreach inst [concat $spares $ties] {
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# Find each group's centre and how far legalization took its cells
set centres {}
set moved 0.0
dict for {index cells} $group_of {
  lassign [lindex $points $index] grid_x grid_y
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set moved [expr {max($moved, hypot($x - $grid_x, $y - $grid_y))}]
  }
  lappend centres [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# Measure the distance from standard-cell points every 10 um to the nearest
# group centre
set step [expr {10 * $dbu}]
set farthest 0.0
set farthest_point {}
set samples 0
foreach row $rows {
  lassign $row x0 y0 x1 y1
  if {($y0 - [$core yMin]) % (3 * $row_height_dbu) != 0} {
    continue
  }
  set y [expr {($y0 + $y1) / 2.0}]
  for {set x $x0} {$x <= $x1} {incr x $step} {
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    incr samples
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_point [list $x $y]
    }
  }
}

# List the spares for the hand-off views
set area 0.0
set list_file [open $design_dir/spare_cells.txt w]
foreach inst [concat $spares $ties] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  puts $list_file [format "%s %s %.2f %.2f" [$inst getName] [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $list_file

# Report
puts [format "spare groups: %d, %d spare cells and %d tie cells, %.0f um2" \
  [llength $points] [llength $spares] [llength $ties] $area]
puts [format "largest move from a grid point: %.1f um" [expr {$moved / $dbu}]]
puts [format "farthest standard-cell point from a group: %.1f um, at (%.1f, %.1f) um, of %d points every 10 um on every third row" \
  [expr {$farthest / $dbu}] [expr {[lindex $farthest_point 0] / $dbu}] [expr {[lindex $farthest_point 1] / $dbu}] $samples]
report_design_area

# Stop where a point lies well beyond 100 um of every group
if {$farthest > 110 * $dbu} {
  puts "a standard-cell point lies over 110 um from every spare group"
  exit 1
}

write_db $design_dir/spares.odb
