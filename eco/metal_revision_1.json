{
  "top": "donegal_rsr",
  "files": [
    "build/metal1/src/rtl/rsr_pkg.sv",
    "build/metal1/src/rtl/rsr_pfb_coeffs.sv",
    "build/metal1/src/rtl/donegal_rsr.sv",
    "build/metal1/src/rtl/rsr_capture.sv",
    "build/metal1/src/rtl/rsr_clock_gate.sv",
    "build/metal1/src/rtl/rsr_clock_mux.sv",
    "build/metal1/src/rtl/rsr_clocks.sv",
    "build/metal1/src/rtl/rsr_core.sv",
    "build/metal1/src/rtl/rsr_fft16.sv",
    "build/metal1/src/rtl/rsr_fft_sdf.sv",
    "build/metal1/src/rtl/rsr_fft_twiddle.sv",
    "build/metal1/src/rtl/rsr_framer.sv",
    "build/metal1/src/rtl/rsr_metal_bit.sv",
    "build/metal1/src/rtl/rsr_nco_mixer.sv",
    "build/metal1/src/rtl/rsr_nco_table.sv",
    "build/metal1/src/rtl/rsr_pad_in.sv",
    "build/metal1/src/rtl/rsr_pad_iovdd.sv",
    "build/metal1/src/rtl/rsr_pad_iovss.sv",
    "build/metal1/src/rtl/rsr_pad_out.sv",
    "build/metal1/src/rtl/rsr_pad_vdd.sv",
    "build/metal1/src/rtl/rsr_pad_vss.sv",
    "build/metal1/src/rtl/rsr_pfb.sv",
    "build/metal1/src/rtl/rsr_quasar.sv",
    "build/metal1/src/rtl/rsr_quasar_requant.sv",
    "build/metal1/src/rtl/rsr_quasar_writer.sv",
    "build/metal1/src/rtl/rsr_record_writer.sv",
    "build/metal1/src/rtl/rsr_recorder_if.sv",
    "build/metal1/src/rtl/rsr_regs.sv",
    "build/metal1/src/rtl/rsr_reset_sync.sv",
    "build/metal1/src/rtl/rsr_spi.sv",
    "build/metal1/src/rtl/rsr_sram_1p64x64.sv",
    "build/metal1/src/rtl/rsr_sram_2p1024x32.sv",
    "build/metal1/src/rtl/rsr_sram_2p256x32.sv",
    "build/metal1/src/rtl/rsr_sync.sv",
    "build/metal1/src/rtl/rsr_timebase.sv",
    "build/metal1/src/rtl/rsr_tracker.sv",
    "build/metal1/src/rtl/rsr_tracker_queue.sv",
    "build/metal1/src/rtl/rsr_tracker_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rsr_tb",
    "files": [
      "build/metal1/src/tb/rsr_tb_digitizer.sv",
      "build/metal1/src/tb/rsr_tb_spi_master.sv",
      "build/metal1/src/tb/rsr_tb_recorder.sv",
      "build/metal1/src/tb/rsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_alone +then=dropped_resets",
      "+test=reset_random +seed=3",
      "+test=reset_random +seed=8",
      "+test=stall +then=dropped",
      "+test=spi",
      "+test=retune",
      "+test=dumps",
      "+test=first_access +then=spi_reset_sweep",
      "+test=soft_reset +seed=2 +then=ring_reset_sweep",
      "+test=early_marker",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal1/src/model/rsr_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
