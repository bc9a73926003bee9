{
  "top": "tcc_top",
  "files": [
    "rtl/common/tcc_clock_divider.sv",
    "rtl/common/tcc_clock_gate.sv",
    "rtl/common/tcc_clock_mux.sv",
    "rtl/common/tcc_reset_sync.sv",
    "rtl/common/tcc_sram_256x128.sv",
    "rtl/common/tcc_sram_256x64.sv",
    "rtl/slice/tcc_slice_pkg.sv",
    "rtl/slice/tcc_credit_counter.sv",
    "rtl/slice/tcc_first_set.sv",
    "rtl/slice/tcc_mshr_file.sv",
    "rtl/slice/tcc_port_register.sv",
    "rtl/slice/tcc_reissue_engine.sv",
    "rtl/slice/tcc_request_port.sv",
    "rtl/slice/tcc_slice.sv",
    "rtl/slice/tcc_slice_pipeline.sv",
    "rtl/slice/tcc_slice_scheduler.sv",
    "rtl/slice/tcc_slot_table.sv",
    "rtl/slice/tcc_tag_walk.sv",
    "rtl/top/tcc_age_tick.sv",
    "rtl/top/tcc_clock_reset.sv",
    "build/metal/rtl/top/tcc_csr.sv",
    "rtl/top/tcc_event_counters.sv",
    "build/metal/rtl/top/tcc_fetch_engine.sv",
    "rtl/top/tcc_fifo.sv",
    "build/metal/rtl/top/tcc_id_pool.sv",
    "rtl/top/tcc_link_dispatch.sv",
    "rtl/top/tcc_link_merge.sv",
    "build/metal/rtl/top/tcc_miss_handler.sv",
    "rtl/top/tcc_park_lists.sv",
    "rtl/top/tcc_replay_engine.sv",
    "rtl/top/tcc_round_robin.sv",
    "rtl/top/tcc_skid_buffer.sv",
    "rtl/top/tcc_slice_edge.sv",
    "build/metal/rtl/top/tcc_top.sv",
    "build/metal/rtl/top/tcc_writeback_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcc_tb",
    "files": [
      "tb/tcc_ref_model.sv",
      "tb/tcc_axi_memory.sv",
      "tb/tcc_axil_master.sv",
      "tb/tcc_link_agents.sv",
      "tb/tcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=miss",
      "+test=reissue",
      "+test=retry",
      "+test=axi_errors +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_csr +verilator+rand+reset+2 +verilator+seed+15",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=csr",
      "+test=slots +verilator+rand+reset+2 +verilator+seed+14"
    ],
    "defines": [
      "TCC_METAL_REVISION"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tcc_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "tcc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "build/tcc_top_eco/tcc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
