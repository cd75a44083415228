{
  "top": "crestone_dpd",
  "files": [
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_slv_hold.sv",
    "rtl/dpd_sram_128x64.sv",
    "rtl/dpd_sram_64x64.sv",
    "rtl/dpd_fp_fma.sv",
    "rtl/dpd_fp_convert.sv",
    "rtl/dpd_fp_quantize.sv",
    "rtl/dpd_clock_reset.sv",
    "rtl/dpd_config.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_crossbar.sv",
    "rtl/dpd_apply.sv",
    "rtl/dpd_orx_fifo.sv",
    "rtl/dpd_orx_align.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_gram.sv",
    "rtl/dpd_gram_store.sv",
    "rtl/dpd_solver.sv",
    "rtl/crestone_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "clk_orx",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_orx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crestone_dpd_tb",
    "files": [
      "tb/dpd_tb_pkg.sv",
      "tb/crestone_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=identity",
      "+test=config",
      "+test=swap",
      "+test=workload",
      "+test=learn_basic",
      "+test=learn_sweep +orx_phase_ps=1700",
      "+test=learn_host",
      "+test=learn_reject",
      "+test=orx_faults",
      "+test=reset_min",
      "+test=reset_solve +orx_phase_ps=900",
      "+test=clip"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
