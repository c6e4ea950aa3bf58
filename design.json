{
  "top": "natore_sic",
  "files": [
    "rtl/sic_pkg.sv",
    "rtl/sic_clock_gate.sv",
    "rtl/sic_sync.sv",
    "rtl/sic_scan_hold.sv",
    "rtl/sic_sram_256x64.sv",
    "rtl/sic_sram_256x32.sv",
    "rtl/sic_cfg.sv",
    "rtl/sic_beam_lut.sv",
    "rtl/sic_switch.sv",
    "rtl/sic_cache.sv",
    "rtl/sic_txref.sv",
    "rtl/sic_lane.sv",
    "rtl/sic_accum.sv",
    "rtl/sic_rxpath.sv",
    "rtl/natore_sic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "natore_sic_tb",
    "files": [
      "tb/natore_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=config",
      "+test=flood",
      "+test=cases",
      "+test=phase",
      "+test=switch",
      "+test=reset",
      "+test=packet_reset",
      "+test=tx_gaps",
      "+test=partial_odd"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
