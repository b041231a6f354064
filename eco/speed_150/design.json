{
  "top": "barbacena",
  "files": [
    "build/speed_150/src/rtl/barbacena.sv",
    "build/speed_150/src/rtl/barbacena_core.sv",
    "build/speed_150/src/rtl/clock_gate.sv",
    "build/speed_150/src/rtl/clock_mux.sv",
    "build/speed_150/src/rtl/copy_register.sv",
    "build/speed_150/src/rtl/east_output.sv",
    "build/speed_150/src/rtl/fold.sv",
    "build/speed_150/src/rtl/frame_sequencer.sv",
    "build/speed_150/src/rtl/hypothesis_bank.sv",
    "build/speed_150/src/rtl/input_fifo.sv",
    "build/speed_150/src/rtl/mbist_controller.sv",
    "build/speed_150/src/rtl/peak_select.sv",
    "build/speed_150/src/rtl/peak_tracker.sv",
    "build/speed_150/src/rtl/register_file.sv",
    "build/speed_150/src/rtl/reset_stage.sv",
    "build/speed_150/src/rtl/spi_slave.sv",
    "build/speed_150/src/rtl/sram_256x16.sv",
    "build/speed_150/src/rtl/sync_2ff.sv",
    "build/speed_150/src/rtl/tmr_register.sv",
    "build/speed_150/src/rtl/track_loop.sv",
    "build/speed_150/src/rtl/west_capture.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "west_clk",
      "period_ns": 13.332,
      "target_ns": 13.332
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
      "build/speed_150/src/tb/barbacena_reference.sv",
      "build/speed_150/src/tb/barbacena_tb.sv"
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
