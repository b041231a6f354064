# Hand-off views of one corner
source flow/settings.tcl
set corner $::env(CORNER)
set corners [list $corner]
source flow/views.tcl
read_db $design_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

# Extract the routed wires. Each corner is written in a session of its own,
# since with several corners loaded a timing view takes the slow corner's
# clock arrivals at the fast one too.
set views $design_dir/views
file mkdir $views
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views/barbacena_$corner.spef

# Timing model of the chip's pins in functional mode
write_timing_model -library_name barbacena_$corner $views/barbacena_$corner.lib

# Views that do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef $views/barbacena.lef
  write_verilog $views/barbacena.v
  write_sdc $views/barbacena_func.sdc
}
