{
  "top": "yamdrok_bicm",
  "files": [
    "build/yamdrok_bicm-base/src/rtl/bicm_pkg.sv",
    "build/yamdrok_bicm-base/src/rtl/clock_gate.sv",
    "build/yamdrok_bicm-base/src/rtl/reset_sync.sv",
    "build/yamdrok_bicm-base/src/rtl/sram_512x32.sv",
    "build/yamdrok_bicm-base/src/rtl/sram_256x32.sv",
    "build/yamdrok_bicm-base/src/rtl/pkt_in.sv",
    "build/yamdrok_bicm-base/src/rtl/outer_enc.sv",
    "build/yamdrok_bicm-base/src/rtl/ldpc_rom.sv",
    "build/yamdrok_bicm-base/src/rtl/gw_rom.sv",
    "build/yamdrok_bicm-base/src/rtl/fec_tables.sv",
    "build/yamdrok_bicm-base/src/rtl/ldpc_enc.sv",
    "build/yamdrok_bicm-base/src/rtl/bit_reader.sv",
    "build/yamdrok_bicm-base/src/rtl/nuc_map.sv",
    "build/yamdrok_bicm-base/src/rtl/bicm_chain.sv",
    "build/yamdrok_bicm-base/src/rtl/superpos.sv",
    "build/yamdrok_bicm-base/src/rtl/cti.sv",
    "build/yamdrok_bicm-base/src/rtl/cell_out.sv",
    "build/yamdrok_bicm-base/src/rtl/cap_pipe.sv",
    "build/yamdrok_bicm-base/src/rtl/csr.sv",
    "build/yamdrok_bicm-base/src/rtl/yamdrok_bicm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.056,
      "target_ns": 12.056
    },
    {
      "port": "ctrl_clk",
      "period_ns": 24.112,
      "target_ns": 24.112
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
    }
  ],
  "bench": {
    "top": "yamdrok_bicm_tb",
    "files": [
      "build/yamdrok_bicm-base/src/tb/ddr_slave.sv",
      "build/yamdrok_bicm-base/src/tb/yamdrok_bicm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/yamdrok_bicm-base/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=type_a",
      "+test=setting_change",
      "+test=stalls",
      "+test=sink_stall",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=point_load",
      "+test=order",
      "+test=ddr_latency",
      "+test=first_word +cases=build/yamdrok_bicm-base/src/tests/cases"
    ]
  },
  "spec": "build/yamdrok_bicm-base/src/doc/plan.rst",
  "model": "build/yamdrok_bicm-base/src/model/bicm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/yamdrok_bicm-base/src/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ATSC A/322, Physical Layer Protocol"
    ]
  }
}
