# Hold repair in scan shift
source flow/settings.tcl
source flow/views.tcl
read_db $design_dir/east_hold.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Report shift timing as the functional repair left it. The chain links, the
# scan inputs and the reset pad reach the flops directly, while every flop's
# clock comes from the clk pad through the test clock muxes.
estimate_parasitics -placement
puts "before shift repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Repair hold in shift at both corners, and legalize
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
puts "after shift repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

write_db $design_dir/shift_hold.odb
