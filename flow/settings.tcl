# Flow settings

# Kit views
set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_256x16_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$sram_cell.lef]

# Liberty by corner; the SRAM has no -40 C view, so its fast corner is -55 C
set libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
set libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]
set libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]

# Cells kept out of synthesis and repair
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Checkpoints
set design_dir build/barbacena
if {[info exists ::env(DESIGN_DIR)]} {
  set design_dir $::env(DESIGN_DIR)
}
set top barbacena

# Pad ring geometry in um
set pad_width 80.0
set pad_height 180.0
set corner_size 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set supply_pad_gap 10.0
# Leave room between the pads and the core for the core ring (31 um from the
# core edge) and 21 um of pad wiring. At 60 um the die came to 2016 um wide.
set core_margin 52.0

# Core sizing
set core_utilization 0.52
set site_width 0.48
set row_height 3.78

# Signal routing layers
set min_routing_layer Metal1
set max_routing_layer Metal5

# SRAM tiles in um: channel between the two SRAMs of a tile, least spine width, halo
set tile_channel 100.0
set min_spine 150.0
set sram_halo 5.0

# Power grid in um
set ring_width 10.0
set ring_spacing 6.0
set ring_offset 5.0
set strap_width 4.0
set strap_pitch 50.0
set strap_offset 10.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# Placement
set threads 8
set place_density 0.55
set layer_adjustments {Metal1 0.8 Metal2 0.5 Metal3 0.4 Metal4 0.3 Metal5 0.3}

# Repair margins. Slew and capacitance repair keep 60% and 20% below the
# limits, and hold repair 0.05 ns over the corners' own checks.
set slew_margin 60
set cap_margin 20
set hold_margin 0.05

# Routing resources kept back on each layer in global routing. Metal2 carries the
# cells' pins and the SRAM pins, so it is kept emptiest.
set route_layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Row fill, without decap cells, which break Metal1 rules beside some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Highest utilization of the placed core, with repair buffers
set max_utilization 0.60

# Scan chains through the data pads
set scan_chains 4
set scan_in_ports {west_fine0[0] west_fine0[1] west_fine0[2] west_fine0[3]}
set scan_out_ports {east_phase0[0] east_phase0[1] east_phase0[2] east_phase0[3]}

# Revision: A is release 1.0, B adds spare cells, decap fill, the clock trunk
# rule and wider repair margins, and C is release 3.0, revision B's base at
# 150 MHz with the full decap fill
set revision A

# Overrides from the environment, for trials
foreach name {core_utilization sram_halo tile_channel max_routing_layer place_density threads scan_chains revision} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}

# Revision B. Hold repair at 0.05 ns left +0.03 ns at sign-off on 1.0, so the
# margin is doubled for a goal of +0.05 ns.
if {$revision in {B C}} {
  set hold_margin 0.10
}

# Release 3.0 runs the core clock at 6.666 ns; the constraints read the period
# from the environment
if {$revision eq "C"} {
  set ::env(CORE_PERIOD) 6.666
}
