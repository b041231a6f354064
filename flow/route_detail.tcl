# Detailed routing
source flow/settings.tcl
source flow/views.tcl
read_db $design_dir/groute.odb
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Route on Metal1 to Metal5
file mkdir $design_dir/reports
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $design_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $design_dir/route.odb

# Check antennas on the routed wires and repair those left, up to twice
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas]
  puts "antenna check $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas -ratio_margin 30 -iterations 5
  detailed_placement
  global_connect
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $design_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
write_db $design_dir/route.odb
