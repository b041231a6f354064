# Detailed routing of the change in metal
source flow/settings.tcl
source flow/views.tcl
read_db $design_dir/rewired.odb
read_guides $design_dir/rewired.guide
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set start [clock seconds]

# Route the changed nets in detail; the router rips up neighbours where it must
detailed_route -output_drc $design_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![file exists $design_dir/reports/eco_drc.rpt]} {
  error "detailed routing wrote no report"
}
if {[file size $design_dir/reports/eco_drc.rpt] > 0} {
  error "detailed routing left violations, listed in $design_dir/reports/eco_drc.rpt"
}

# Check antennas. No diode can be added, so a violation stops the stage.
set violations [check_antennas]
puts "antenna check: $violations nets"
if {$violations > 0} {
  error "$violations nets break the antenna rules"
}
puts "detailed routing took [expr {[clock seconds] - $start}] s"
write_db $design_dir/eco.odb
