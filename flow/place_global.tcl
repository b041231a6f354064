# Global placement
source flow/settings.tcl
source flow/views.tcl
read_db $design_dir/pdn.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads

# Signal layers and their routing resources
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# Spread the cells over the channels and spine, routability driven. Timing-driven
# placement stops on this netlist with an out-of-range assertion in the timer's
# required-time step, so setup is repaired after this step instead.
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1

# Put the east divider beside the east clock mux. Placed by its other load,
# the sequencer's slot phase, it sat 1 mm from the mux, and the divided clock
# crossed the die on a data net.
set east_mux [sta::sta_to_db_inst [get_cells *.u_east_clock_mux.u_cell]]
set divider [[[[$east_mux findITerm A0] getNet] getFirstOutput] getInst]
lassign [$east_mux getLocation] mux_x mux_y
$divider setLocation $mux_x [expr {$mux_y + round($row_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
puts "east divider [$divider getName] moved beside [$east_mux getName]"

write_db $design_dir/global.odb
