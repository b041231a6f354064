# Global routing, repair and antenna diodes
source flow/settings.tcl
source flow/views.tcl
read_db $design_dir/shift_hold.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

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

# Repair setup and hold on the global routes, then route the changed nets again
repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $design_dir/reports/congestion_repair.rpt

# Put diodes on nets that break the antenna rules
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose

# Fill the rows before detailed routing, since fill cells placed there stay clean
filler_placement $fill_cells
global_connect

estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $design_dir/groute.odb
