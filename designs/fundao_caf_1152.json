{
  "top": "fundao_caf",
  "files": [
    "rtl/caf_clock_gate.sv",
    "rtl/mem_cturn.sv",
    "rtl/mem_stage.sv",
    "rtl/mem_surface.sv",
    "rtl/slice_lane.sv",
    "rtl/slice_cturn.sv",
    "rtl/slice_twiddle.sv",
    "rtl/slice_butterfly.sv",
    "rtl/slice_fft.sv",
    "rtl/slice_peak.sv",
    "rtl/lag_slice.sv",
    "rtl/caf_sync.sv",
    "rtl/caf_reset_sync.sv",
    "rtl/caf_regs.sv",
    "rtl/caf_preamble.sv",
    "rtl/caf_quarter_wave.sv",
    "rtl/caf_reshaper.sv",
    "rtl/caf_ingress.sv",
    "rtl/caf_sequencer.sv",
    "rtl/caf_merger_buffer.sv",
    "rtl/caf_merger_divider.sv",
    "rtl/caf_merger_fetch.sv",
    "rtl/caf_merger_output.sv",
    "rtl/caf_merger.sv",
    "rtl/fundao_caf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.868,
      "target_ns": 0.868
    },
    {
      "port": "host_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/spec.rst",
  "model": "model/caf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "lag_slice"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caf_tb",
    "files": [
      "sim/ICGx1_ASAP7_75t_R.sv",
      "sim/fakeregfile_128x64.sv",
      "sim/fakeregfile_64x64.sv",
      "sim/fakeram_256x64.sv",
      "tb/caf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=backpressure",
      "+test=ready_late",
      "+test=fullscale",
      "+test=edges",
      "+test=core_reset",
      "+test=host_reset",
      "+test=regs",
      "+test=abort",
      "+test=misframe",
      "+test=threshold"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fundao_caf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  }
}
