# Clock wire estimate from global routes
source flow/settings.tcl
set corners slow
source flow/views.tcl
set database $design_dir/cts.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_thread_count $threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} {Metal1 0.8 Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Collect the clock nets between two cells
set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 1 && [llength [$net getBTerms]] == 0} {
    lappend clock_nets [$net getName]
  }
}
puts "[llength $clock_nets] clock nets"
if {[llength $clock_nets] == 0} {
  puts "clock wire fit: FAIL (no clock nets)"
  exit 1
}

# Route globally and read each net's length by layer
global_route -congestion_iterations 100
set report $design_dir/reports/clock_wire_fit.txt
file mkdir [file dirname $report]
report_wire_length -net $clock_nets -global_route -verbose -file $report
puts "wrote $report"

# Weigh the fitted layer values by each layer's share of the routed length.
# Global routes overstate a short net's length by whole routing cells, so only
# the shares are taken from them.
set columns {}
set totals [dict create routed 0.0 capacitance 0.0 resistance 0.0]
set nets 0
set layer_length {}
set file [open $report]
foreach line [split [read $file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] < 2} {
    continue
  }
  if {[llength $columns] == 0} {
    set columns $fields
    continue
  }
  set row [dict create]
  foreach column $columns value $fields {
    dict set row $column $value
  }
  set name [dict get $row net]
  if {$name ni $clock_nets} {
    continue
  }
  incr nets
  foreach {layer capacitance} $layer_capacitance {
    if {![dict exists $row ${layer}_wl]} {
      continue
    }
    set length [dict get $row ${layer}_wl]
    dict set totals routed [expr {[dict get $totals routed] + $length}]
    dict set totals capacitance [expr {[dict get $totals capacitance] + $length * $capacitance}]
    dict set totals resistance [expr {[dict get $totals resistance] + $length * [dict get $layer_resistance $layer]}]
    if {![dict exists $layer_length $layer]} {
      dict set layer_length $layer 0.0
    }
    dict set layer_length $layer [expr {[dict get $layer_length $layer] + $length}]
  }
}
close $file
if {$nets != [llength $clock_nets] || [dict get $totals routed] <= 0} {
  puts "clock wire fit: FAIL (read $nets of [llength $clock_nets] nets from $report)"
  exit 1
}

# Report the fit
dict for {layer length} $layer_length {
  puts [format "  %-7s %10.0f um  %5.1f%%" $layer $length [expr {100.0 * $length / [dict get $totals routed]}]]
}
set routed [dict get $totals routed]
puts [format "clock wire resistance %.4e kohm/um, capacitance %.4e pF/um before the corner scale" \
  [expr {[dict get $totals resistance] / $routed}] [expr {[dict get $totals capacitance] / $routed}]]
