# Timing repair on the routed chip
source flow/settings.tcl
source flow/views.tcl
source flow/row_fill.tcl
read_db $design_dir/antenna.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
file mkdir $design_dir/reports
set start [clock seconds]

# Leave out the east port checks and the divided clock's hold, as at global
# route: with both corners in one session the divided clock takes the slow
# latency against fast data there. Sign-off times each corner alone.
set_false_path -hold -to [get_ports {east_valid[*] east_phase0[*] east_phase1[*]}]
set_false_path -setup -to [get_ports {east_valid[*] east_phase0[*] east_phase1[*]}]
set_false_path -hold -to [get_clocks east_div]

# Annotate both corners with the extraction of the routed database. It runs in
# a session of its own beforehand, because OpenRCX rewrites every wire that it
# extracts as one path from the driver, and detailed_route then reads a turn
# onto an extended end as one diagonal segment (DRT-1010 at SRAM and pad pins).
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/antenna_$corner.spef
}
puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# Start incremental global routing on the stored guides. Repair times the
# nets that it changes by placement estimates, not by those guides: the
# guides come from the global-route stage, which placed each pin by its
# shape, while the routed database holds the detailed router's access points,
# by which the global router now places pins. A pin that straddles a routing
# cell edge then falls outside its net's restored route, and repair stopped
# with RSZ-0074 on such nets. Every changed net loses its wires below and is
# routed afresh, so its new guides reach every pin. A full global_route after
# read_db does not cure it: with the detailed wires present it takes seconds,
# RSZ-0074 stays on the same net, and repair_timing with buffering then
# crashed in Resizer::stitchTrees.
remove_fillers
foreach {layer adjustment} {Metal1 0.8 Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Keep the extracted values of the nets that repair leaves alone. Without a
# source the resizer times a changed net with no wire at all (EST-0027).
est::set_parasitics_src placement
report_worst_slack -max -digits 3

# Note each cell's master, place, orientation and nets, and every net's name,
# to find afterwards what repair and legalization changed
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set old_nets [dict create]
foreach net [$block getNets] {
  dict set old_nets [$net getName] 1
}

# Put back the east hold delay cells that the tree stage's last setup repair
# took out in release 3.0. At 6.666 ns, with both corners loaded, the east
# outputs read 1.6 ns short of setup there, and the repair unbuffered 32 of
# the 36 delay cells; sign-off then read the east output hold 0.32 ns short
# at the fast corner. Each data pad gets two delay cells again.
if {$revision eq "C"} {
  set restored 0
  foreach pad [get_cells {u_pad_east_phase0_? u_pad_east_phase1_? u_pad_east_valid_?}] {
    set name [get_full_name $pad]

    # Count the delay cells among the buffers that drive the pad
    set delays 0
    set pin [[sta::sta_to_db_inst $pad] findITerm c2p]
    while {1} {
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        break
      }
      if {[string match sg13g2_dlygate* $master]} {
        incr delays
      }
      set pin [[$driver getInst] findITerm A]
    }

    # Add the missing ones at the pad
    for {set stage $delays} {$stage < 2} {incr stage} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name/c2p] \
        -buffer_name ${name}_eco_delay$stage -net_name ${name}_eco_delay${stage}_net
      incr restored
    }
  }
  puts "east hold delay cells put back: $restored"
}

# Size gates first. Slew repair may buffer long nets; setup repair only sizes
# and swaps pins, since its buffering follows the restored routes, which miss
# some pins (GRT-0703).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_worst_slack -max -digits 3
set setup_margin {}
if {$revision eq "C"} {
  # Release 3.0 repairs every path below its 0.10 ns goal, with 0.05 ns for
  # the spread between this extraction and sign-off's. Repair that works to
  # zero left revision B's worst path behind a size-1 fanout buffer.
  set setup_margin {-setup_margin 0.15}
}
repair_timing -setup -sequence "sizeup,swap" -repair_tns 100 {*}$setup_margin

# Repair hold at the fast corner without giving back setup, only where sizing
# broke it
report_worst_slack -min -digits 3
if {$revision eq "B"} {
  # Revision B keeps 0.05 ns of hold, so repair it here on the extracted wires
  # where it is short of 0.06 ns, without taking setup below its 0.30 ns goal
  if {[sta::worst_slack -min] < 0.06} {
    repair_timing -hold -hold_margin 0.06 -setup_margin 0.3
  }
} elseif {$revision eq "C"} {
  # Release 3.0 keeps the same hold, without taking setup below its 0.10 ns goal
  if {[sta::worst_slack -min] < 0.06} {
    repair_timing -hold -hold_margin 0.06 -setup_margin 0.1
  }
} elseif {[sta::worst_slack -min] < 0.0} {
  repair_timing -hold
}
puts "repair took [expr {[clock seconds] - $start}] s"

# Legalize with every cell of unchanged master locked, so that only new and
# resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "legalizing [expr {[llength [$block getInsts]] - [llength $locked]}] cells, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets of every new, removed, resized, moved or rewired cell, and
# every new net
set changed_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $cells $name]} {
    set old_state [dict get $cells $name]
    dict unset cells $name
    if {$old_state eq $state} {
      continue
    }
    foreach {pin net} [lindex $old_state 3] {
      dict set changed_nets $net 1
    }
  }
  foreach {pin net} [lindex $state 3] {
    dict set changed_nets $net 1
  }
  incr changed
}
set removed [dict size $cells]
dict for {name state} $cells {
  foreach {pin net} [lindex $state 3] {
    dict set changed_nets $net 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $old_nets [$net getName]]} {
    dict set changed_nets [$net getName] 1
  }
}

# Drop their wires
set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "$changed cells new or changed, $removed removed; rerouting $rerouted nets"

# Find the signal nets whose wires no longer reach a pin, or hold a shape that
# detailed_route misreads: a diagonal step or a turn onto an extended end
proc wire_faults {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set faults {}
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set direction ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op <= $odb::dbWireDecoder_VWIRE || $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set last {}
      set direction ""
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    lappend points $x $y
    if {$last ne {}} {
      lassign $last x0 y0
      if {$x != $x0 && $y != $y0} {
        lappend faults "diagonal step at ($x0 $y0)"
      } elseif {$x != $x0 || $y != $y0} {
        set step [expr {$x == $x0 ? "vertical" : "horizontal"}]
        if {$direction ne "" && $step ne $direction && $op == $odb::dbWireDecoder_POINT_EXT} {
          lappend faults "turn onto an extended end at ($x0 $y0)"
        }
        set direction $step
      }
    }
    set last [list $x $y]
  }

  # Look for a wire point on each pin
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName] [$bterm getBBox]
  }
  foreach {pin box} $pins {
    set met 0
    foreach {x y} $points {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set met 1
        break
      }
    }
    if {!$met} {
      lappend faults "no wire reaches $pin"
    }
  }
  return $faults
}

# Check every wire kept
set faulty 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set faults [wire_faults $net]
  if {$faults ne {}} {
    incr faulty
    if {$faulty <= 20} {
      puts "wire fault on [$net getName]: [join [lrange $faults 0 3] {; }]"
    }
  }
}
if {$faulty > 0} {
  error "$faulty nets keep wires that detailed routing cannot use"
}
puts "every kept wire reaches its pins"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $design_dir/reports/congestion_eco_repair.rpt

# Fill the rows before detailed routing, as in the global-route stage
fill_rows
global_connect

# Stop on any violation that detailed routing leaves. The report is empty when
# there is none.
proc route_clean {report} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  if {![file exists $report]} {
    error "detailed routing wrote no report $report"
  }
  if {[file size $report] > 0} {
    error "detailed routing left violations, listed in $report"
  }
}

# Route the changed nets, with the settings of the detailed-route stage
route_clean $design_dir/reports/eco_drc.rpt
puts "routing done after [expr {[clock seconds] - $start}] s"

# Check antennas on the new wires, and put diodes beside the gates of nets
# that break the rules, up to three rounds. Every cell already placed stays
# locked, so that only the diodes move.
set violations [check_antennas]
puts "antenna check 1: $violations nets"
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -ratio_margin 30
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  fill_rows
  global_connect
  route_clean $design_dir/reports/eco_antenna_drc.rpt
  set violations [check_antennas]
  puts "antenna check [expr {$round + 1}]: $violations nets"
}
if {$violations > 0} {
  error "$violations nets still break the antenna rules"
}
report_design_area
puts "ECO took [expr {[clock seconds] - $start}] s"

write_db $design_dir/eco.odb
