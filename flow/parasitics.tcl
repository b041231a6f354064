# Wire parasitics for estimates

# Layer capacitance in pF/um, fitted to the sign-off extraction of the routed
# chip (per-layer route lengths against each net's extracted capacitance).
# The kit's own table gives Metal5 half of what extraction finds there.
set layer_capacitance {Metal1 1.00e-4 Metal2 1.47e-4 Metal3 1.61e-4 Metal4 1.79e-4 Metal5 1.61e-4}
set layer_resistance {Metal1 8.54576e-3 Metal2 2.53519e-3 Metal3 1.54329e-3 Metal4 6.31424e-4 Metal5 6.84051e-4}

# Via resistance in kohm per cut, as the sign-off extraction sets it
set via_resistance {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}

# Placement estimate in kohm/um and pF/um of Steiner length. Long nets route
# about 1.45 times their Steiner length around the SRAMs, which block Metal1 to
# Metal4, so the capacitance is set above the layer values.
set signal_wire_resistance 1.3e-3
set signal_wire_capacitance 1.96e-4

# Clock estimate in kohm/um and pF/um. Releases 1.0 to 2.1 keep the kit's
# figure, unscaled, for their released layouts. Release 3.0 weighs the layer
# values by the clock nets' share of each layer in the global routes of its
# tree (flow/clock_wire_fit.tcl) and scales it by corner like the others.
set clock_wire_resistance 2.48603e-3
set clock_wire_capacitance 1.44812e-4
set clock_capacitance_scaled 0
if {$revision eq "C"} {
  set clock_wire_resistance 2.1465e-3
  set clock_wire_capacitance 1.5414e-4
  set clock_capacitance_scaled 1
}

# Scale capacitance by corner as the sign-off extraction does
array set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

foreach corner $corners {
  set scale $corner_capacitance_scale($corner)

  foreach {layer capacitance} $layer_capacitance {
    set_layer_rc -corner $corner -layer $layer \
      -resistance [dict get $layer_resistance $layer] \
      -capacitance [expr {$capacitance * $scale}]
  }

  foreach {via resistance} $via_resistance {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }

  set_wire_rc -corner $corner -signal -resistance $signal_wire_resistance \
    -capacitance [expr {$signal_wire_capacitance * $scale}]
  set clock_scale [expr {$clock_capacitance_scaled ? $scale : 1.0}]
  set_wire_rc -corner $corner -clock -resistance $clock_wire_resistance \
    -capacitance [expr {$clock_wire_capacitance * $clock_scale}]
}
