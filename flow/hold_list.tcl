# Hold and setup slack at every register data pin of the routed chip, for one
# mode at one corner alone, timed on the extracted wires
source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set name $::env(INPUT)
set corners [list $corner]
source flow/views.tcl
read_db $design_dir/$name.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_thread_count $threads
read_spef -corner $corner $design_dir/${name}_$corner.spef

# With one corner in the session every clock, the divided one included, takes
# that corner's latency, as in sign-off; so nothing is left out here.
puts "-- $name, $mode, $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Every input of a standard-cell register or latch that carries data: the
# clock, the asynchronous set and reset, and the scan enable are left out.
# Unconstrained pins are written as 1e30.
set skipped {CLK GATE GATE_N RESET_B SET_B SCE}
set list_file $design_dir/reports/hold_${name}_${mode}_$corner.txt
set file [open $list_file w]
puts $file "# pin hold_slack setup_slack ($name, $mode, $corner)"
set pins 0
set worst 1e30
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name in $skipped} {
      continue
    }
    set pin [get_pins [$inst getName]/$pin_name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    foreach var {hold setup} {
      if {[set $var] eq "INF" || [set $var] > 1e29} {
        set $var 1e30
      }
    }
    puts $file "[get_full_name $pin] $hold $setup"
    incr pins
    set worst [expr {min($worst, $hold)}]
  }
}
close $file
if {$pins == 0} {
  error "no register data pins found"
}
puts "$pins register data pins; worst hold slack [format %.3f $worst] ns ($mode, $corner); list in $list_file"
