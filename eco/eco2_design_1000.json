{
  "top": "acetate_pim",
  "files": [
    "build/eco2/src/rtl/pim_pkg.sv",
    "build/eco2/src/rtl/pim_sync.sv",
    "build/eco2/src/rtl/pim_reset_sync.sv",
    "build/eco2/src/rtl/pim_clock_gate.sv",
    "build/eco2/src/rtl/pim_clock_mux.sv",
    "build/eco2/src/rtl/pim_hclk_mux.sv",
    "build/eco2/src/rtl/pim_cdc_handshake.sv",
    "build/eco2/src/rtl/pim_ahb_slave.sv",
    "build/eco2/src/rtl/pim_regs.sv",
    "build/eco2/src/rtl/pim_sram_256x128.sv",
    "build/eco2/src/rtl/pim_sram_256x64.sv",
    "build/eco2/src/rtl/pim_ingress.sv",
    "build/eco2/src/rtl/pim_parser.sv",
    "build/eco2/src/rtl/pim_aligner.sv",
    "build/eco2/src/rtl/pim_normalizer.sv",
    "build/eco2/src/rtl/pim_front.sv",
    "build/eco2/src/rtl/pim_digest.sv",
    "build/eco2/src/rtl/pim_nat_lookup.sv",
    "build/eco2/src/rtl/pim_digest_table.sv",
    "build/eco2/src/rtl/pim_match_out.sv",
    "build/eco2/src/rtl/pim_core.sv",
    "build/eco2/src/rtl/acetate_pim.sv"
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
      "build/eco2/src/tb/acetate_pim_tb.sv"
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
      "+test=cases +cases=shortudp,malformed,misframed,overflow,overwrite",
      "+test=switchover",
      "+test=reset",
      "+test=hreset",
      "+test=contention",
      "+test=cases +cases=parser,ageing,records,range5,rangea,poola,poolb",
      "+test=testmode",
      "+test=natclear",
      "+test=natclear +rate=lo"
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
