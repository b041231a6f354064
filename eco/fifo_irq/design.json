{
  "top": "barbacena",
  "files": [
    "build/fifo_irq/src/rtl/barbacena.sv",
    "build/fifo_irq/src/rtl/barbacena_core.sv",
    "build/fifo_irq/src/rtl/clock_gate.sv",
    "build/fifo_irq/src/rtl/clock_mux.sv",
    "build/fifo_irq/src/rtl/copy_register.sv",
    "build/fifo_irq/src/rtl/east_output.sv",
    "build/fifo_irq/src/rtl/fold.sv",
    "build/fifo_irq/src/rtl/frame_sequencer.sv",
    "build/fifo_irq/src/rtl/hypothesis_bank.sv",
    "build/fifo_irq/src/rtl/input_fifo.sv",
    "build/fifo_irq/src/rtl/mbist_controller.sv",
    "build/fifo_irq/src/rtl/peak_select.sv",
    "build/fifo_irq/src/rtl/peak_tracker.sv",
    "build/fifo_irq/src/rtl/register_file.sv",
    "build/fifo_irq/src/rtl/reset_stage.sv",
    "build/fifo_irq/src/rtl/spi_slave.sv",
    "build/fifo_irq/src/rtl/sram_256x16.sv",
    "build/fifo_irq/src/rtl/sync_2ff.sv",
    "build/fifo_irq/src/rtl/tmr_register.sv",
    "build/fifo_irq/src/rtl/track_loop.sv",
    "build/fifo_irq/src/rtl/west_capture.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "west_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "barbacena_tb",
    "files": [
      "build/fifo_irq/src/tb/barbacena_reference.sv",
      "build/fifo_irq/src/tb/barbacena_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=bins",
      "+test=chip_reset",
      "+test=datapath_reset +then=fifo_irq",
      "+test=spi +then=tmr_irq",
      "+test=resets_together",
      "+test=bist",
      "+test=bist_fault +sram_fault=*u_sram0* +sram_fault_word=77 +sram_fault_bit=5 +sram_fault_value=1 +sram_fault_port=a +bist_fault_mask=555 +sram_coupling=*u_bank_gen[5]*u_sram1* +sram_coupling_aggressor=66 +sram_coupling_victim=198 +sram_coupling_bit=12 +bist_coupling_bit=11",
      "+test=reports",
      "+test=random",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/barbacena_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_photons_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
