# Database copies for the IR maps
set design_dir build/barbacena
if {[info exists ::env(DESIGN_DIR)]} {
  set design_dir $::env(DESIGN_DIR)
}

# Read a database of the design folder
proc read_design {name} {
  global design_dir
  puts "reading $design_dir/$name.odb"
  read_db $design_dir/$name.odb
  return [ord::get_db_block]
}

# Check both supply grids and write the copy
proc write_copy {name label} {
  global design_dir
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  write_db $design_dir/$name.odb
  puts "wrote $design_dir/$name.odb"
  puts "$label: PASS"
}
