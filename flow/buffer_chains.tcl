# Buffer chains left by setup repair

# Remove every repair buffer that drives or is driven by another one. Setup
# repair strings dozens of single-fanout buffers in one spot on some paths
# (44 on one loop path, 5.5 ns at the slow corner), and then fails on them.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {($driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]])
        || ([llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]])} {
      lappend names [$inst getName]
    }
  }
  puts "removing [llength $names] chained repair buffers"
  # remove_buffers with no names strips every buffer, the clock tree too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}
