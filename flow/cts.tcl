# Clock tree and timing repair
source flow/settings.tcl
source flow/views.tcl
source flow/buffer_chains.tcl
source flow/clock_cells.tcl

# Build on the placement with spare cells in revisions B and C
set input placed
if {$revision in {B C}} {
  set input spares
}
read_db $design_dir/$input.odb
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Clock tree settings. The kit's Liberty allows a fanout of 8 on every pin,
# clock pins too, so leaves take at most eight sinks and the long run down the
# spine from the north pad is buffered every 100 um.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_size 8
set clock_leaf_diameter 50
set clock_buffer_distance 100

# Build the tree from the clk pad. Non-default rules are left off, since
# repair after the tree can stop on them (ODB-0445). Without
# -no_insertion_delay the builder gives the SRAMs a tree of their own, which
# clocked their pins about 1.5 ns ahead of the registers; with it they share
# the register tree. Dummy loads are left out: each is a clock buffer that
# counts in the six allowed in a 40 um square.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_leaf_size \
  -sink_clustering_max_diameter $clock_leaf_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -repair_clock_nets
report_cts

# Keep the east divider beside the east clock mux. The builder moves the mux
# to the middle of the east port registers, about 420 um from the divider, and
# the divider's net is held from repair and driven by a size-1 flop, so its
# length sets the divided clock's latency. Move the divider and the buffer of
# its data loads after the mux, a row apart; the buffer's own net stays open to
# repair.
proc place_beside_mux {east_mux} {
  lassign [$east_mux getLocation] mux_x mux_y
  set row [expr {round($::row_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set rows_away 1
  foreach iterm [[[$east_mux findITerm A0] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $east_mux} {
      $inst setLocation $mux_x [expr {$mux_y + $rows_away * $row}]
      puts "[$inst getName] moved beside [$east_mux getName]"
      incr rows_away
    }
  }
}
set east_mux [sta::sta_to_db_inst [get_cells *.u_east_clock_mux.u_cell]]
if {$revision ne "C"} {
  place_beside_mux $east_mux
}

# Find a spot for a tree buffer at (x, y): the nearest, in rings of steps of
# half a square, inside the core by a square's side and clear of the macros by
# the given margin, with room for one more clock cell. In the strict search a
# spot has room when its 80 um neighbourhood holds fewer than the limit, so
# that no 40 um square around it can go over. In the exact search it has room
# when no 40 um square within that neighbourhood, the moved cell counted at
# the spot, holds more than the limit. Returns {x y} or "".
proc clock_cell_spot {cells inst x y core macros side limit max_ring margin exact} {
  set step [expr {$side / 2}]
  for {set ring 1} {$ring <= $max_ring} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {$px < [$core xMin] + $side || $px > [$core xMax] - $side
            || $py < [$core yMin] + $side || $py > [$core yMax] - $side} {
          continue
        }
        set blocked 0
        foreach box $macros {
          if {$px > [$box xMin] - $margin && $px < [$box xMax] + $margin
              && $py > [$box yMin] - $margin && $py < [$box yMax] + $margin} {
            set blocked 1
            break
          }
        }
        if {$blocked} {
          continue
        }
        set near {}
        foreach cell $cells {
          if {abs([lindex $cell 0] - $px) <= $side && abs([lindex $cell 1] - $py) <= $side
              && [lindex $cell 2] ne $inst} {
            lappend near $cell
          }
        }
        if {$exact} {
          lappend near [list $px $py $inst]
          set room [expr {[lindex [densest_square $near $side] 0] <= $limit}]
        } else {
          set room [expr {[llength $near] < $limit}]
        }
        if {$room} {
          return [list $px $py]
        }
      }
    }
  }
  return ""
}

# Move tree buffers out of any 40 um square that holds more than six clock
# cells. The tree builder stacks the upper branch points of the H-tree near the
# middle of the spine. Each move takes a tree buffer of the densest square to
# the nearest spot with room (strict search, up to 160 um away, 20 um clear of
# the SRAMs); legalization then settles it on a row. Where no buffer of the
# square finds such a spot, as in a 100 um channel between two SRAMs crowded
# with the west tree and far-pin chains, the exact search looks up to 320 um
# away and 10 um clear of the SRAMs, which is the halo and one row more.
proc spread_clock_cells {block side limit} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [$inst getBBox]
    }
  }
  set units [$block getDbUnitsPerMicron]
  set searches [list \
    [list 8 [expr {$side / 2}] 0] \
    [list 16 [expr {int(10 * $units)}] 1]]
  set moves 0
  while {1} {
    set cells [clock_cells $block]
    lassign [densest_square $cells $side] count left bottom
    if {$count <= $limit} {
      break
    }

    # The tree buffers of the densest square
    set candidates {}
    foreach cell $cells {
      lassign $cell x y inst
      if {$x >= $left && $x <= $left + $side && $y >= $bottom && $y <= $bottom + $side
          && [string match clkbuf* [$inst getName]]} {
        lappend candidates $cell
      }
    }
    if {$candidates eq {}} {
      puts "densest square holds $count clock cells and no tree buffer to move"
      break
    }

    # Take the first that finds a spot, in the strict search and then the exact one
    set target ""
    foreach search $searches {
      lassign $search max_ring margin exact
      foreach cell $candidates {
        lassign $cell x y inst
        set target [clock_cell_spot $cells $inst $x $y $core $macros $side $limit $max_ring $margin $exact]
        if {$target ne ""} {
          break
        }
      }
      if {$target ne ""} {
        break
      }
    }
    if {$target eq ""} {
      puts "no room near the [llength $candidates] tree buffers of the densest square"
      break
    }
    if {$exact} {
      puts "moved [$inst getName] by the exact search to ([expr {[lindex $target 0] / $units}], [expr {[lindex $target 1] / $units}]) um"
    }
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + [lindex $target 0] - $x}] [expr {$ly + [lindex $target 1] - $y}]
    incr moves
  }
  puts "moved $moves tree buffers; densest 40 um square holds $count clock cells"
}

# Spread the tree buffers and legalize them, again while legalization has
# pushed one back over the limit
proc spread_and_legalize {block square label} {
  for {set round 1} {$round <= 3} {incr round} {
    spread_clock_cells $block $square 6
    detailed_placement
    set densest [lindex [densest_square [clock_cells $block] $square] 0]
    puts "${label}round $round: after legalization the densest 40 um square holds $densest clock cells"
    if {$densest <= 6} {
      break
    }
  }
}
set block [ord::get_db_block]
set square [expr {int(40 * [$block getDbUnitsPerMicron])}]
set_placement_padding -global -left 1 -right 1
spread_and_legalize $block $square ""

# Revision C moves the two once the tree is legalized. The builder leaves the
# mux outside the core's east edge, and legalization moves it inside and the
# cells placed beside it about 80 um either side, which leaves the divider's
# net some 190 um long.
if {$revision eq "C"} {
  place_beside_mux $east_mux
  detailed_placement
  set divider_net [[$east_mux findITerm A0] getNet]
  set box [$divider_net getTermBBox]
  puts [format "east divider net %s spans %.1f um" [$divider_net getName] \
    [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]]
}

# Read the constraints again with the tree built, so clocks propagate and the
# port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Collect the register clock pins below a net, through tree buffers
proc clock_pins_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend pins $iterm
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Mean of the latest rising clock arrivals
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Walk up the tree buffers from a clock pin to the first net that arrives by
# the target time. The walk ends at the root buffer's output, so that no clock
# pin lands on the pad's own net.
proc earlier_net {clock_pin target} {
  set net [$clock_pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
    if {$arrival <= $target} {
      break
    }
    set input [[[$driver getInst] findITerm A] getNet]
    set upper [$input getFirstOutput]
    if {$upper eq "NULL" || ![string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} {
      break
    }
    set net $input
  }
  return $net
}

# Clock each clock gate earlier. The builder hangs the gate on a leaf like a
# register and then builds its own tree below it, so the gated registers come
# about 1.4 ns after the rest. Move the gate's clock pin up the tree to the
# net whose arrival is earlier by that much.
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] $pin
}
set ungated $registers
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*"]
foreach gate $gates {
  set inst [sta::sta_to_db_inst $gate]
  foreach iterm [clock_pins_below [[$inst findITerm GCLK] getNet]] {
    dict unset ungated $iterm
  }
}
set main_arrival [mean_arrival [dict values $ungated]]
foreach gate $gates {
  set inst [sta::sta_to_db_inst $gate]
  set gated {}
  foreach iterm [clock_pins_below [[$inst findITerm GCLK] getNet]] {
    if {[dict exists $registers $iterm]} {
      lappend gated [dict get $registers $iterm]
    }
  }
  set gated_arrival [mean_arrival $gated]
  set gate_arrival [get_property [get_pins [get_full_name $gate]/CLK] arrival_max_rise]
  set target [expr {$gate_arrival - ($gated_arrival - $main_arrival)}]

  set clock_pin [$inst findITerm CLK]
  set net [earlier_net $clock_pin $target]
  puts [format "clock gate %s: %d gated registers at %.2f ns, %d others at %.2f ns; clock pin moved from %.2f ns to net %s" \
    [get_full_name $gate] [llength $gated] $gated_arrival [dict size $ungated] $main_arrival $gate_arrival [$net getName]]
  $clock_pin disconnect
  $clock_pin connect $net
}
estimate_parasitics -placement

# Clock the test clock muxes earlier. In scan mode the west and SPI registers
# hang below the mux's core clock input, the mux and a tree of their own, and
# the builder hangs that input on a leaf like a register. In shift the west
# registers then came up to 1.36 ns after the mean of the others at the slow
# corner, over the 1.2 ns port skew limit. Move the input up the tree by the
# depth of the tree below the mux.
foreach {mux_name own_clock} {u_west_clock_mux west_clk u_spi_clock_mux spi_sck} {
  set mux_path [get_full_name [get_cells *.$mux_name.u_cell]]
  set own_arrival [mean_arrival [all_registers -clock $own_clock -edge_triggered -clock_pins]]
  set depth [expr {$own_arrival - [get_property [get_pins $mux_path/A0] arrival_max_rise]}]
  set input_arrival [get_property [get_pins $mux_path/A1] arrival_max_rise]
  set clock_pin [[sta::sta_to_db_inst [get_cells $mux_path]] findITerm A1]
  set net [earlier_net $clock_pin [expr {$main_arrival - $depth}]]
  puts [format "test clock mux %s: %s registers %.2f ns below it, others at %.2f ns; core clock input moved from %.2f ns to net %s" \
    $mux_path $own_clock $depth $main_arrival $input_arrival [$net getName]]
  $clock_pin disconnect
  $clock_pin connect $net
}
estimate_parasitics -placement

# Clock the east divider a little earlier. The east port registers hang below
# the divider flop, its clock-to-output, the east clock mux and a tree of
# their own, about 0.9 ns after its clock pin at the slow corner. Move the
# divider's clock pin up the tree to a net that leaves it 0.4 to 0.5 ns ahead
# of the latest register, inside the skew limit.
set east_mux [sta::sta_to_db_inst [get_cells *.u_east_clock_mux.u_cell]]
set divider [[[[$east_mux findITerm A0] getNet] getFirstOutput] getInst]
if {![[$divider getMaster] isSequential]} {
  puts "the east clock mux is driven by [$divider getName], not by the divider flop"
  exit 1
}
set divider_pin [$divider findITerm CLK]
set divided_pins {}
foreach pin [all_registers -clock east_div -clock_pins] {
  dict set divided_pins [get_full_name $pin] 1
}
set latest_arrival 0.0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![dict exists $divided_pins [get_full_name $pin]]} {
    set latest_arrival [expr {max($latest_arrival, [get_property $pin arrival_max_rise])}]
  }
}
set divider_arrival [get_property [get_pins [$divider getName]/CLK] arrival_max_rise]

# Take the tree buffer whose arrival, with a chain buffer for every 100 um to
# the divider, comes nearest the target and not before it, so that the
# divider stays inside the skew limit. The divider sits at the east clock mux,
# away from its own branch of the tree.
set target [expr {$latest_arrival - 0.4}]
set far_reach [expr {$clock_buffer_distance * [$block getDbUnitsPerMicron]}]
lassign [$divider getLocation] divider_x divider_y
set net ""
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_core_clk [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set stages [expr {int((abs($x - $divider_x) + abs($y - $divider_y)) / $far_reach)}]
  set arrival [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] + 0.11 * $stages}]
  if {$arrival >= $target && ($net eq "" || $arrival - $target < $best_error)} {
    set net [[$inst findITerm X] getNet]
    set best_error [expr {$arrival - $target}]
  }
}
puts [format "east divider %s: latest register at %.2f ns; clock pin moved from %.2f ns to net %s" \
  [$divider getName] $latest_arrival $divider_arrival [$net getName]]
$divider_pin disconnect
$divider_pin connect $net
estimate_parasitics -placement

# Gather the clock pins farther than the given reach from the cell that drives
# their net, as {net pins}
proc far_clock_pins {block reach} {
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set pins {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]
          || !([$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]])} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend pins $iterm
      }
    }
    if {[llength $pins]} {
      lappend far [list $net $pins]
    }
  }
  return $far
}

# Drive clock pins far from their tree buffer through buffers of their own.
# The builder clustered no sinks of the small west, SPI and east trees (193,
# 37 and 19 sinks), and their leaves reached pins up to 700 um away; the
# lockup latch scan_lockup_1_6 had a 156 ps edge at the typical corner on
# such a leaf.
# Each group of far pins within a leaf's diameter gets a chain of buffers
# from the leaf, one every buffer distance, the last at the group's centre.
set far_buffer sg13g2_buf_8
set reach [expr {int($clock_buffer_distance * [$block getDbUnitsPerMicron])}]
set diameter [expr {int($clock_leaf_diameter * [$block getDbUnitsPerMicron])}]
set far_master [[ord::get_db] findMaster $far_buffer]
set groups 0
set chained 0
foreach entry [far_clock_pins $block $reach] {
  lassign $entry net pins
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  while {[llength $pins]} {

    # Take the pins near the first one, a leaf's worth at most
    lassign [[lindex $pins 0] getAvgXY] found first_x first_y
    set group {}
    set rest {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      if {[llength $group] < $clock_leaf_size
          && abs($x - $first_x) + abs($y - $first_y) <= $diameter} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set pins $rest
    set centre_x 0
    set centre_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr centre_x $x
      incr centre_y $y
    }
    set centre_x [expr {$centre_x / [llength $group]}]
    set centre_y [expr {$centre_y / [llength $group]}]

    # Chain the buffers from the leaf to the group
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    set stages [expr {max(1, int(ceil(double($distance) / $reach)) - 1)}]
    set input $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set name clkbuf_far_${groups}_$stage
      set buffer [odb::dbInst_create $block $far_master $name]
      set output [odb::dbNet_create $block clknet_far_${groups}_$stage]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {$driver_x + ($centre_x - $driver_x) * $stage / $stages}] \
        [expr {$driver_y + ($centre_y - $driver_y) * $stage / $stages}]
      $buffer setPlacementStatus PLACED
      set input $output
      incr chained
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $input
    }
    incr groups
  }
}
puts "[llength [far_clock_pins $block $reach]] clock nets with far pins left; $groups groups given $chained buffers"

# Spread and legalize the new buffers, again while legalization has pushed
# one back over the limit. After one round, the chains to the far pins of the
# west tree left ten clock cells in one square.
spread_and_legalize $block $square "far buffers, "

# Fix the clock cells where the spreading left them in revision B. Its spares
# take free sites, and on its first build later legalization pushed a seventh
# clock cell into one 40 um square.
if {$revision in {B C}} {
  set fixed 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![is_register $master] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "fixed $fixed clock cells"
}
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Repair slew and capacitance on the nets the tree moved. The capacitance
# margin covers the SRAM outputs, whose 64 fF limit two long nets broke once
# extracted.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair setup with buffering and a margin. Placement parasitics read long
# nets short: on the second build the worst path lost 1.8 ns between this
# stage and global routing, where repair is slow.
repair_timing -setup -setup_margin 0.8 -repair_tns 100
remove_buffer_chains

# Leave the east port hold checks out of the repair. With both corners in one
# session the forwarded clock at the east_clk pin takes the slow latency while
# the data takes the fast one, so those ports read about 5.5 ns short of hold;
# the timing report, one corner a session, holds them to the real check.
set east_outputs [get_ports {east_valid[*] east_phase0[*] east_phase1[*]}]
set_false_path -hold -to $east_outputs

# Leave the east port registers out too. The divided clock takes the slow
# latency up to its divider at the fast corner as well, and the registers read
# 2.6 ns short of hold, which repair could not mend. They are repaired one
# corner a session in the next stage.
set_false_path -hold -to [get_clocks east_div]

# Repair hold at both corners. With the wider hold margin of revision B,
# repair put delay cells on the SRAM enable paths that took setup to -0.16 ns
# at global routing, so there it keeps the setup margin of this stage.
set setup_guard {}
if {$revision in {B C}} {
  set setup_guard {-setup_margin 0.8}
}
repair_timing -hold -hold_margin $hold_margin {*}$setup_guard

# Delay the east data behind the forwarded clock. Timed one corner a session,
# the east data pads missed hold against the east_clk pad by up to 0.41 ns at
# the fast corner and 0.25 ns at the slow one. Two of the kit's longest delay
# cells ahead of each data pad add about 0.55 ns at the fast corner; those
# ports keep about 5 ns of setup slack at the slow one.
foreach pad [get_cells u_pad_east_*] {
  set name [get_full_name $pad]
  if {$name eq "u_pad_east_clk"} {
    continue
  }
  foreach stage {0 1} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name/c2p] \
      -buffer_name ${name}_delay$stage -net_name ${name}_delay${stage}_net
  }
}

# Legalize, and size what legalization slowed without new buffers
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin {*}$setup_guard
detailed_placement
if {$revision eq "C"} {
  source flow/mirroring.tcl
  mirror_cells
} else {
  optimize_mirroring
}
check_placement -verbose

# Tie the supply pins of the tree and repair cells to the grid
global_connect

# Report
estimate_parasitics -placement
report_design_area
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

write_db $design_dir/cts.odb
