# Clock gate among six clock buffers
source flow/settings.tcl
source flow/views.tcl

set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : $design_dir}]
file mkdir $out_dir
read_db $design_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock gate by its cell type
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  puts "expected one clock gate in $design_dir/final.odb, found [llength $gates]"
  exit 1
}
set gate [lindex $gates 0]
puts "clock gate [$gate getName] ([[$gate getMaster] getName])"

# Take the buffers that feed the gate's clock pin, nearest first, then those
# that its gated clock drives
proc driver_buffer {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  set inst [[$net getFirstOutput] getInst]
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}
set buffers {}
set buffer [driver_buffer [$gate findITerm CLK]]
while {$buffer ne "NULL" && [llength $buffers] < 6} {
  lappend buffers $buffer
  set buffer [driver_buffer [$buffer findITerm A]]
}
set nets [list [[$gate findITerm GCLK] getNet]]
while {[llength $nets] && [llength $buffers] < 6} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]] && [llength $buffers] < 6} {
      lappend buffers $inst
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $buffers] < 6} {
  puts "found only [llength $buffers] clock buffers on the gate's path"
  exit 1
}

# Move the gate over the middle of an SRAM, where no standard cell lies
# within 60 um, and set the buffers in two columns 10 um either side of it, one
# row apart. One 40 um square then holds the seven and no other clock cell.
# The cells are released from a firm placement for the move, and the density
# check does not look at overlaps.
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($sram eq "" || [string compare [$inst getName] [$sram getName]] < 0)} {
    set sram $inst
  }
}
set box [$sram getBBox]
if {[$box getDX] < 120 * $dbu || [$box getDY] < 120 * $dbu} {
  puts "SRAM [$sram getName] is too small to hold the square alone"
  exit 1
}
set site [expr {round($site_width * $dbu)}]
set step [expr {round($row_height * $dbu)}]
set x [expr {([$box xMin] + [$box xMax]) / 2 / $site * $site}]
set y [expr {([$box yMin] + [$box yMax]) / 2 / $step * $step}]
set offset [expr {round(10.0 / $site_width) * $site}]
foreach cell [concat [list $gate] $buffers] \
    dx [list 0 -$offset -$offset -$offset $offset $offset $offset] dy [list 0 -$step 0 $step -$step 0 $step] {
  $cell setPlacementStatus PLACED
  $cell setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  puts [format "  %-60s to (%.2f, %.2f) um" [$cell getName] [expr {($x + $dx) / double($dbu)}] [expr {($y + $dy) / double($dbu)}]]
}
write_db $out_dir/clock_gate_square.odb
puts "wrote $out_dir/clock_gate_square.odb: [$gate getName] and six clock buffers over [$sram getName]"
