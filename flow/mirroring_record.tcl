# Mirroring record of a placed database
set database $::env(DATABASE)
set record $::env(RECORD)
read_db $database
set block [ord::get_db_block]

# List the core cells mirrored about their vertical axis
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getOrient] in {MY R180}} {
    lappend names [$inst getName]
  }
}
set file [open $record w]
puts $file "# Written by flow/mirroring_record.tcl from [file tail [file dirname $database]]/[file tail $database] of the 2.0 release run; do not edit"
foreach name [lsort $names] {
  puts $file $name
}
close $file
puts "wrote [llength $names] mirrored cells to $record"
