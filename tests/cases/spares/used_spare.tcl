# Spare flop put to use
source flow/settings.tcl
source flow/views.tcl

set input [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "spares"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : $design_dir}]
file mkdir $out_dir

# Read the chain list, keeping each name as written
set lines {}
set chain_of {}
set lengths {}
set stream [open $design_dir/scan_chains.txt]
foreach line [split [string trimright [read $stream] "\n"] "\n"] {
  if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name cell]} {
    puts "unreadable chain list line: $line"
    exit 1
  }
  lappend lines [list $chain $position $name $cell]
  if {$cell eq "sg13g2_sdfrbpq_1"} {
    dict set chain_of $name $chain
    dict incr lengths $chain
  }
}
close $stream
puts "chain lengths in flops: [dict values $lengths]"

read_db $design_dir/$input.odb
set block [ord::get_db_block]
set spare [$block findInst spare_0_sdfrbpq_0]
if {$spare eq "NULL"} {
  puts "no spare_0_sdfrbpq_0 in $design_dir/$input.odb"
  exit 1
}

# Find the chained flop nearest the spare on a shortest chain, so that the
# chain with the spare stays balanced
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [centre $spare] spare_x spare_y
set neighbour ""
set nearest 0
dict for {name chain} $chain_of {
  if {[dict get $lengths $chain] != $shortest} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "chain list names $name, which $input.odb lacks"
    exit 1
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$neighbour eq "" || $distance < $nearest} {
    set neighbour $inst
    set nearest $distance
  }
}
set clock_net [[$neighbour findITerm CLK] getNet]
puts [format "neighbour %s on chain %d, %.1f um away, clock net %s with %d pins" [$neighbour getName] \
  [dict get $chain_of [$neighbour getName]] [expr {$nearest / double([$block getDbUnitsPerMicron])}] \
  [$clock_net getName] [llength [$clock_net getITerms]]]

# Write a database and a netlist without the physical-only cells, as final.v is
proc write_case {name} {
  global out_dir
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_db $out_dir/$name.odb
  write_verilog -remove_cells $physical_only $out_dir/$name.v
  puts "wrote $out_dir/$name.odb and $name.v"
}

# Move the clock, reset and scan enable pins of the spare onto its neighbour's
# nets. Its data and scan data stay on the tie cell, and it is on no chain.
foreach pin {CLK RESET_B SCE} {
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect [[$neighbour findITerm $pin] getNet]
}
write_case ${input}_used_spare

# Stitch the spare in just ahead of its neighbour
set scan_data [$neighbour findITerm SCD]
set link [$scan_data getNet]
set spare_q [odb::dbNet_create $block [$spare getName]_scan_q]
$scan_data disconnect
$scan_data connect $spare_q
[$spare findITerm Q] connect $spare_q
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $link
write_case ${input}_chained_spare

# List the spare ahead of its neighbour and number its chain again
set chain [dict get $chain_of [$neighbour getName]]
set stream [open $out_dir/${input}_chained_spare_chains.txt w]
set position 0
foreach line $lines {
  lassign $line line_chain line_position name cell
  if {$line_chain != $chain} {
    puts $stream [join $line " "]
    continue
  }
  if {$name eq [$neighbour getName]} {
    puts $stream "$chain $position [$spare getName] sg13g2_sdfrbpq_1"
    incr position
  }
  puts $stream "$chain $position $name $cell"
  incr position
}
close $stream
puts "wrote $out_dir/${input}_chained_spare_chains.txt: [$spare getName] ahead of [$neighbour getName] on chain $chain"
