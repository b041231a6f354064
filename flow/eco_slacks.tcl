# Setup slack of every net of a routed database
source flow/settings.tcl
set corners slow
source flow/views.tcl
read_db $design_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_thread_count $threads

# Read the last extraction of the slow corner
read_spef $design_dir/eco_slow.spef

# Write each net's worst setup slack at its driver, in ns
set file [open $::env(SLACKS) w]
set count 0
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e10} {
      continue
    }
    puts $file "[string map {\\ {}} [get_full_name $net]] [format %.4f $slack]"
    incr count
  }
}
close $file
puts "wrote the setup slack of $count nets to $::env(SLACKS)"
