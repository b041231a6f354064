# Hold repair in scan shift, one corner a session
source flow/settings.tcl
set corner $::env(CORNER)
set corners [list $corner]
source flow/views.tcl
read_db $design_dir/$::env(INPUT).odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source flow/parasitics.tcl
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Report shift timing at this corner alone. The chain links, the scan inputs
# and the reset pad reach the flops directly, while every flop's clock comes
# from the clk pad through the test clock muxes. With both corners in one
# session the clocks mixed their corners' latencies: hold at the fast corner
# read -2.74 ns before repair, against -1.36 ns with that corner alone.
estimate_parasitics -placement
puts "before shift repair at the $corner corner"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -format end -group_path_count 5

# Repair hold in shift
repair_timing -hold -hold_margin $hold_margin

# Delay the data pins of the registers behind the test clock muxes further,
# each with a delay cell of its own. Their clock runs through the mux and a
# tree of its own, about 0.6 ns after the core clock tree at the fast corner,
# and the stages after this one took 0.15 ns of hold from the path into the
# west clear synchronizer: a fanout buffer sized up by setup repair at global
# routing, then extraction. A wider margin for repair_timing put its delay
# ahead of a shared fanout buffer instead and cost functional setup 0.35 ns.
set test_mux_margin 0.15
set behind_muxes {}
foreach mux [get_cells {*.u_west_clock_mux.u_cell *.u_spi_clock_mux.u_cell}] {
  set nets [list [[[sta::sta_to_db_inst $mux] findITerm X] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend behind_muxes $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
}
set delayed 0
proc delay_if_short {pin} {
  global hold_margin test_mux_margin corner delayed
  if {[get_property $pin slack_min] >= $hold_margin + $test_mux_margin} {
    return
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -buffer_name shift_hold_delay_${corner}_$delayed -net_name shift_hold_delay_${corner}_${delayed}_net
  incr delayed
}
foreach inst $behind_muxes {
  foreach name {D SCD} {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {$pin ne ""} {
      delay_if_short $pin
    }
  }
}
puts "[llength $behind_muxes] registers behind the test clock muxes; $delayed data pins given a delay cell"

# Delay the chain heads the same way. The scan inputs reach the first flop of
# each chain straight from their pads, and the routed chip read one such path
# 0.03 ns short of hold at the fast corner.
set heads 0
set chains [open $design_dir/scan_chains.txt]
set lines [split [read $chains] "\n"]
close $chains
foreach line $lines {
  lassign $line chain position name
  if {$position ne "0"} {
    continue
  }
  set pin [get_pins -quiet $name/SCD]
  if {$pin eq ""} {
    puts "chain $chain starts at $name, which has no SCD pin"
    exit 1
  }
  incr heads
  delay_if_short $pin
}
puts "$heads chain heads; $delayed data pins given a delay cell in all"

# Legalize
detailed_placement
if {$revision eq "C"} {
  source flow/mirroring.tcl
  mirror_cells
} else {
  optimize_mirroring
}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
puts "after shift repair at the $corner corner"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -format end -group_path_count 5

write_db $design_dir/shift_hold.odb
