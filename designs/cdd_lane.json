{
  "top": "cdd_lane",
  "files": [
    "rtl/common/cdd_pkg.sv",
    "rtl/lane/fft_pkg.sv",
    "rtl/common/cdd_clock_gate.sv",
    "rtl/common/cdd_sync.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/cdd_reset_mux.sv",
    "rtl/common/sram7_256x32.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/lane/cdd_lane.sv",
    "rtl/lane/chirp_generator.sv",
    "rtl/lane/chirp_multiplier.sv",
    "rtl/lane/chirp_rom.sv",
    "rtl/lane/fft_delay_line.sv",
    "rtl/lane/fft_engine.sv",
    "rtl/lane/fft_regfile_line.sv",
    "rtl/lane/fft_rotator.sv",
    "rtl/lane/fft_rotator_w16.sv",
    "rtl/lane/fft_rotator_w8.sv",
    "rtl/lane/fft_stage.sv",
    "rtl/lane/fft_twiddle.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/lane_ingest.sv",
    "rtl/lane/output_buffer.sv",
    "rtl/lane/reorder_buffer.sv",
    "rtl/lane/seed_memory.sv",
    "rtl/lane/segment_buffer.sv",
    "rtl/lane/twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cdd_tb",
    "files": [
      "rtl/top/ahb_slave.sv",
      "rtl/top/cdd_top.sv",
      "rtl/top/config_cdc.sv",
      "rtl/top/config_core.sv",
      "rtl/top/config_regs.sv",
      "rtl/top/fold_engine.sv",
      "rtl/top/fold_saturate_add.sv",
      "rtl/top/ingest_slice.sv",
      "rtl/top/readout.sv",
      "rtl/top/stokes.sv",
      "tb/ingest_driver.sv",
      "tb/readout_monitor.sv",
      "tb/cdd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=stalls",
      "+test=saturate",
      "+test=fft_overflow",
      "+test=fold",
      "+test=apply",
      "+test=seeds",
      "+test=span_align",
      "+test=format"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/cdd_model/lane.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/pnr.mk",
    "sdc": [
      "constraints/cdd_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_msps",
    "claimed": 421.875
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
