# Timing of the change in metal before detailed routing, one mode and corner a session
source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set corners [list $corner]
source flow/views.tcl
read_db $design_dir/rewired.odb
read_guides $design_dir/rewired.guide
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source flow/parasitics.tcl
set_thread_count $threads

# Margins of revision B, which the change keeps
set setup_margin 0.30
set hold_margin 0.05

# Estimate every wire from its global route, since the changed nets have no other yet
estimate_parasitics -global_routing

# Read the changed nets
set file [open $design_dir/reports/changed_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file
set nets {}
foreach name $names {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {[llength $net] && [[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
    lappend nets $net
  }
}
if {[llength $nets] == 0} {
  puts "no changed signal net found"
  puts "timing before routing: FAIL"
  exit 1
}

# Report the worst path through the changed nets each way
set status PASS
foreach {delay margin label} [list max $setup_margin setup min $hold_margin hold] {
  if {$label eq "setup" && $corner ne "slow"} {
    continue
  }
  set paths [find_timing_paths -through $nets -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "$mode $corner $label: no constrained path through the [llength $nets] changed nets"
    continue
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  puts [format "%s %s %s: worst slack through the changed nets %.3f ns at %s (margin %.2f)" $mode $corner $label \
    $slack [get_full_name [get_property $worst endpoint]] $margin]
  report_checks -through $nets -path_delay $delay -format full -digits 3
  if {$slack < $margin} {
    set status FAIL
  }
}
puts "timing before routing, $mode at the $corner corner: $status"
if {$status ne "PASS"} {
  exit 1
}
