{
  "top": "mae_slice",
  "files": [
    "rtl/mae_cipher_if.v",
    "rtl/mae_clock_gate.v",
    "rtl/mae_counter_cache.v",
    "rtl/mae_ghash.v",
    "rtl/mae_ghash_lane.v",
    "rtl/mae_ghash_split.v",
    "rtl/mae_half_rate_buffer.v",
    "rtl/mae_hazard.v",
    "rtl/mae_keys.v",
    "rtl/mae_keystream.v",
    "rtl/mae_lookup_dispatch.v",
    "rtl/mae_mc_if.v",
    "rtl/mae_merge.v",
    "rtl/mae_read_path.v",
    "rtl/mae_request_pipeline.v",
    "rtl/mae_reset_retime.v",
    "rtl/mae_response_queue.v",
    "rtl/mae_skid_buffer.v",
    "rtl/mae_slice.v",
    "rtl/mae_sram_256x128.v",
    "rtl/mae_sram_64x256.v",
    "rtl/mae_sram_64x28.v",
    "rtl/mae_tag_buffer.v",
    "rtl/mae_walker.v",
    "rtl/mae_write_path.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tupiza_mae_tb",
    "files": [
      "rtl/mae_l2_port.v",
      "rtl/mae_request_column.v",
      "rtl/mae_request_port.v",
      "rtl/mae_reset_sync.v",
      "rtl/mae_response_port.v",
      "rtl/mae_round_robin.v",
      "rtl/tupiza_mae.v",
      "tb/mae_tb_pkg.sv",
      "tb/mae_tb_memory.sv",
      "tb/mae_tb_cipher.sv",
      "tb/mae_tb_port.sv",
      "tb/tupiza_mae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=streams",
      "+test=latency",
      "+test=collisions",
      "+test=tree",
      "+test=overflow",
      "+test=tamper",
      "+test=config",
      "+test=backpressure",
      "+test=reset +verilator+rand+reset+2",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mae_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mae_slice.mk",
    "sdc": [
      "constraints/mae_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_sectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
