# Cell mirroring

# Sum the half-perimeter wirelength of nets
proc nets_wirelength {nets} {
  set length 0
  foreach net $nets {
    set box [$net getTermBBox]
    incr length [expr {[$box dx] + [$box dy]}]
  }
  return $length
}

# Flip movable core cells about their vertical axis where that shortens their
# nets. Revision C uses this in place of optimize_mirroring, which takes nets
# of equal length in an order that follows their memory addresses and keeps
# flips that change nothing, so two runs on one database mirror different
# cells. Here the cells are taken by name and a flip is kept only when it
# makes the cell's nets strictly shorter.
proc mirror_cells {} {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set flipped_orient {R0 MY MY R0 MX R180 R180 MX}

  # Leave out supply nets and nets of over 100 pins, as optimize_mirroring does
  set counted [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] <= 100} {
      dict set counted $net 1
    }
  }

  # List the movable core cells by name
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isCore] && ![$inst isFixed]} {
      lappend cells [list [$inst getName] $inst]
    }
  }
  set cells [lsort -index 0 $cells]
  puts "mirroring: [llength $cells] movable core cells"

  set mirrored 0
  set shortened 0
  foreach cell $cells {
    # Collect the nets that count
    set inst [lindex $cell 1]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $counted $net] && $net ni $nets} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      continue
    }

    # Flip, and flip back unless the nets got shorter
    set orient [$inst getOrient]
    set before [nets_wirelength $nets]
    $inst setLocationOrient [dict get $flipped_orient $orient]
    set after [nets_wirelength $nets]
    if {$after < $before} {
      incr mirrored
      incr shortened [expr {$before - $after}]
    } else {
      $inst setLocationOrient $orient
    }
  }

  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "mirroring: %d cells flipped, their nets %.1f um shorter, in %.1f s" \
    $mirrored [ord::dbu_to_microns $shortened] $seconds]
}
