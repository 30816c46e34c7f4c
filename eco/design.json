{
  "top": "trsv_tile",
  "files": [
    "build/trsv_tile_eco/rtl/trsv_pkg.sv",
    "build/trsv_tile_eco/rtl/cdc_handshake.sv",
    "build/trsv_tile_eco/rtl/clock_gate.sv",
    "build/trsv_tile_eco/rtl/fp32_add.sv",
    "build/trsv_tile_eco/rtl/fp32_mul.sv",
    "build/trsv_tile_eco/rtl/reset_sync.sv",
    "build/trsv_tile_eco/rtl/sram_1p_256x64.sv",
    "build/trsv_tile_eco/rtl/sram_2p_128x64.sv",
    "build/trsv_tile_eco/rtl/sram_2p_64x64.sv",
    "build/trsv_tile_eco/rtl/sync_2ff.sv",
    "build/trsv_tile_eco/rtl/trsv_accum.sv",
    "build/trsv_tile_eco/rtl/trsv_bank_arbiter.sv",
    "build/trsv_tile_eco/rtl/trsv_cache.sv",
    "build/trsv_tile_eco/rtl/trsv_csr.sv",
    "build/trsv_tile_eco/rtl/trsv_fetch.sv",
    "build/trsv_tile_eco/rtl/trsv_finish.sv",
    "build/trsv_tile_eco/rtl/trsv_ingress.sv",
    "build/trsv_tile_eco/rtl/trsv_issue.sv",
    "build/trsv_tile_eco/rtl/trsv_lane.sv",
    "build/trsv_tile_eco/rtl/trsv_lane_fifo.sv",
    "build/trsv_tile_eco/rtl/trsv_miss.sv",
    "build/trsv_tile_eco/rtl/trsv_operand_buffer.sv",
    "build/trsv_tile_eco/rtl/trsv_replay.sv",
    "build/trsv_tile_eco/rtl/trsv_ring.sv",
    "build/trsv_tile_eco/rtl/trsv_rob.sv",
    "build/trsv_tile_eco/rtl/trsv_skid_buffer.sv",
    "build/trsv_tile_eco/rtl/trsv_store.sv",
    "build/trsv_tile_eco/rtl/trsv_tile.sv",
    "build/trsv_tile_eco/rtl/trsv_tree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trsv_tile_tb",
    "files": [
      "sim/AO22x1_ASAP7_75t_R.v",
      "sim/ICGx1_ASAP7_75t_R.v",
      "sim/fakeregfile_64x64.v",
      "sim/fakeregfile_128x64.v",
      "sim/fakeram_256x64.v",
      "tb/trsv_tb_pkg.sv",
      "tb/trsv_row_driver.sv",
      "tb/trsv_sol_sink.sv",
      "tb/trsv_fabric.sv",
      "tb/trsv_ring_master.sv",
      "tb/trsv_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=basic +seed=1",
      "+test=short",
      "+test=numerics",
      "+test=replay",
      "+test=misses",
      "+test=restart",
      "+test=errors",
      "+test=ring",
      "+test=resets",
      "+test=collide +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trsv_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
