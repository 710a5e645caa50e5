{
  "top": "tmt_column",
  "files": [
    "rtl/tile/tmt_tile_pkg.sv",
    "rtl/common/tmt_clock_buffer.sv",
    "rtl/common/tmt_clock_gate.sv",
    "rtl/common/tmt_clock_mux.sv",
    "rtl/common/tmt_reset_sync.sv",
    "rtl/common/tmt_reset_stage.sv",
    "rtl/common/tmt_sync.sv",
    "rtl/common/tmt_sync_reset.sv",
    "rtl/tile/tmt_bank_set.sv",
    "rtl/tile/tmt_compute.sv",
    "rtl/tile/tmt_crossbar.sv",
    "rtl/tile/tmt_drain.sv",
    "rtl/tile/tmt_fill.sv",
    "rtl/tile/tmt_mac_column.sv",
    "rtl/tile/tmt_packer.sv",
    "rtl/tile/tmt_read_walk.sv",
    "rtl/tile/tmt_requant.sv",
    "rtl/tile/tmt_sram.sv",
    "rtl/tile/tmt_stream_port.sv",
    "rtl/tile/tmt_swap_control.sv",
    "rtl/tile/tmt_tile.sv",
    "rtl/tile/tmt_tile_regs.sv",
    "rtl/tile/tmt_write_walk.sv",
    "rtl/column/tmt_axil_slave.sv",
    "rtl/column/tmt_clock_root.sv",
    "rtl/column/tmt_column.sv",
    "rtl/column/tmt_config_bridge.sv",
    "rtl/column/tmt_config_spine.sv",
    "rtl/column/tmt_egress_collector.sv",
    "rtl/column/tmt_egress_spine.sv",
    "rtl/column/tmt_ingress_distributor.sv",
    "rtl/column/tmt_ingress_spine.sv",
    "rtl/column/tmt_pll.sv",
    "rtl/column/tmt_pll_control.sv",
    "rtl/column/tmt_reset_root.sv",
    "rtl/column/tmt_skid_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "ref_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmt_column_tb",
    "files": [
      "tb/tmt_pll_sim.sv",
      "tb/tmt_bench_pkg.sv",
      "tb/tmt_axis_source.sv",
      "tb/tmt_axis_sink.sv",
      "tb/tmt_axil_master.sv",
      "tb/tmt_column_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=backpressure +seed=7",
      "+test=dense",
      "+test=flush",
      "+test=settings",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_ref",
      "+test=relock",
      "+test=relock_unarmed",
      "+test=relock_armed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tmt_ref.py",
  "macros": [
    "fakeram_256x64",
    "tmt_pll",
    "tmt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/column/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
