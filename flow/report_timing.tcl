# Timing of one mode at one corner
source flow/settings.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
set corners [list $::env(CORNER)]
source flow/views.tcl
read_db $design_dir/$stage.odb
source flow/parasitics.tcl
source flow/clock_cells.tcl

# Propagate clocks once the tree is built
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

# Summary and the worst paths
set report $design_dir/reports/timing_${stage}_${mode}_$::env(CORNER).txt
file mkdir [file dirname $report]
puts "mode $mode, corner $::env(CORNER), stage $stage"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} >> $report
check_setup -verbose >> $report
puts "wrote $report"

# Clock tree figures, once there is a tree
if {$stage eq "placed"} {
  return
}

# Gather the clock pins of each clock's registers, SRAMs apart. The registers
# of a clock include those of the clocks generated from it: leave those out.
proc clock_sinks {clock} {
  set registers {}
  set srams {}
  set others {}
  foreach generated [get_clocks -quiet east_*] {
    if {[get_name $generated] ne $clock} {
      foreach pin [all_registers -clock $generated -clock_pins] {
        dict set others [get_full_name $pin] 1
      }
    }
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $others [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::sram_cell} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $srams]
}

# Report the latest rising clock arrival over a set of pins
proc arrival_range {pins} {
  set least 1e9
  set most -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      continue
    }
    set least [expr {min($least, $arrival)}]
    set most [expr {max($most, $arrival)}]
  }
  return [list $least $most]
}

# Insertion delay from the clk pad to each sink, with the late derate
puts "clock insertion delay from the clk pad, rising edge, late arrival"
foreach clock {clk east_div} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  lassign [clock_sinks $clock] registers srams
  set all {}
  foreach {kind pins} [list registers $registers "SRAM pins" $srams] {
    if {[llength $pins] == 0} {
      continue
    }
    lassign [arrival_range $pins] least most
    puts [format "  %-8s %-10s %5d sinks  min %.3f ns  max %.3f ns" $clock $kind [llength $pins] $least $most]
    lappend all {*}$pins
  }
  lassign [arrival_range $all] least most
  puts [format "  %-8s %-10s %5d sinks  skew %.3f ns" $clock all [llength $all] [expr {$most - $least}]]
}
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Count the clock buffers and gates in the densest 40 um square. A cell counts
# when it drives a clock net and is neither a register nor a macro.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set points [clock_cells $block]
set count [llength $points]
lassign [densest_square $points [expr {40 * $units}]] densest left bottom
set where [list $left $bottom]
puts [format "clock buffers and gates: %d, densest 40 um square holds %d (lower left at %.1f %.1f um)" \
  $count $densest [expr {[lindex $where 0] / double($units)}] [expr {[lindex $where 1] / double($units)}]]
