# Final database without its decaps
#
# The sign-off command's IR solver reads steps of up to 0.7 mV on revision B's
# Metal1 rails where the VDD or VSS pin stubs of a decap and of a cell in the
# next row meet inside the rail (runs/revision_b.rst, "The IR hot spots"). This
# copy of the final database leaves the decaps out, so that the same solver
# maps the rails with the pin stubs of the logic cells alone. The decaps draw
# no current but their leakage, 0.048 mW in all on the virus workload.
source scripts/ir_copy.tcl
set block [read_design final]

# Take out every decap
set removed [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $master]} {
    dict incr removed $master
    odb::dbInst_destroy $inst
  }
}
if {[dict size $removed] == 0} {
  puts "no decap in $design_dir/final.odb"
  puts "final database without decaps: FAIL"
  exit 1
}
dict for {master count} $removed {
  puts "removed $count $master"
}

# Check that the grid stays whole and write the copy
write_copy final_without_decaps "final database without decaps"
