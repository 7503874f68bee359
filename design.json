{
  "top": "goatfish_rnm",
  "files": [
    "rtl/goatfish_rnm_pkg.sv",
    "rtl/goatfish_rnm.sv",
    "rtl/rnm_ahb_core.sv",
    "rtl/rnm_ahb_fabric.sv",
    "rtl/rnm_checkpoints.sv",
    "rtl/rnm_clock_gate.sv",
    "rtl/rnm_decode_buffer.sv",
    "rtl/rnm_dispatch_buffer.sv",
    "rtl/rnm_ecc_decode.sv",
    "rtl/rnm_ecc_encode.sv",
    "rtl/rnm_free_bank.sv",
    "rtl/rnm_free_list.sv",
    "rtl/rnm_history.sv",
    "rtl/rnm_map_entry.sv",
    "rtl/rnm_map_table.sv",
    "rtl/rnm_recovery.sv",
    "rtl/rnm_registers.sv",
    "rtl/rnm_reset_sync.sv",
    "rtl/rnm_resolver.sv",
    "rtl/rnm_sram_1p_128x64.sv",
    "rtl/rnm_sram_1p_256x64.sv",
    "rtl/rnm_sram_2p_32x46.sv",
    "rtl/rnm_stage_f.sv",
    "rtl/rnm_stage_i.sv",
    "rtl/rnm_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.87,
      "target_ns": 0.87
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "goatfish_rnm_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/goatfish_rnm_tb_pkg.sv",
      "tb/goatfish_rnm_bench_pkg.sv",
      "tb/goatfish_rnm_if.sv",
      "tb/goatfish_rnm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=idioms +seed=1",
      "+test=random +seed=2",
      "+test=flush_ckpt +seed=3",
      "+test=flush_walk +seed=4",
      "+test=full_tables +seed=5",
      "+test=ahb +seed=6",
      "+test=resets +seed=7",
      "+test=reset_min +seed=8",
      "+test=workload +seed=9",
      "+test=review +seed=10",
      "+test=cases +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rename_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/goatfish_rnm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
