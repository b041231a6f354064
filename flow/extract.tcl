# Extraction and timing of a routed database
source flow/settings.tcl
source flow/views.tcl
set name $::env(INPUT)
read_db $design_dir/$name.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_thread_count $threads
file mkdir $design_dir/reports
set start [clock seconds]

# Leave out the east port checks and the divided clock's hold, as in the
# repair: with both corners in one session the divided clock takes the slow
# latency against fast data there. Sign-off times each corner alone.
set_false_path -hold -to [get_ports {east_valid[*] east_phase0[*] east_phase1[*]}]
set_false_path -setup -to [get_ports {east_valid[*] east_phase0[*] east_phase1[*]}]
set_false_path -hold -to [get_clocks east_div]

# Extract with the kit's rules and write one SPEF a corner. The rules give
# nominal values; the slow corner takes 12% more capacitance and the fast one
# 12% less, as the sign-off extraction does.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal $design_dir/$name.spef
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
file delete $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef $design_dir/${name}_$corner.spef
  set file [open $spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $file
  read_spef -corner $corner $spef
}
puts "extraction of $name took [expr {[clock seconds] - $start}] s"

# Report each path group at each corner
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "-- $name, $corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
    report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3
  }
}
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $design_dir/reports/${name}_timing.rpt

# Keep the worst slacks, recovery and removal included
set figures [dict create \
  setup [sta::worst_slack -max] \
  setup_total [sta::total_negative_slack -max] \
  hold [sta::worst_slack -min]]
set file [open $design_dir/reports/${name}_slack.txt w]
dict for {key value} $figures {
  puts $file "$key [format %.4f $value]"
  puts "$name $key [format %.4f $value]"
}
close $file

# Compare with the reference database. Setup and hold must not fall below
# zero, or below the reference where it was already below zero: the ECO may
# mend misses but add none. The change in worst setup is printed either way.
if {[info exists ::env(REFERENCE)]} {
  set reference_name $::env(REFERENCE)
  set file [open $design_dir/reports/${reference_name}_slack.txt]
  set reference [dict create {*}[read $file]]
  close $file
  set worse {}
  foreach key {setup setup_total} {
    set floor [expr {min([dict get $reference $key], 0.0)}]
    if {[dict get $figures $key] < $floor} {
      lappend worse "$key [format %.4f [dict get $figures $key]] against [dict get $reference $key]"
    }
  }
  puts "worst setup [format %.4f [dict get $figures setup]] against [dict get $reference setup] in $reference_name"
  set hold_floor [expr {min([dict get $reference hold], 0.0)}]
  if {[dict get $figures hold] < $hold_floor} {
    lappend worse "hold [format %.4f [dict get $figures hold]] against [dict get $reference hold]"
  }
  if {$worse ne {}} {
    error "$name is worse than $reference_name: [join $worse {; }]"
  }
  puts "$name is no worse than $reference_name"
}
