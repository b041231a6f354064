# Detailed routing
source flow/settings.tcl
source flow/views.tcl
read_db $design_dir/groute.odb
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Route on Metal1 to Metal5
file mkdir $design_dir/reports
detailed_route \
  -output_drc $design_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $design_dir/route.odb
