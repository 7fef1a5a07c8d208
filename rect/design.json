{
  "top": "acetate_pim",
  "files": [
    "build/rect/src/rtl/pim_pkg.sv",
    "build/rect/src/rtl/pim_sync.sv",
    "build/rect/src/rtl/pim_reset_sync.sv",
    "build/rect/src/rtl/pim_clock_gate.sv",
    "build/rect/src/rtl/pim_clock_mux.sv",
    "build/rect/src/rtl/pim_hclk_mux.sv",
    "build/rect/src/rtl/pim_cdc_handshake.sv",
    "build/rect/src/rtl/pim_ahb_slave.sv",
    "build/rect/src/rtl/pim_regs.sv",
    "build/rect/src/rtl/pim_sram_256x128.sv",
    "build/rect/src/rtl/pim_sram_256x64.sv",
    "build/rect/src/rtl/pim_ingress.sv",
    "build/rect/src/rtl/pim_parser.sv",
    "build/rect/src/rtl/pim_aligner.sv",
    "build/rect/src/rtl/pim_normalizer.sv",
    "build/rect/src/rtl/pim_front.sv",
    "build/rect/src/rtl/pim_digest.sv",
    "build/rect/src/rtl/pim_nat_lookup.sv",
    "build/rect/src/rtl/pim_digest_table.sv",
    "build/rect/src/rtl/pim_match_out.sv",
    "build/rect/src/rtl/pim_core.sv",
    "build/rect/src/rtl/acetate_pim.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_lo",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "hclk",
      "period_ns": 3.3333,
      "target_ns": 3.3333
    },
    {
      "port": "scan_clk",
      "period_ns": 8.3333,
      "target_ns": 8.3333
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
      "build/rect/src/tb/acetate_pim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=encaps,ipv6flow,nat,sampling",
      "+test=cases +cases=shortudp,malformed,misframed,overflow,overwrite",
      "+test=switchover",
      "+test=reset",
      "+test=hreset",
      "+test=hresetdata",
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
    "config": "flow/settings/fast/common.tcl",
    "sdc": [
      "constraints/fast/flow.sdc"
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
