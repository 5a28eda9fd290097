{
  "top": "lag_slice",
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
    "rtl/lag_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.868,
      "target_ns": 0.868
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/spec.rst",
  "model": "model/caf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "caf_tb",
    "files": [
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
      "rtl/fundao_caf.sv",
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
    "instance": "dut.u_slice0",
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
      "constraints/lag_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  }
}
