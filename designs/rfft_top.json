{
  "top": "rfft_top",
  "files": [
    "rtl/rfft_lane.sv",
    "rtl/lane_control.sv",
    "rtl/lane_fft.sv",
    "rtl/lane_fft_booth.sv",
    "rtl/lane_fft_compress.sv",
    "rtl/lane_fft_delay_flops.sv",
    "rtl/lane_fft_delay_pair.sv",
    "rtl/lane_fft_delay_single.sv",
    "rtl/lane_fft_rotate.sv",
    "rtl/lane_fft_stage.sv",
    "rtl/lane_fft_tags.sv",
    "rtl/lane_fft_twiddle.sv",
    "rtl/lane_fft_twiddle_rom.sv",
    "rtl/lane_fft_w8.sv",
    "rtl/lane_link_fifo.sv",
    "rtl/lane_resampler.sv",
    "rtl/lane_resampler_product.sv",
    "rtl/lane_resampler_sum.sv",
    "rtl/lane_window.sv",
    "rtl/cells/cell_clock_gate.sv",
    "rtl/cells/cell_clock_mux.sv",
    "rtl/cells/cell_lockup.sv",
    "rtl/cells/cell_reset_sync.sv",
    "rtl/cells/cell_sync.sv",
    "rtl/mem/mem_sp_256x64.sv",
    "rtl/mem/mem_sp_128x64.sv",
    "rtl/mem/mem_tp_64x64.sv",
    "rtl/rfft_top.sv",
    "rtl/top_axil.sv",
    "rtl/top_bank.sv",
    "rtl/top_clocking.sv",
    "rtl/top_clocking_gate.sv",
    "rtl/top_drain.sv",
    "rtl/top_leakage.sv",
    "rtl/top_regs.sv",
    "rtl/top_regs_field.sv",
    "rtl/top_sequencer.sv",
    "rtl/top_window.sv",
    "rtl/mem/mem_sp_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_if",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_if_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfft_tb",
    "files": [
      "tb/axil_master.sv",
      "tb/link_source.sv",
      "tb/stream_sink.sv",
      "tb/rfft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload_fast +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_cfg +seed=4",
      "+test=reset_if +seed=5",
      "+test=reset_all +seed=6",
      "+test=markers +seed=7",
      "+test=stall +seed=8",
      "+test=lengths +seed=9",
      "+test=pause +seed=10",
      "+test=tables +seed=11",
      "+test=irq +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfft_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "rfft_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfft_top/config.mk",
    "sdc": [
      "constraints/rfft_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
