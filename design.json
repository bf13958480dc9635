{
  "top": "donegal_rsr",
  "files": [
    "rtl/rsr_pkg.sv",
    "rtl/rsr_pfb_coeffs.sv",
    "rtl/donegal_rsr.sv",
    "rtl/rsr_capture.sv",
    "rtl/rsr_clock_gate.sv",
    "rtl/rsr_clock_mux.sv",
    "rtl/rsr_clocks.sv",
    "rtl/rsr_core.sv",
    "rtl/rsr_fft16.sv",
    "rtl/rsr_fft_sdf.sv",
    "rtl/rsr_fft_twiddle.sv",
    "rtl/rsr_framer.sv",
    "rtl/rsr_metal_bit.sv",
    "rtl/rsr_nco_mixer.sv",
    "rtl/rsr_nco_table.sv",
    "rtl/rsr_pad_in.sv",
    "rtl/rsr_pad_iovdd.sv",
    "rtl/rsr_pad_iovss.sv",
    "rtl/rsr_pad_out.sv",
    "rtl/rsr_pad_vdd.sv",
    "rtl/rsr_pad_vss.sv",
    "rtl/rsr_pfb.sv",
    "rtl/rsr_quasar.sv",
    "rtl/rsr_quasar_requant.sv",
    "rtl/rsr_quasar_writer.sv",
    "rtl/rsr_record_writer.sv",
    "rtl/rsr_recorder_if.sv",
    "rtl/rsr_regs.sv",
    "rtl/rsr_reset_sync.sv",
    "rtl/rsr_spi.sv",
    "rtl/rsr_sram_1p64x64.sv",
    "rtl/rsr_sram_2p1024x32.sv",
    "rtl/rsr_sram_2p256x32.sv",
    "rtl/rsr_sync.sv",
    "rtl/rsr_timebase.sv",
    "rtl/rsr_tracker.sv",
    "rtl/rsr_tracker_queue.sv",
    "rtl/rsr_tracker_update.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "smp_clk", "period_ns": 10, "target_ns": 10},
    {"port": "spi_sck", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rsr_tb",
    "files": ["tb/rsr_tb_digitizer.sv", "tb/rsr_tb_spi_master.sv", "tb/rsr_tb_recorder.sv", "tb/rsr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload +then=record_pause",
      "+test=reset_alone +then=dropped_resets",
      "+test=reset_random +seed=3",
      "+test=reset_random +seed=8",
      "+test=stall +then=dropped",
      "+test=spi +then=first_marker",
      "+test=retune",
      "+test=dumps",
      "+test=first_access +then=spi_reset_sweep",
      "+test=soft_reset +seed=2 +then=ring_reset_sweep",
      "+test=early_marker +then=short_frame",
      "+test=saturation +then=tracker_reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsr_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": null},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
