{
  "top": "rsu",
  "files": [
    "build/rsu_compact_m1/src/rtl/rsu_pkg.sv",
    "build/rsu_compact_m1/src/rtl/rsu.sv",
    "build/rsu_compact_m1/src/rtl/rsu_bank_store.sv",
    "build/rsu_compact_m1/src/rtl/rsu_challenge_port.sv",
    "build/rsu_compact_m1/src/rtl/rsu_clock_gate.sv",
    "build/rsu_compact_m1/src/rtl/rsu_column_packer.sv",
    "build/rsu_compact_m1/src/rtl/rsu_control_cross.sv",
    "build/rsu_compact_m1/src/rtl/rsu_corner_turn.sv",
    "build/rsu_compact_m1/src/rtl/rsu_gf128_mul.sv",
    "build/rsu_compact_m1/src/rtl/rsu_gf8_mul.sv",
    "build/rsu_compact_m1/src/rtl/rsu_gray_cross.sv",
    "build/rsu_compact_m1/src/rtl/rsu_reg_port.sv",
    "build/rsu_compact_m1/src/rtl/rsu_reset_sync.sv",
    "build/rsu_compact_m1/src/rtl/rsu_result_port.sv",
    "build/rsu_compact_m1/src/rtl/rsu_sequencer.sv",
    "build/rsu_compact_m1/src/rtl/rsu_skid.sv",
    "build/rsu_compact_m1/src/rtl/rsu_sram_256x128.sv",
    "build/rsu_compact_m1/src/rtl/rsu_sram_64x256.sv",
    "build/rsu_compact_m1/src/rtl/rsu_subfield_array.sv",
    "build/rsu_compact_m1/src/rtl/rsu_subfield_cell.sv",
    "build/rsu_compact_m1/src/rtl/rsu_subfield_row.sv",
    "build/rsu_compact_m1/src/rtl/rsu_sumcheck.sv",
    "build/rsu_compact_m1/src/rtl/rsu_sync.sv",
    "build/rsu_compact_m1/src/rtl/rsu_weight_expander.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsu_tb",
    "files": [
      "build/rsu_compact_m1/src/tb/rsu_ref_pkg.sv",
      "build/rsu_compact_m1/src/tb/rsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_min",
      "+test=framing",
      "+test=registers",
      "+test=scan_func",
      "+test=enable",
      "+test=overlap",
      "+test=first_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsu_model.py",
  "macros": [
    "rtl/macro_models/fakeram_256x128.sv",
    "rtl/macro_models/fakeram7_64x256.sv"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsu_compact/setup.tcl",
    "sdc": [
      "constraints/rsu_compact/func.sdc"
    ]
  },
  "goal": {
    "figure": "chunk_cycles_beyond_array",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
