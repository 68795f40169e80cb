{
  "top": "oei_tile",
  "files": [
    "rtl/oei_pkg.sv",
    "rtl/oei_icg.sv",
    "rtl/oei_tile_const.sv",
    "rtl/oei_tile_decode.sv",
    "rtl/oei_tile_regfile.sv",
    "rtl/oei_tile_special.sv",
    "rtl/oei_fmul.sv",
    "rtl/oei_fadd_lzc.sv",
    "rtl/oei_fadd.sv",
    "rtl/oei_acc_bank.sv",
    "rtl/oei_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oei_tile_tb",
    "files": [
      "tb/oei_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+part=main",
      "+part=saturate",
      "+test=sources",
      "+test=arith",
      "+test=modes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/oei_tile/settings.tcl",
    "sdc": [
      "constraints/oei_tile_func.sdc"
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
