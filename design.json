{
  "top": "hampi_cpd",
  "files": [
    "rtl/hcpd_clock_gate.sv",
    "rtl/hcpd_sram_128x64.sv",
    "rtl/hcpd_sram_2048x39.sv",
    "rtl/hcpd_ingress.sv",
    "rtl/hcpd_delay_line.sv",
    "rtl/hcpd_correlator.sv",
    "rtl/hcpd_moving_sum.sv",
    "rtl/hcpd_cordic.sv",
    "rtl/hcpd_lag_accum.sv",
    "rtl/hcpd_peak.sv",
    "rtl/hcpd_offset_accum.sv",
    "rtl/hcpd_sequencer.sv",
    "rtl/hcpd_regs.sv",
    "rtl/hampi_cpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "aclk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hampi_cpd_tb",
    "files": [
      "tb/hcpd_sample_source.sv",
      "tb/hcpd_port_checker.sv",
      "tb/hampi_cpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=periods1",
      "+test=periods40",
      "+test=back_to_back",
      "+test=impulse",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=crossing_resets",
      "+test=axi_collisions",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hcpd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
