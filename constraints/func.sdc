# Functional mode constraints

# Hold scan mode and scan enable low in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Block the test clock inputs of the west and SPI clock muxes. Case analysis on
# scan_mode already selects the functional clock, but the timer still counts clk
# as a second clock at those registers unless the arc itself is disabled.
set_disable_timing -from A1 -to X [get_cells {*.u_west_clock_mux.u_cell *.u_spi_clock_mux.u_cell}]

# Scan links that change clock tree, and the chain inputs. With scan_en held
# low every scan flop loads D and its SCD input has no effect (the cell's
# function), but the timer checks SCD whatever SCE is: these links would be
# unbounded crossings between the functional clocks. Their check arcs are
# disabled; links inside one clock stay timed. The equivalence of the final
# netlist with the RTL under scan_en low is the proof.
proc scan_entries {start} {
  set cells {}
  set pins [list $start]
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match */SCD [get_full_name $load]]} {
        lappend cells $cell
      } elseif {[string match sg13g2_buf* [get_property $cell ref_name]] || [string match sg13g2_dlygate* [get_property $cell ref_name]]} {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $cells
}
set scan_starts [get_pins -quiet {scan_lockup_*/Q u_pad_west_fine0_0/p2c u_pad_west_fine0_1/p2c u_pad_west_fine0_2/p2c u_pad_west_fine0_3/p2c}]
set scan_entry_cells {}
foreach start $scan_starts {
  lappend scan_entry_cells {*}[scan_entries $start]
}
if {[llength $scan_entry_cells]} {
  # Scan entries, as above
  set_disable_timing -from CLK -to SCD $scan_entry_cells
}

# Core clock from the north pad: 7.5 ns, or 6.666 ns in the 150 MHz grade,
# whose flow and sign-off give the period in CORE_PERIOD
set core_period 7.5
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]

# East port clock, the core clock divided by two behind the test clock mux.
# The divided clock is created on the mux output, not on the divider flop,
# because the tree builder fails on a generated clock at a register output.
set east_mux [get_cells *.u_east_clock_mux.u_cell]
if {[llength $east_mux] != 1} {
  error "expected one east clock mux, found [llength $east_mux]"
}
set east_mux_out [get_pins -of_objects $east_mux -filter "direction == output"]
create_generated_clock -name east_div -source [get_ports clk] -divide_by 2 $east_mux_out

# Forwarded copy of the divided clock at its port, the reference of the east budgets
create_generated_clock -name east_clk -source $east_mux_out -master_clock east_div -divide_by 1 [get_ports east_clk]

# Asynchronous input clocks
create_clock -name west_clk -period [expr {2 * $core_period}] [get_ports west_clk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

# Uncertainty
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board load and input edges
set_load 10.0 [all_outputs]
set_input_transition 0.5 [all_inputs]

# West photon pads, timed against west_clk at its pin
set west_inputs [get_ports {west_frame west_valid[*] west_fine0[*] west_fine1[*]}]
set_input_delay -clock west_clk -max 6.0 $west_inputs
set_input_delay -clock west_clk -min 1.0 $west_inputs

# East phase pads, timed against the forwarded clock at its pin
set east_outputs [get_ports {east_valid[*] east_phase0[*] east_phase1[*]}]
set_output_delay -clock east_clk -max 7.0 $east_outputs
set_output_delay -clock east_clk -min 0.0 $east_outputs

# SPI pads, launched and sampled on rising spi_sck edges one period apart
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -max 45.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Interrupt pad. The host synchronizes irq, so it gets two core periods:
# a negative output delay of one period moves the required time to the second edge.
set_output_delay -clock clk -max -$core_period [get_ports irq]
set_output_delay -clock clk -min 0.0 [get_ports irq]

# Forwarded clock pad. No data path ends here, since the port carries the clock
# itself, and a delay against the master marks the port as constrained.
set_output_delay -clock east_div -max 0.0 [get_ports east_clk]
set_output_delay -clock east_div -min 0.0 [get_ports east_clk]

# Reset pad, asynchronous and so launched by no clock. Its release is
# synchronized in each domain, so the assertion path only needs a bound of one
# core period and no hold check.
set_input_delay 0.0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between the asynchronous clocks go through two-flop synchronizers,
# the Gray-coded FIFO or toggle handshakes with held data. Each is bounded to one
# core period, which keeps the bits of a Gray pointer or a held word within one
# period of each other, and has no hold check.

# West capture to core: write pointer, FIFO words and capture status
set_max_delay $core_period -ignore_clock_latency -from [get_clocks west_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks west_clk] -to [get_clocks clk]

# Core to west capture: read pointer, ready and clear levels
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks west_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks west_clk]

# SPI to core: request toggles with held address and data
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# Core to SPI: acknowledge toggle with held read data
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
