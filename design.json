{
  "top": "kloten_ecc",
  "files": [
    "rtl/kecc_pkg.sv",
    "rtl/kecc_trial_pkg.sv",
    "rtl/kecc_axi_slave.sv",
    "rtl/kecc_clk_gate.sv",
    "rtl/kecc_clk_mux.sv",
    "rtl/kecc_decoder.sv",
    "rtl/kecc_egress.sv",
    "rtl/kecc_entry_lists.sv",
    "rtl/kecc_fast_decoder.sv",
    "rtl/kecc_ingress.sv",
    "rtl/kecc_inline_fix.sv",
    "rtl/kecc_line_buffer.sv",
    "rtl/kecc_mbist.sv",
    "rtl/kecc_poison_vector.sv",
    "rtl/kecc_regs.sv",
    "rtl/kecc_rst_sync.sv",
    "rtl/kecc_sram_256.sv",
    "rtl/kecc_sram_64x256.sv",
    "rtl/kecc_sync.sv",
    "rtl/kecc_syndrome.sv",
    "rtl/kecc_tables.sv",
    "rtl/kecc_tap.sv",
    "rtl/kecc_trial_bank.sv",
    "rtl/kecc_trial_lane.sv",
    "rtl/kloten_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_ctrl",
      "period_ns": 1.778,
      "target_ns": 1.778
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kloten_ecc_tb",
    "files": [
      "tb/kecc_ref_pkg.sv",
      "tb/kecc_bench_pkg.sv",
      "tb/kloten_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +lanes=2",
      "+test=latency +lanes=2",
      "+test=inline +lanes=2",
      "+test=decoder +lanes=2",
      "+test=search +lanes=2",
      "+test=tables +lanes=2",
      "+test=starve +lanes=2",
      "+test=resets +lanes=2",
      "+test=mbist +lanes=2",
      "+test=regs +lanes=2",
      "+test=poison +lanes=2",
      "+test=workload +lanes=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/line.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/grade_1125.sdc",
      "constraints/func.sdc",
      "constraints/clocks.sdc",
      "constraints/ports.sdc",
      "constraints/exceptions.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
