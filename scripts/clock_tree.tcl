# Clock insertion delay and skew
source flow/settings.tcl

# Read the settings
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
  puts "CORNER must be slow or fast"
  puts "clock tree: FAIL (no corner)"
  exit 1
}
set corner $::env(CORNER)
set database $design_dir/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set parasitics extract
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
set max_insertion 3.5
set max_skew 0.6

# Take tighter bounds where a design asks for them
foreach {name variable} {MAX_INSERTION max_insertion MAX_SKEW max_skew} {
  if {[info exists ::env($name)]} {
    if {![string is double -strict $::env($name)] || $::env($name) > [set $variable]} {
      puts "$name must be a number no larger than [set $variable]"
      puts "clock tree: FAIL (bad bound)"
      exit 1
    }
    set $variable $::env($name)
  }
}
puts "bounds: insertion $max_insertion ns, skew $max_skew ns"

# Fail when nothing can be measured
proc give_up {message} {
  puts "cannot measure: $message"
  puts "clock tree at $::corner: FAIL"
  exit 1
}
if {![file exists $database]} {
  give_up "no database $database"
}

# Load one corner only. With two corners in a session the generated clock takes
# the slow latency up to its divider at the fast corner too.
puts "reading $database at the $corner corner"
set corners [list $corner]
source flow/views.tcl
read_db $database
set_thread_count 4

# Annotate parasitics. Estimates from placement serve only for development
# before routing.
if {$parasitics eq "extract"} {
  puts "extracting parasitics with the flow's nominal rules"
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    give_up "extraction failed: $message"
  }

  # Read the extraction back through a SPEF, since extraction alone leaves
  # the timer without parasitics
  set spef $design_dir/reports/clock_tree_$corner.spef
  file mkdir [file dirname $spef]
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [catch {read_spef $spef} message]} {
    give_up "no parasitics written to $spef"
  }
  puts "wrote and read $spef"
} elseif {$parasitics eq "placement"} {
  puts "DEVELOPMENT RUN: parasitics estimated from placement with the flow's estimate, not extracted"
  source flow/parasitics.tcl
} elseif {[file exists $parasitics]} {
  puts "reading parasitics from $parasitics"
  # Take the divider from the file, since flat names hold dots
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1]
  sta::set_path_divider $divider
  read_spef $parasitics
  sta::set_path_divider /
} else {
  give_up "PARASITICS is neither extract, placement nor a SPEF file: $parasitics"
}

# Propagate clocks in mode func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
}

# Check the clock nets for parasitics. Port nets to the pads and the outputs
# of the tree's dummy loads, which drive nothing, have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "no parasitic annotation report"
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    give_up "the annotation report names $name, which the timer cannot find"
  }
  if {[get_property $pin is_port] || [llength [get_property $pin clocks]] == 0} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1 && [llength [$net getBTerms]] == 0} {
    lappend bare $name
  }
}
puts "$unannotated drivers without parasitics, [llength $bare] of them on clock nets"
if {[llength $bare]} {
  give_up "clock nets without parasitics, driven by [lrange $bare 0 4]"
}

# Collect the SRAM clock pins, BIST clocks included
set sram_pins {}
foreach macro [get_cells -quiet -filter "ref_name == $sram_cell"] {
  foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
    if {[string match *CLK [get_property $pin lib_pin_name]] && [llength [get_property $pin clocks]]} {
      lappend sram_pins $pin
    }
  }
}

# Mark the registers of the divided clock
set divided {}
foreach clock [get_clocks -quiet east_div] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set divided [string map {\\ {}} [get_full_name $pin]] 1
  }
}

# Mark the registers behind each clock gate. The database escapes brackets in
# names and the timer does not, so every name here drops the backslashes.
set gated {}
set block [ord::get_db_block]
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*"] {
  set nets [list [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set gated [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

# Sort the clock pins of clk's registers into groups. They include those of
# the divided clock and those behind the clock gate.
set sram_names {}
foreach pin $sram_pins {
  dict set sram_names [string map {\\ {}} [get_full_name $pin]] 1
}
set groups [dict create registers {} gated {} divided {} sram $sram_pins]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[dict exists $sram_names $name]} {
    continue
  } elseif {[dict exists $divided $name]} {
    dict lappend groups divided $pin
  } elseif {[dict exists $gated $name]} {
    dict lappend groups gated $pin
  } else {
    dict lappend groups registers $pin
  }
}
set labels {
  registers "registers on clk"
  gated "registers behind the clock gate"
  divided "registers on the divided clock"
  sram "SRAM clock pins"
}

# Check for every expected group
set expected {registers sram}
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*"]]} {
  lappend expected gated
}
if {[llength [get_clocks -quiet east_div]]} {
  lappend expected divided
}
dict for {group pins} $groups {
  if {$group in $expected && [llength $pins] == 0} {
    give_up "no [dict get $labels $group]"
  }
}

# Read the latest rising arrivals, late derate included
puts "clock arrivals at the $corner corner, rising edge, latest arrival from the clk port"
set earliest {1e9 ""}
set latest {-1e9 ""}
set total 0
set ranges {}
dict for {group pins} $groups {
  if {[llength $pins] == 0} {
    continue
  }
  set least {1e9 ""}
  set most {-1e9 ""}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      give_up "no clock arrival at [get_full_name $pin]"
    }
    if {$arrival < [lindex $least 0]} {
      set least [list $arrival [get_full_name $pin]]
    }
    if {$arrival > [lindex $most 0]} {
      set most [list $arrival [get_full_name $pin]]
    }
  }
  puts [format "  %-34s %5d pins  %.3f to %.3f ns" [dict get $labels $group] [llength $pins] \
    [lindex $least 0] [lindex $most 0]]
  incr total [llength $pins]
  dict set ranges $group [list [lindex $least 0] [lindex $most 0]]
  if {[lindex $least 0] < [lindex $earliest 0]} {
    set earliest $least
  }
  if {[lindex $most 0] > [lindex $latest 0]} {
    set latest $most
  }
}

# Report insertion delay over every sink from the clk pad, and skew for each
# clock on its own. The divided clock is a clock of its own behind the divider
# flop, a clock-to-output and a mux later than clk's registers, so its
# registers get a skew of their own. Sign-off times the paths between the two
# clocks.
proc spread {ranges} {
  set low [tcl::mathfunc::min {*}[lmap {group range} $ranges {lindex $range 0}]]
  set high [tcl::mathfunc::max {*}[lmap {group range} $ranges {lindex $range 1}]]
  return [list $low $high]
}
set insertion [lindex $latest 0]
set core_ranges [dict remove $ranges divided]
if {[dict size $core_ranges] == 0} {
  give_up "no sinks of clk itself"
}
lassign [spread $core_ranges] core_low core_high
set skew [expr {$core_high - $core_low}]
puts [format "earliest %.3f ns at %s" {*}$earliest]
puts [format "latest   %.3f ns at %s" {*}$latest]
puts [format "FIGURE clock_insertion_%s_ns %.3f" $corner $insertion]
puts [format "FIGURE clock_skew_%s_ns %.3f" $corner $skew]
set divided_skew 0.0
if {[dict exists $ranges divided]} {
  lassign [dict get $ranges divided] divided_low divided_high
  set divided_skew [expr {$divided_high - $divided_low}]
  puts [format "FIGURE divided_clock_skew_%s_ns %.3f" $corner $divided_skew]
  puts [format "for information, over both clocks together: %.3f to %.3f ns" [lindex $earliest 0] $insertion]
}
if {$parasitics eq "placement"} {
  puts "these figures rest on placement parasitics and judge no layout"
}
if {$corner ne "slow"} {
  puts "clock tree at $corner over $total sinks: PASS (figures only; the limits apply at the slow corner)"
  exit 0
}
set misses {}
if {$insertion > $max_insertion} {
  lappend misses [format "insertion %.3f ns over %g ns" $insertion $max_insertion]
}
if {$skew > $max_skew} {
  lappend misses [format "skew %.3f ns over %g ns" $skew $max_skew]
}
if {$divided_skew > $max_skew} {
  lappend misses [format "divided clock skew %.3f ns over %g ns" $divided_skew $max_skew]
}
if {[llength $misses]} {
  puts "clock tree at $corner over $total sinks: FAIL ([join $misses {, }])"
  exit 1
}
puts [format "clock tree at %s over %d sinks: PASS (insertion %.3f <= %g ns, skew %.3f and %.3f <= %g ns)" \
  $corner $total $insertion $max_insertion $skew $divided_skew $max_skew]
