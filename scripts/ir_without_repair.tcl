# Grid without the hot-spot repair
source scripts/ir_copy.tcl
set source_name final
if {[info exists ::env(SOURCE)]} {
  set source_name $::env(SOURCE)
}
set target_name ${source_name}_without_repair
if {[info exists ::env(TARGET)]} {
  set target_name $::env(TARGET)
}

# Read the routed database
set block [read_design $source_name]

# Read the repair's shapes, which the power grid stage named
set property [odb::dbStringProperty_find $block hot_spot_repair]
if {$property eq "NULL"} {
  puts "no hot_spot_repair property in $source_name.odb: the grid was built without the repair"
  exit 1
}
set listed [dict create]
foreach shape [split [$property getValue] "\n"] {
  dict set listed $shape 1
}
puts "[dict size $listed] repair shapes listed"

# Remove them from both supply nets
set removed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      set key [list $net $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[dict exists $listed $key]} {
        odb::dbSBox_destroy $shape
        dict unset listed $key
        incr removed
      }
    }
  }
}
puts "removed $removed shapes"

# Fail on a listed shape that the database no longer holds
if {[dict size $listed] > 0} {
  puts "[dict size $listed] listed shapes not found, such as [lindex [dict keys $listed] 0]"
  puts "grid without repair: FAIL"
  exit 1
}

# Check what is left of the grid and write it
odb::dbProperty_destroy $property
write_copy $target_name "grid without repair"
