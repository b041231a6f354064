# Change in metal on the spare cells
package require json
source flow/settings.tcl
source flow/views.tcl
set start_db $::env(START)
set map_file $::env(MAP)
set start_chains $::env(START_CHAINS)
read_db $start_db
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file mkdir $design_dir/reports
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set start [clock seconds]

set file [open $map_file]
set map [json::json2dict [read $file]]
close $file

# Find objects by name, with the brackets of bus bits escaped as the database holds them
proc database_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name on the routed chip"
  }
  return $inst
}

# Note each cell's master, place and orientation, and each pin's net
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $pins]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set old_nets [dict create]
foreach net [$block getNets] {
  dict set old_nets [$net getName] 1
}

# Start incremental global routing on the stored guides
foreach {layer adjustment} {Metal1 0.8 Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Drop a net's wires before its pins change
proc drop_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Move a pin onto a net, creating a net of the change on first use. The
# spare cells are marked do-not-touch against repair; the mark is lifted
# for the move and put back at the end.
set touched_marks {}
proc move_pin {iterm name} {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::touched_marks $inst
  }
  set net [$::block findNet [database_name $name]]
  if {$net eq "NULL"} {
    if {![string match "$::env(PREFIX)*" $name] && ![dict exists $::register_nets $name]} {
      error "no net $name on the routed chip"
    }
    set net [odb::dbNet_create $::block [database_name $name]]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    drop_wire $old
    $iterm disconnect
  }
  drop_wire $net
  $iterm connect $net
}

# Name each new register's output after the register, as synthesis does
set register_nets [dict create]
set register_outputs [dict create]
foreach flop [dict get $map flops] {
  set name [string map {\\ {}} [dict get $flop name]]
  set net_name [regsub {\$_DFF\w*$} $name ""]
  dict set register_nets $net_name 1
  dict set register_outputs "@$name/Q" $net_name
}
proc resolve {name} {
  if {[string index $name 0] eq "@"} {
    set key [string map {\\ {}} $name]
    if {![dict exists $::register_outputs $key]} {
      error "unknown register output $name"
    }
    return [dict get $::register_outputs $key]
  }
  return $name
}

# Tell a tie cell's net, which holds an unused spare pin
proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Take each spare cell off its tie nets: inputs to their drivers, the output to its loads
set spares_used 0
foreach cell [dict get $map cells] {
  set inst [find_inst [dict get $cell spare]]
  if {[[$inst getMaster] getName] ne [dict get $cell master]} {
    error "[$inst getName] is not a [dict get $cell master]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![on_tie $iterm]} {
      error "[$inst getName] is not free: [[$iterm getMTerm] getName] is off its tie net"
    }
  }
  dict for {pin net} [dict get $cell pins] {
    move_pin [$inst findITerm $pin] [resolve $net]
  }
  incr spares_used
}

# Give the changed registers their new next state. The old one's net keeps
# its driver, which may now drive nothing; that cell stays in place.
foreach entry [dict get $map rewired] {
  set inst [find_inst [dict get $entry instance]]
  move_pin [$inst findITerm [dict get $entry pin]] [resolve [dict get $entry net]]
  puts "[$inst getName]/[dict get $entry pin] takes [dict get $entry net]"
}

# Clock root of a net: up through tree buffers and inverters to the first
# other driver, so that a leaf behind the report buffer's clock gate or a
# clock mux has another root than one of the plain core tree
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf* [$master getName]] && ![string match sg13g2_inv* [$master getName]]} {
      return $net
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  error "clock path from [$net getName] too deep"
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Find the nearest net to a cell among those that a net's buffer tree drives, with room for one more load
proc nearest_with_room {root inst limit} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[load_count $net] < $limit} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [centre [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  return $best
}

# Hook up each new register on its spare flip-flop: its inputs from the map,
# the scan enable from its sibling's tree, and the clock from the nearest
# leaf of its sibling's root with fewer than 8 sinks
set fanout_limit 8
set hookup [open $design_dir/reports/hookup.txt w]
set new_flops {}
foreach flop [dict get $map flops] {
  set inst [find_inst [dict get $flop spare]]
  set sibling [find_inst [dict get $flop sibling]]
  if {![on_tie [$inst findITerm CLK]]} {
    error "[$inst getName] is not free: its clock pin is off its tie net"
  }
  dict for {pin net} [dict get $flop pins] {
    if {$pin ni {Q}} {
      move_pin [$inst findITerm $pin] [resolve $net]
    }
  }
  move_pin [$inst findITerm Q] [resolve "@[string map {\\ {}} [dict get $flop name]]/Q"]

  # Scan enable
  set enable_root [[$sibling findITerm SCE] getNet]
  while {[set driver [$enable_root getFirstOutput]] ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set enable_root [[[$driver getInst] findITerm A] getNet]
  }
  set enable [nearest_with_room $enable_root $inst $fanout_limit]
  if {$enable eq ""} {
    error "no net of the scan enable tree has room for [$inst getName]"
  }
  move_pin [$inst findITerm SCE] [$enable getName]

  # Clock leaf
  set root [clock_root [[$sibling findITerm CLK] getNet]]
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        incr sinks
      }
    }
    if {$sinks == 0 || [load_count $net] >= $fanout_limit || [clock_root $net] ne $root} {
      continue
    }
    lassign [centre [$driver getInst]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] has room for [$inst getName]"
  }
  move_pin [$inst findITerm CLK] [$best getName]
  set line [format "%s as %s: clock leaf %s, %.1f um away, root %s, %d sinks now; reset %s; scan enable %s" \
    [$inst getName] [string map {\\ {}} [dict get $flop name]] [$best getName] [expr {$best_distance / double($units)}] \
    [$root getName] [load_count $best] [[[$inst findITerm RESET_B] getNet] getName] [$enable getName]]
  puts $line
  puts $hookup $line
  lappend new_flops $inst
}

# Stitch each new register into its sibling's chain right after the sibling:
# it takes over the scan input of the element that followed, so the link's
# two ends keep the sibling's clock root
proc scan_input_pin {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
    return [$inst findITerm D]
  }
  return [$inst findITerm SCD]
}
set file [open $start_chains]
set chain_lines [split [string trim [read $file]] "\n"]
close $file
foreach inst $new_flops flop [dict get $map flops] {
  set sibling_name [string map {\\ {}} [[find_inst [dict get $flop sibling]] getName]]
  set index -1
  for {set line_index 0} {$line_index < [llength $chain_lines]} {incr line_index} {
    if {[string map {\\ {}} [lindex [split [lindex $chain_lines $line_index] " "] 2]] eq $sibling_name} {
      set index $line_index
      break
    }
  }
  if {$index < 0} {
    error "$sibling_name is on no scan chain"
  }
  lassign [split [lindex $chain_lines $index] " "] chain position
  set following [split [lindex $chain_lines [expr {$index + 1}]] " "]
  if {$following eq "" || [lindex $following 0] != $chain} {
    error "$sibling_name ends chain $chain, which the stitching does not handle"
  }
  set next [find_inst [lindex $following 2]]
  set next_pin [scan_input_pin $next]
  set scan_net [[$next_pin getNet] getName]
  move_pin $next_pin [[[$inst findITerm Q] getNet] getName]
  move_pin [$inst findITerm SCD] $scan_net
  set chain_lines [linsert $chain_lines [expr {$index + 1}] "$chain [expr {$position + 1}] [$inst getName] [[$inst getMaster] getName]"]
  set line "[$inst getName] follows $sibling_name on chain $chain, ahead of [$next getName]"
  puts $line
  puts $hookup $line
}
close $hookup

# Renumber and write the chains
set report [open $design_dir/scan_chains.txt w]
set last_chain -1
set position 0
foreach line $chain_lines {
  lassign [split $line " "] chain listed_position name master
  if {$chain != $last_chain} {
    set position 0
    set last_chain $chain
  }
  puts $report "$chain $position $name $master"
  incr position
}
close $report

# Mark the spare cells do-not-touch again
foreach inst [lsort -unique $touched_marks] {
  $inst setDoNotTouch 1
}

# Check that no cell was added, removed, moved or resized, and collect the
# nets of every rewired pin
set changed_nets [dict create]
set rewired_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    error "cell $name was added"
  }
  set old_state [dict get $cells $name]
  set state [cell_state $inst]
  dict unset cells $name
  if {[lrange $old_state 0 3] ne [lrange $state 0 3]} {
    error "cell $name moved or changed: [lrange $old_state 0 3] -> [lrange $state 0 3]"
  }
  if {[lindex $old_state 4] eq [lindex $state 4]} {
    continue
  }
  incr rewired_cells
  foreach {pin net} [concat [lindex $old_state 4] [lindex $state 4]] {
    dict set changed_nets $net 1
  }
}
if {[dict size $cells] > 0} {
  error "[dict size $cells] cells were removed, such as [lindex [dict keys $cells] 0]"
}
set created 0
foreach net [$block getNets] {
  if {![dict exists $old_nets [$net getName]]} {
    dict set changed_nets [$net getName] 1
    incr created
  }
}

# Check the fanout of every changed net
set over {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [load_count $net] > $fanout_limit} {
    lappend over "$name ([load_count $net])"
  }
}
if {$over ne {}} {
  error "nets over the fanout limit: [join $over {, }]"
}
foreach name [dict keys $changed_nets] {
  drop_wire [$block findNet $name]
}
puts "change figures: $spares_used spare gates and [llength $new_flops] spare flip-flops used, $rewired_cells cells rewired, 0 added, 0 removed, 0 moved, 0 resized, $created nets created, [dict size $changed_nets] nets to route"
set file [open $design_dir/reports/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] "\n"]
close $file

# Route the changed nets globally and save the database and the guides for
# the timing checks and detailed routing
global_route -end_incremental -congestion_report_file $design_dir/reports/congestion_eco.rpt
write_guides $design_dir/rewired.guide
write_db $design_dir/rewired.odb
puts "rewiring and global routing took [expr {[clock seconds] - $start}] s"
