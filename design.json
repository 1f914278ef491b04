{
  "top": "tulear_rx",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/adc_sine_rom.sv",
    "rtl/adc_frontend.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_pass.sv",
    "rtl/fft_output.sv",
    "rtl/channelizer.sv",
    "rtl/disc_cordic.sv",
    "rtl/disc_s_timing.sv",
    "rtl/discriminator.sv",
    "rtl/corr_tree.sv",
    "rtl/sync_correlator.sv",
    "rtl/decoder_crc.sv",
    "rtl/decoder_three_of_six.sv",
    "rtl/decoder_arbiter.sv",
    "rtl/frame_decoder.sv",
    "rtl/decoder_pool.sv",
    "rtl/fstore_queue.sv",
    "rtl/frame_store.sv",
    "rtl/spi_slave.sv",
    "rtl/host_regs.sv",
    "rtl/mbist_compare.sv",
    "rtl/mbist.sv",
    "rtl/rx_core.sv",
    "rtl/tulear_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "adc_clk", "period_ns": 19.531, "target_ns": 19.531},
    {"port": "spi_sclk", "period_ns": 80.0, "target_ns": 80.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tulear_rx_tb",
    "files": ["tb/spi_host.sv", "tb/adc_source.sv", "tb/tulear_rx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=registers", "+test=reset_core", "+test=reset_adc", "+test=reset_dsp", "+test=phases", "+test=limits", "+test=bist"]
  },
  "spec": "doc/spec.rst",
  "model": "model/top.py",
  "macros": ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
