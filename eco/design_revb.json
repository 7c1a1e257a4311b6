{
  "top": "chest",
  "files": [
    "build/revb/rtl/chest_pkg.sv",
    "build/revb/rtl/chest.sv",
    "build/revb/rtl/chest_assoc.sv",
    "build/revb/rtl/chest_assoc_bank.sv",
    "build/revb/rtl/chest_clock_gate.sv",
    "build/revb/rtl/chest_detect.sv",
    "build/revb/rtl/chest_detect_finish.sv",
    "build/revb/rtl/chest_detect_limit.sv",
    "build/revb/rtl/chest_detect_sidelobe.sv",
    "build/revb/rtl/chest_detect_sort.sv",
    "build/revb/rtl/chest_detect_square.sv",
    "build/revb/rtl/chest_fft.sv",
    "build/revb/rtl/chest_fft_booth.sv",
    "build/revb/rtl/chest_fft_butterfly.sv",
    "build/revb/rtl/chest_fft_compress.sv",
    "build/revb/rtl/chest_fft_constant_multiplier.sv",
    "build/revb/rtl/chest_fft_constant_rows.sv",
    "build/revb/rtl/chest_fft_control.sv",
    "build/revb/rtl/chest_fft_delay.sv",
    "build/revb/rtl/chest_fft_feed.sv",
    "build/revb/rtl/chest_fft_input.sv",
    "build/revb/rtl/chest_fft_multiplier.sv",
    "build/revb/rtl/chest_fft_output.sv",
    "build/revb/rtl/chest_fft_ram_delay.sv",
    "build/revb/rtl/chest_fft_twiddle.sv",
    "build/revb/rtl/chest_fit.sv",
    "build/revb/rtl/chest_fit_adder.sv",
    "build/revb/rtl/chest_fit_carry_save.sv",
    "build/revb/rtl/chest_fit_compress.sv",
    "build/revb/rtl/chest_fit_cordic.sv",
    "build/revb/rtl/chest_fit_count_reciprocal.sv",
    "build/revb/rtl/chest_fit_lane.sv",
    "build/revb/rtl/chest_fit_rotation.sv",
    "build/revb/rtl/chest_fit_scale.sv",
    "build/revb/rtl/chest_fit_sine_table.sv",
    "build/revb/rtl/chest_intake.sv",
    "build/revb/rtl/chest_intake_queue.sv",
    "build/revb/rtl/chest_profile_store.sv",
    "build/revb/rtl/chest_recon.sv",
    "build/revb/rtl/chest_regs.sv",
    "build/revb/rtl/chest_regs_core.sv",
    "build/revb/rtl/chest_regs_port.sv",
    "build/revb/rtl/chest_reorder.sv",
    "build/revb/rtl/chest_reset_sync.sv",
    "build/revb/rtl/chest_sram_rf128x64.sv",
    "build/revb/rtl/chest_sram_rf64x64.sv",
    "build/revb/rtl/chest_sram_sp256x32.sv",
    "build/revb/rtl/chest_sram_sp256x64.sv",
    "build/revb/rtl/chest_sram_sp64x256.sv",
    "build/revb/rtl/chest_sync.sv",
    "build/revb/rtl/chest_track_store.sv"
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
    ],
    "defines": [
      "CHEST_REVB"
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
