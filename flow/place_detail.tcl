# Repair and detailed placement
source flow/settings.tcl
source flow/views.tcl
source flow/buffer_chains.tcl
read_db $design_dir/scan.odb
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Give every tied pin a tie cell of its own beside it. Synthesis ties all
# constant pins to one cell, and the SRAMs' bit mask and delay pins alone are
# over a thousand loads, which reached 7.5 ns edges after routing.
repair_tie_fanout -separation 1 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]

# Hang the east clock mux on the divider flop's own net, give the divider's
# data loads a buffer of their own, and keep repair off the divider's net.
# Fanout repair had put one buffer ahead of both the mux and the sequencer's
# slot phase 0.9 mm away, which made the divided clock 1.7 ns late.
set east_mux [get_cells *.u_east_clock_mux.u_cell]
set mux_iterm [[sta::sta_to_db_inst $east_mux] findITerm A0]
set divider_net [$mux_iterm getNet]
set divider [[$divider_net getFirstOutput] getInst]
while {![[$divider getMaster] isSequential]} {
  set divider_net [[$divider findITerm A] getNet]
  set divider [[$divider_net getFirstOutput] getInst]
}
$mux_iterm disconnect
$mux_iterm connect $divider_net
set mux_pin [get_full_name [get_pins [get_full_name $east_mux]/A0]]
set divider_loads {}
foreach pin [get_pins -of_objects [get_nets [$divider_net getName]] -filter "direction == input"] {
  if {[get_full_name $pin] ne $mux_pin} {
    lappend divider_loads $pin
  }
}
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $divider_loads \
  -buffer_name east_divider_fanout -net_name east_divider_fanout_net
set_dont_touch [get_nets [$divider_net getName]]
puts "east divider [$divider getName]: [llength $divider_loads] data loads moved behind east_divider_fanout"

# Buffer long and heavily loaded nets, and size drivers for slew and
# capacitance. The kit allows 2.5 ns edges, at which a small gate still drives
# a wire across a tile: fold outputs reached their registers with 1.9 ns edges
# and lost over a nanosecond there, so repair aims at 40% of the limit.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair setup paths at the slow corner; hold waits for the clock tree
repair_timing -setup -repair_tns 100
remove_buffer_chains

# Legalize, size what legalization slowed without new buffers, and legalize again
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffering
detailed_placement

# Mirror for wirelength, by name in revision C so that runs repeat
if {$revision eq "C"} {
  source flow/mirroring.tcl
  mirror_cells
} else {
  optimize_mirroring
}

# Revision B takes the mirroring of its release. optimize_mirroring breaks
# ties in an order that differs from run to run on the same input (16,767
# against 16,769 cells mirrored), and one flop flipped either way moved two
# tree buffers by up to 1 um after the clock tree.
if {$revision eq "B"} {
  set file [open flow/rev_b_mirrored.txt]
  set mirrored [dict create]
  foreach line [split [read $file] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      dict set mirrored $line 1
    }
  }
  close $file
  set flipped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set orient [$inst getOrient]
    if {[dict exists $mirrored [$inst getName]]} {
      set wanted [dict get {R0 MY MX R180 MY MY R180 R180} $orient]
    } else {
      set wanted [dict get {R0 R0 MX MX MY R0 R180 MX} $orient]
    }
    if {$wanted ne $orient} {
      lassign [$inst getLocation] x y
      $inst setOrient $wanted
      $inst setLocation $x $y
      incr flipped
    }
    dict unset mirrored [$inst getName]
  }
  if {[dict size $mirrored] > 0} {
    error "[dict size $mirrored] cells of the mirroring record are not in the design, such as [lindex [dict keys $mirrored] 0]"
  }
  puts "mirroring of the release taken: $flipped cells flipped back"
}
check_placement -verbose

# Tie the supply pins of the repair buffers to the grid
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $design_dir/placed.odb
