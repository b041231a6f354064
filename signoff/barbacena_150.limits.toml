# Barbacena-RC-150 sign-off limits: the 150 MHz speed grade

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells, the function of release 2.1; this is a ceiling
cells = 62000

# Static drop of 2% at 1.25 times the virus current, stated at the virus current
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, grid up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Core clock, 150 MHz rounded down; 25 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 6.666

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0

# Forwarded east clock, core clock divided by two
[[timing.clock]]
name = ["east_clk"]
modes = ["func", "mbist"]
period_ns = 13.332

[[timing.clock]]
name = ["east_clk"]
modes = ["shift"]
period_ns = 80.0
optional = true

# Asynchronous input clocks: the front end's frame clock, half the core clock, and SPI
[[timing.clock]]
name = ["west_clk"]
modes = ["func", "mbist"]
period_ns = 13.332

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "mbist"]
period_ns = 100.0

# Uncertainty, hold then setup
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.225]

# West photon pads against west_clk at the pins: the front end's launch
# window is its own and does not shrink with the frame
[[timing.port]]
name = ["west_*"]
modes = ["func", "mbist"]
input_ns = [1.0, 6.0]
against = "pin"

# East phase pads against the forwarded east_clk: the demodulator's own setup
[[timing.port]]
name = ["east_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 7.0]
against = "pin"

# SPI, 45 ns each way of the 100 ns clock
[[timing.port]]
name = ["spi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]
against = "pin"

# The host synchronizes irq, so it must be valid within two core periods
[[timing.port]]
name = ["irq"]
modes = ["func", "mbist"]
output_ns = [0.0, -6.666]
against = "pin"

# Scan pads, 10 ns each way of the 40 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# Board load on every output
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# One photon a cycle into every hypothesis, none lost at dwell boundaries
[[goal]]
figure = "bench_photons_per_cycle"
min = 1.0

[[goal]]
figure = "bench_photons_lost"
max = 0

# Report within 320 core cycles of the dwell end
[[goal]]
figure = "bench_max_report_cycles"
max = 320

# The outline, pad ring and pinout of the 133.33 MHz part: one package for both grades
[[goal]]
figure = "die_area_um2"
max = 5250000
