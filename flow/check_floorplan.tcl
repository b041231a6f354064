# Floorplan targets on the placed design
source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_db $design_dir/$stage.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}
proc um {value} {
  return [expr {$value / $::dbu}]
}

# Routing layers: signals end at Metal5, as the sign-off limits state, and the grid at TopMetal2
if {$max_routing_layer ne "Metal5" || $min_routing_layer ne "Metal1"} {
  fail "signal layers are $min_routing_layer to $max_routing_layer, not Metal1 to Metal5"
} else {
  pass "signal layers Metal1 to Metal5"
}
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
      incr high
    }
  }
}
if {$high} {
  fail "$high signal wire shapes above $max_routing_layer"
}

# Cell and SRAM utilization of the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set macro_area 0.0
set srams {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_cells
    }
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$unplaced} {
  fail "$unplaced instances are not placed"
}
# A core widened to fit the tile columns and the least spine may start lower
set least [expr {$core_utilization - 0.03}]
if {[llength $srams]} {
  set least_width [expr {2 * [um [[[lindex $srams 0] getMaster] getWidth]] + $min_spine + $site_width}]
  if {[um [$core dx]] <= $least_width} {
    set least 0.0
  }
}
if {$utilization < $least || $utilization > $max_utilization} {
  fail [format "utilization %.3f, outside %.2f to %.2f" $utilization $least $max_utilization]
} else {
  pass [format "utilization %.3f (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
}
if {$spare_cells} {
  puts [format "     spare and spare tie cells: %d, %.0f um2 of the cells" $spare_cells $spare_area]
}

# Pad sides, with the forwarded clocks in the middle of their rows
set die [$block getDieArea]
proc side_of {inst} {
  global die
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}
set rows {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set side [side_of $inst]
  dict lappend rows $side $inst
  if {[regexp {^u_pad_(west|east)_} $name -> wanted]} {
  } elseif {[regexp {^u_pad_(clk|rst_n|spi_|irq)} $name]} {
    set wanted north
  } elseif {[regexp {^u_pad_scan_} $name]} {
    set wanted south
  } elseif {[regexp {^u_pad_(io)?v(dd|ss)_(north|south|east|west)} $name -> io supply wanted]} {
  } else {
    set wanted unknown
  }
  if {$side ne $wanted} {
    fail "pad $name is on the $side side, planned $wanted"
  }
}
foreach {side clock} {west u_pad_west_clk east u_pad_east_clk north u_pad_clk} {
  set ordered [lsort -command [list apply {{a b} {
    set pa [[$a getBBox] xMin]; set pb [[$b getBBox] xMin]
    if {$pa == $pb} { set pa [[$a getBBox] yMin]; set pb [[$b getBBox] yMin] }
    expr {$pa - $pb}
  }}] [dict get $rows $side]]
  set index [lsearch -exact [lmap inst $ordered {$inst getName}] $clock]
  set count [llength $ordered]
  if {abs($index - ($count - 1) / 2.0) > 0.5} {
    fail "$clock is pad [expr {$index + 1}] of $count on the $side side, not in the middle"
  }
}
pass "pad sides: [join [lmap side {west east north south} {format "%s %d" $side [llength [dict get $rows $side]]}] {, }]"

# SRAM tiles: two columns flush with the core, lower SRAM mirrored with its
# pins up and upper SRAM upright with its pins down, facing one channel
set hypotheses [expr {[llength $srams] / 2}]
set columns {}
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  set column [expr {abs([$box xMin] - [$core xMin]) < abs([$core xMax] - [$box xMax]) ? "west" : "east"}]
  set gap [expr {$column eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  if {[um $gap] > $site_width} {
    fail "[$inst getName] is [format %.2f [um $gap]] um from the $column core edge"
  }
  dict lappend columns $column $inst
}
foreach column {west east} {
  set stack [lsort -command [list apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}] [dict get $columns $column]]
  foreach {lower upper} $stack {
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
      fail "tile of [$lower getName] is [$lower getOrient] over [$upper getOrient], not MX under R0"
      continue
    }
    set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {abs($channel - $tile_channel) > 1.0} {
      fail [format "tile of %s has a %.1f um channel, planned %.1f" [$lower getName] $channel $tile_channel]
    }
    if {[lrange [split [$lower getName] .] 0 end-2] ne [lrange [split [$upper getName] .] 0 end-2]} {
      fail "tile pairs SRAMs of two hypotheses: [$lower getName] and [$upper getName]"
    }
  }
}
set expected_west [expr {$hypotheses / 2}]
if {[llength [dict get $columns west]] != 2 * $expected_west} {
  fail "west column holds [llength [dict get $columns west]] SRAMs, planned [expr {2 * $expected_west}]"
}
pass "SRAMs: $hypotheses tiles, west [expr {[llength [dict get $columns west]] / 2}], east [expr {[llength [dict get $columns east]] / 2}]"

# Keep-outs: no standard cell within the halo of an SRAM
set intruders 0
foreach inst $srams {
  set box [$inst getBBox]
  set halo [expr {int($sram_halo * $dbu)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isCore] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders standard cells inside the $sram_halo um SRAM keep-out"
} else {
  pass "no standard cell within $sram_halo um of an SRAM"
}

# TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
# for over 50 um (TM2.bR)
set wide {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[um [expr {min([$box getDX], [$box getDY])}]] > 5.0} {
        lappend wide [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set close 0
for {set i 0} {$i < [llength $wide]} {incr i} {
  lassign [lindex $wide $i] net_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $wide]} {incr j} {
    lassign [lindex $wide $j] net_b bx0 by0 bx1 by1
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    if {($run_x > 50.0 * $dbu && $gap_y >= 0 && $gap_y < 5.0 * $dbu && $gap_y > 0) ||
        ($run_y > 50.0 * $dbu && $gap_x >= 0 && $gap_x < 5.0 * $dbu && $gap_x > 0)} {
      incr close
      if {$close <= 5} {
        puts "     $net_a and $net_b TopMetal2 lines closer than 5 um at ([um $ax0], [um $ay0])"
      }
    }
  }
}
if {$close} {
  fail "$close pairs of wide TopMetal2 lines closer than 5 um"
} else {
  pass "[llength $wide] wide TopMetal2 lines at least 5 um apart"
}

# Scan targets: four chains, in on west pads and out on east pads, and every
# flip-flop with a scan twin in the kit
if {$scan_chains != 4 || [llength $scan_in_ports] != 4 || [llength $scan_out_ports] != 4} {
  fail "$scan_chains scan chains with [llength $scan_in_ports] inputs and [llength $scan_out_ports] outputs, planned 4"
} else {
  pass "4 scan chains planned"
}
foreach port [concat $scan_in_ports $scan_out_ports] wanted [list west west west west east east east east] {
  regexp {^(\w+)\[(\d+)\]$} $port -> base bit
  set pad [$block findInst u_pad_${base}_$bit]
  if {$pad eq "NULL"} {
    fail "scan port $port has no pad"
  } elseif {[side_of $pad] ne $wanted} {
    fail "scan port $port is on the [side_of $pad] side, planned $wanted"
  }
}
# Every flip-flop must be a scan flop. Spare flops whose clock pin is still on
# a tie cell's net are unused and set apart, since they come after scan
# stitching, on no chain. A spare whose clock pin went onto a clock net counts
# as any other flop.
proc clock_tied {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set flops {}
set spare_flops {}
set used_spares {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set spare [expr {[regexp {^sg13g2_s?df} $master] && [string match spare_* [$inst getName]]}]
  if {$spare && [clock_tied $inst]} {
    lappend spare_flops [$inst getName]
    continue
  }
  if {$spare} {
    lappend used_spares [$inst getName]
  }
  if {[regexp {^sg13g2_sdf} $master]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_df} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flip-flops are not scan flops, such as [lindex $plain 0]"
} else {
  pass "[llength $flops] flip-flops, each a scan flop"
}
if {[llength $spare_flops]} {
  puts "     [llength $spare_flops] unused spare flops set apart, clock pin on a tie cell:"
  for {set first 0} {$first < [llength $spare_flops]} {incr first 6} {
    puts "       [join [lrange $spare_flops $first [expr {$first + 5}]] { }]"
  }
}
if {[llength $used_spares]} {
  puts "     [llength $used_spares] spare flops with the clock pin off the tie cells, counted as scan flops: [join $used_spares { }]"
}

# Trace each chain back from its east pad: through the scan-out mux, then from
# each scan flop's SCD through lockup latches to the flop ahead, until the west pad
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getFirstOutput]
}
# Skip buffers and delay cells that repair put on a link
proc through_buffers {driver} {
  while {$driver ne "" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[$driver getInst] findITerm A]]
  }
  return $driver
}
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  regexp {^(\w+)\[(\d+)\]$} [lindex $scan_out_ports $chain] -> base bit
  set pad [$block findInst u_pad_${base}_$bit]
  set driver [through_buffers [driver_of [$pad findITerm c2p]]]
  if {$driver eq "" || ![string match sg13g2_mux2* [[[$driver getInst] getMaster] getName]]} {
    fail "chain $chain: east pad is not driven by a scan-out mux"
    continue
  }
  set mux [$driver getInst]
  set driver [through_buffers [driver_of [$mux findITerm A1]]]
  set length 0
  set latches 0
  set head ""
  while {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dllrq* $master]} {
      incr latches
      set driver [through_buffers [driver_of [$inst findITerm D]]]
      continue
    }
    if {![string match sg13g2_sdf* $master]} {
      set head $inst
      break
    }
    if {[lsearch -exact $spare_flops [$inst getName]] >= 0} {
      fail "chain $chain passes the unused spare flop [$inst getName]"
    }
    if {[dict exists $on_chain [$inst getName]]} {
      fail "chain $chain passes [$inst getName] twice"
      break
    }
    if {$length == 0 && [regexp {_sync[0-9]*\.first} [$inst getName]]} {
      fail "chain $chain ends on the synchronizer's first stage [$inst getName]"
    }
    dict set on_chain [$inst getName] $chain
    incr length
    set driver [through_buffers [driver_of [$inst findITerm SCD]]]
  }
  regexp {^(\w+)\[(\d+)\]$} [lindex $scan_in_ports $chain] -> base bit
  if {$head eq "" || [$head getName] ne "u_pad_${base}_$bit"} {
    fail "chain $chain does not start at the [lindex $scan_in_ports $chain] pad"
  }
  lappend lengths $length
  puts "chain $chain: $length flops, $latches lockup latches"
}

# Chains hold every flop, are balanced, and shift on scan_en
set missing {}
foreach inst $flops {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] scan flops on no chain, such as [lindex $missing 0]"
} elseif {[llength $lengths] == $scan_chains} {
  pass "every scan flop on one of $scan_chains chains"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are not balanced: $lengths flops"
}
set unshifted 0
foreach inst $flops {
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $scan_enable} {
    incr unshifted
  }
}
if {$unshifted} {
  fail "$unshifted scan flops whose scan enable is not the scan_en pad"
} else {
  pass "every scan flop shifts on the scan_en pad"
}

# BIST enables: *_BIST_EN has no timing arc, so each SRAM's enable register
# must sit in the channel that its pins face. A register there lies within one
# channel width of the pins; one beyond the SRAM or in another tile lies at
# least a SRAM height (137 um) away.
set enables 0
set misplaced 0
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    if {![string match *_BIST_EN [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    incr enables
    set driver [driver_of $iterm]
    if {$driver ne "" && $driver ne "NULL"} {
      set driver [through_buffers $driver]
    }
    if {$driver eq "" || $driver eq "NULL" || ![regexp {^sg13g2_s?df} [[[$driver getInst] getMaster] getName]]} {
      fail "[$inst getName] $pin is not driven by a register"
      incr misplaced
      continue
    }
    set register [$driver getInst]
    set pin_box [$iterm getBBox]
    set register_box [$register getBBox]
    set dx [expr {abs(([$register_box xMin] + [$register_box xMax]) - ([$pin_box xMin] + [$pin_box xMax])) / 2.0}]
    set dy [expr {abs(([$register_box yMin] + [$register_box yMax]) - ([$pin_box yMin] + [$pin_box yMax])) / 2.0}]
    set distance [um [expr {$dx + $dy}]]
    if {$distance > $tile_channel} {
      fail [format "%s %s: enable register %s is %.1f um from the pin, over %.1f" \
        [$inst getName] $pin [$register getName] $distance $tile_channel]
      incr misplaced
    }
  }
}
if {$enables != 2 * [llength $srams]} {
  fail "$enables BIST enable pins on [llength $srams] SRAMs, expected two each"
} elseif {$misplaced == 0} {
  pass "$enables SRAM BIST enable pins within $tile_channel um of their registers"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check passed"
exit 0
