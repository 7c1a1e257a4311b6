{
  "top": "chest",
  "files": [
    "rtl/chest_pkg.sv",
    "rtl/chest.sv",
    "rtl/chest_assoc.sv",
    "rtl/chest_assoc_bank.sv",
    "rtl/chest_clock_gate.sv",
    "rtl/chest_detect.sv",
    "rtl/chest_detect_finish.sv",
    "rtl/chest_detect_limit.sv",
    "rtl/chest_detect_sidelobe.sv",
    "rtl/chest_detect_sort.sv",
    "rtl/chest_detect_square.sv",
    "rtl/chest_fft.sv",
    "rtl/chest_fft_booth.sv",
    "rtl/chest_fft_butterfly.sv",
    "rtl/chest_fft_compress.sv",
    "rtl/chest_fft_constant_multiplier.sv",
    "rtl/chest_fft_constant_rows.sv",
    "rtl/chest_fft_control.sv",
    "rtl/chest_fft_delay.sv",
    "rtl/chest_fft_feed.sv",
    "rtl/chest_fft_input.sv",
    "rtl/chest_fft_multiplier.sv",
    "rtl/chest_fft_output.sv",
    "rtl/chest_fft_ram_delay.sv",
    "rtl/chest_fft_twiddle.sv",
    "rtl/chest_fit.sv",
    "rtl/chest_fit_adder.sv",
    "rtl/chest_fit_carry_save.sv",
    "rtl/chest_fit_compress.sv",
    "rtl/chest_fit_cordic.sv",
    "rtl/chest_fit_count_reciprocal.sv",
    "rtl/chest_fit_lane.sv",
    "rtl/chest_fit_rotation.sv",
    "rtl/chest_fit_scale.sv",
    "rtl/chest_fit_sine_table.sv",
    "rtl/chest_intake.sv",
    "rtl/chest_intake_queue.sv",
    "rtl/chest_profile_store.sv",
    "rtl/chest_recon.sv",
    "rtl/chest_regs.sv",
    "rtl/chest_regs_core.sv",
    "rtl/chest_regs_port.sv",
    "rtl/chest_reorder.sv",
    "rtl/chest_reset_sync.sv",
    "rtl/chest_sram_rf128x64.sv",
    "rtl/chest_sram_rf64x64.sv",
    "rtl/chest_sram_sp256x32.sv",
    "rtl/chest_sram_sp256x64.sv",
    "rtl/chest_sram_sp64x256.sv",
    "rtl/chest_sync.sv",
    "rtl/chest_track_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "clk_reg",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_context",
      "+test=backpressure +seed=2",
      "+test=prb",
      "+test=malformed",
      "+test=counts",
      "+test=frame_limit",
      "+test=tracks",
      "+test=settings",
      "+test=registers +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chest_model/top.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/chest.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}