include = "signoff/barbacena.limits.toml"
design = "eco/fifo_irq/design.json"
patience = 4

# Release 2.1: revision B's routed chip with the interrupt on FIFO_OVERFLOW
# made in metal alone on its spare cells
[vars]
layout = "final"
eco = "build/fifo_irq"
start = "build/barbacena_rev_b/final"

[files]
synth = "$eco/synth.v"
odb = "$eco/$layout.odb"
gds = "$eco/final.gds"


[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

# Pad cells' Liberty at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Divided core clock at the east clock mux, the master of the forwarded east_clk
[[timing.clock]]
name = ["east_div"]
modes = ["func", "mbist"]
period_ns = 15.0

[[timing.clock]]
name = ["east_div"]
modes = ["shift"]
period_ns = 80.0
optional = true

# Scan added by the flow: flops swapped for scan flops before the floorplan,
# chains stitched after global placement, each chain's end selected onto its
# east pad by a mux on scan_en
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chains where they change clock tree"

# Reset release, synchronized in each clock domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_sync*", "u_core.u_reset_stage_*", "u_core.u_bank_gen*.u_reset_stage_bank*", "u_core.u_west_reset_sync*", "u_core.u_spi_slave.u_ack_sync*"]
modes = ["func", "mbist"]
reason = "two-flop reset synchronizers in clk and west_clk, the clk release stages that register the synchronizers once more in each region and whose input is still low when rst_n rises, and the SPI acknowledge synchronizer cleared by rst_n"

# Datapath clear, which also resets the west side without a west_clk edge
[[crossing]]
scheme = "reset"
from = ["u_core.dp_clear"]
to = ["u_core.u_west_reset_sync*"]
modes = ["func", "mbist"]
reason = "the datapath clear, a clk register, asserts the west reset synchronizer together with rst_n and is released through it on west_clk, so the west side clears while west_clk is stopped; scan mode gates it off"

# SPI flops reset by the pad while spi_sck is stopped
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*", "u_core.rd_addr", "u_core.u_register_file.wr_data", "u_core.rd_toggle", "u_core.u_register_file.u_write_sync.d"]
modes = ["func", "mbist"]
reason = "spi_sck runs only during a transfer, and a transfer starts at least 1 us after rst_n rises (interface, SPI timing), so the release meets no spi_sck edge"

# Level and toggle synchronizers between the three clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_core.fifo_overflow", "u_core.rd_ack_toggle", "u_core.rd_toggle", "u_core.ready", "u_core.u_input_fifo.rd_binary[3]", "u_core.u_input_fifo.rd_gray", "u_core.u_input_fifo.wr_binary[3]", "u_core.u_input_fifo.wr_gray", "u_core.u_register_file.u_write_sync.d"]
gated_by = ["u_core.dp_clear"]
reason = "two-flop synchronizers: Gray FIFO pointers (the top pointer bit is the binary count's own), toggles of the SPI handshakes, FIFO ready and overflow levels; the datapath clear holds the write pointer's synchronizer at zero while the west side's reset takes the pointer to zero"

# Held words taken under a synchronized enable
[[crossing]]
scheme = "qualified"
from = ["u_core.u_input_fifo.words"]
reason = "FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.rd_addr", "u_core.u_register_file.wr_data"]
reason = "the SPI address and write data are held until the core has taken them into clk registers on the synchronized request toggle, and the register decode starts from those registers"

[[crossing]]
scheme = "qualified"
from = ["u_core.rd_data"]
reason = "read data is held in the core until the SPI side has taken it on the synchronized acknowledge toggle"

# Output pads drive the 10 pF board load, which their Liberty limits lie below
[[timing.macro_pin]]
name = ["u_pad_east_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the specification's 10 pF board load on every output is above the pad's own capacitance limit, inside its delay tables"

# Setup keeps revision B's 0.30 ns at the slow corner, so that a later change
# in metal alone on the spares that remain still has room
[[goal]]
figure = "setup_slack_ns"
min = 0.30

# Hold keeps revision B's 0.05 ns at every corner and in every mode, because
# the rewired nets are timed by the flow's estimates before sign-off extracts
# them
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Static drop stays within release 1.0's worse rail (VDD, 0.4202%), as
# revision B's: the change adds no cell, so it must not add drop either
[[goal]]
figure = "ir_drop_pct"
max = 0.4202

# Written by flow/eco_frozen.py from the patch; do not edit by hand
# The change uses 29 spare cells, 3 of them flip-flops, and touches 77 nets.
[frozen]
start = "$start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "spare_90_sdfrbpq_0",
  "spare_90_sdfrbpq_1",
  "spare_89_sdfrbpq_1",
]
reason = "the spare flip-flops that take the new copies of IRQ_ENABLE bit 3 move their clock pins from their tie cells onto leaves of the clk tree; the spare map lists them"

# A change in metal adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 77 nets that the change touches (the nets on the used spares' pins before and
# after, the nets of the rewired pins, and the clock leaf, scan enable and scan link of each
# new register), and four neighbours for each that detailed routing rips up in the register
# file's crowded rows, one more than the first build of 2.1 ripped up
[[goal]]
figure = "nets_rerouted"
max = 385
# End of the part written by flow/eco_frozen.py
