{
  "top": "fundao_caf",
  "files": [
    "build/eco2/src/rtl/caf_clock_gate.sv",
    "build/eco2/src/rtl/mem_cturn.sv",
    "build/eco2/src/rtl/mem_stage.sv",
    "build/eco2/src/rtl/mem_surface.sv",
    "build/eco2/src/rtl/slice_lane.sv",
    "build/eco2/src/rtl/slice_cturn.sv",
    "build/eco2/src/rtl/slice_twiddle.sv",
    "build/eco2/src/rtl/slice_butterfly.sv",
    "build/eco2/src/rtl/slice_fft.sv",
    "build/eco2/src/rtl/slice_peak.sv",
    "build/eco2/src/rtl/lag_slice.sv",
    "build/eco2/src/rtl/caf_sync.sv",
    "build/eco2/src/rtl/caf_reset_sync.sv",
    "build/eco2/src/rtl/caf_regs.sv",
    "build/eco2/src/rtl/caf_preamble.sv",
    "build/eco2/src/rtl/caf_quarter_wave.sv",
    "build/eco2/src/rtl/caf_reshaper.sv",
    "build/eco2/src/rtl/caf_ingress.sv",
    "build/eco2/src/rtl/caf_sequencer.sv",
    "build/eco2/src/rtl/caf_merger_buffer.sv",
    "build/eco2/src/rtl/caf_merger_divider.sv",
    "build/eco2/src/rtl/caf_merger_fetch.sv",
    "build/eco2/src/rtl/caf_merger_output.sv",
    "build/eco2/src/rtl/caf_merger.sv",
    "build/eco2/src/rtl/fundao_caf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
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
  "model": "build/eco2/src/model/caf_model.py",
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
      "build/eco2/src/tb/caf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=gaps +cases=build/eco2/src/tests/cases",
      "+test=backpressure +cases=build/eco2/src/tests/cases",
      "+test=ready_late +cases=build/eco2/src/tests/cases",
      "+test=fullscale +cases=build/eco2/src/tests/cases",
      "+test=edges +cases=build/eco2/src/tests/cases",
      "+test=core_reset +cases=build/eco2/src/tests/cases",
      "+test=host_reset +cases=build/eco2/src/tests/cases",
      "+test=regs +cases=build/eco2/src/tests/cases",
      "+test=abort +cases=build/eco2/src/tests/cases",
      "+test=misframe +cases=build/eco2/src/tests/cases",
      "+test=threshold +cases=build/eco2/src/tests/cases"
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
