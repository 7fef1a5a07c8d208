{
  "top": "acetate_pim",
  "files": [
    "rtl/pim_pkg.sv",
    "rtl/pim_sync.sv",
    "rtl/pim_reset_sync.sv",
    "rtl/pim_clock_gate.sv",
    "rtl/pim_clock_mux.sv",
    "rtl/pim_hclk_mux.sv",
    "rtl/pim_cdc_handshake.sv",
    "rtl/pim_ahb_slave.sv",
    "rtl/pim_regs.sv",
    "rtl/pim_sram_256x128.sv",
    "rtl/pim_sram_256x64.sv",
    "rtl/pim_ingress.sv",
    "rtl/pim_parser.sv",
    "rtl/pim_aligner.sv",
    "rtl/pim_normalizer.sv",
    "rtl/pim_front.sv",
    "rtl/pim_digest.sv",
    "rtl/pim_nat_lookup.sv",
    "rtl/pim_digest_table.sv",
    "rtl/pim_match_out.sv",
    "rtl/pim_core.sv",
    "rtl/acetate_pim.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lo",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acetate_pim_tb",
    "files": [
      "tb/acetate_pim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=encaps,ipv6flow",
      "+test=cases +cases=nat,sampling",
      "+test=cases +cases=shortudp,malformed,misframed",
      "+test=cases +cases=overflow,overwrite",
      "+test=switchover",
      "+test=reset",
      "+test=hreset",
      "+test=contention",
      "+test=cases +cases=parser,ageing,records,range5,rangea,poola,poolb",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/matcher.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
