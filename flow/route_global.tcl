# Global routing, repair and antenna diodes
source flow/settings.tcl
source flow/views.tcl
source flow/buffer_chains.tcl
source flow/clock_cells.tcl
source flow/row_fill.tcl
read_db $design_dir/shift_hold.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Keep back routing resources on each layer. Metal2 carries the cells' pins
# and the SRAM pins, so it is kept emptiest; with 0.65 kept back there, the
# nets from the pads beside the SRAM tiles overflowed on their way down the gap
# between the pad rows and the core to the nearest channel.
set route_layer_adjustments {Metal1 0.8 Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# Remove repair buffer chains left by the earlier stages. remove_buffers
# crashes once the global router holds routes in the session, so this comes
# first.
remove_buffer_chains

# Revision B: give the clock trunk twice the default spacing. The trunk is
# every clock net from the clk pad that drives a later stage of the tree
# (buffers, clock muxes, the clock gate); leaf nets, which drive only register
# and SRAM clock pins, keep the default rule. The rule is set here rather than
# by the tree builder, since repair after the tree stopped on the builder's
# rules (ODB-0445).
if {$revision in {B C}} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set spacing {}
  set width {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
      continue
    }
    lappend spacing [$layer getName] [expr {2.0 * [$layer getSpacing] / $dbu}]
    lappend width [$layer getName] [expr {double([$layer getWidth]) / $dbu}]
  }
  create_ndr -name clock_trunk -spacing $spacing -width $width
  puts "clock_trunk rule: spacing $spacing"

  # Walk the tree from the pad through every cell that is not a register.
  # The clock gates count as stages, though the database marks them sequential.
  set rule [$block findNonDefaultRule clock_trunk]
  set nets [list [[[$block findInst u_pad_clk] findITerm p2c] getNet]]
  set seen {}
  set trunk 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set stages 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master getType] ne "CORE" || [is_register $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
          lappend nets $next
          incr stages
        }
      }
    }
    if {$stages > 0} {
      $net setNonDefaultRule $rule
      incr trunk
    }
  }
  puts "clock_trunk rule on $trunk nets"
}

# Route globally
file mkdir $design_dir/reports
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $design_dir/reports/congestion_route.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# Leave the east port hold checks out of the repair, as after the clock tree:
# with both corners in one session the forwarded clock takes the slow latency
# against fast data there
set_false_path -hold -to [get_ports {east_valid[*] east_phase0[*] east_phase1[*]}]

# Leave their setup out too. With both corners loaded the east outputs read
# about 0.1 ns of setup slack here, against over 5 ns at each corner alone,
# and setup repair took out the hold delay cells in front of seven east pads.
set_false_path -setup -to [get_ports {east_valid[*] east_phase0[*] east_phase1[*]}]

# Leave the east port registers' hold checks out as well. The divided clock
# takes the slow corner's latency up to the divider at the fast corner too, so
# their reset removal read 1.8 ns short here while each corner alone met it.
set_false_path -hold -to [get_clocks east_div]

# Repair slew, capacitance and setup on the global routes, then hold, and
# route the changed nets again. Routes around the SRAM tiles came out longer
# than placement had estimated: a fold output gate drove 0.22 pF with a 2.9 ns
# edge, which setup repair alone left as it was.
# The setup margin covers the slow corner's extraction, which reads about
# 0.4 ns more than these estimates on the longest paths, and the hold margin
# the fast corner's, which left one SRAM address 4.5 ps short at 0.05 ns.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.4 -repair_tns 100
# Revision B keeps setup 0.7 ns above zero here: its 0.30 ns goal and the
# 0.4 ns by which the extraction reads longer than these estimates. With 0.4
# ns kept, delay cells on an SRAM enable path left it at +0.264 ns extracted.
set setup_guard {}
if {$revision eq "B"} {
  set setup_guard {-setup_margin 0.7}
}

# Release 3.0 keeps 0.5 ns: its 0.10 ns goal and the same 0.4 ns
if {$revision eq "C"} {
  set setup_guard {-setup_margin 0.5}
}
repair_timing -hold -hold_margin [expr {$hold_margin + 0.03}] {*}$setup_guard
detailed_placement
global_route -end_incremental -congestion_report_file $design_dir/reports/congestion_repair.rpt

# Put diodes on nets that break the antenna rules
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose

# Fill the rows before detailed routing, since fill cells placed there stay clean
fill_rows
global_connect

estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $design_dir/groute.odb
