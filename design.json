{
  "top": "vru",
  "files": [
    "rtl/vru_pkg.sv",
    "rtl/vru_clock_gate.sv",
    "rtl/vru_scan_lockup.sv",
    "rtl/vru_tile_ram.sv",
    "rtl/vru_list_ram.sv",
    "rtl/vru_slice_ports.sv",
    "rtl/vru_prim_fifo.sv",
    "rtl/vru_rasterizer.sv",
    "rtl/vru_depth_test.sv",
    "rtl/vru_tile_buffer.sv",
    "rtl/vru_resolve_scan.sv",
    "rtl/vru_bitmap.sv",
    "rtl/vru_compactor.sv",
    "rtl/vru_survivor_packer.sv",
    "rtl/vru_list_store.sv",
    "rtl/vru_survivor_out.sv",
    "rtl/vru_survivor_path.sv",
    "rtl/vru_p2_test.sv",
    "rtl/vru_slot_control.sv",
    "rtl/vru_slice.sv",
    "rtl/vru_link_decode.sv",
    "rtl/vru_config_regs.sv",
    "rtl/vru_dealer.sv",
    "rtl/vru_spine_credits.sv",
    "rtl/vru_order_queue.sv",
    "rtl/vru_bcast_station.sv",
    "rtl/vru_sur_station.sv",
    "rtl/vru_p2_station.sv",
    "rtl/vru_sur_buffer.sv",
    "rtl/vru_spine_return.sv",
    "rtl/vru_spine.sv",
    "rtl/vru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vru_tb",
    "files": [
      "tb/vru_tb_pkg.sv",
      "tb/vru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=link",
      "+test=config",
      "+test=depth",
      "+test=pass_two",
      "+test=early_release",
      "+test=stream +seed=11",
      "+test=random +seeds=31,32",
      "+test=reset",
      "+test=reset_random +seeds=21,22",
      "+test=vectors +case=config_strobes_mask,open_bin_holds_slots,random_workload,read_in_open_bin,stamps_then_repeat",
      "+test=mask"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vru_model.py",
  "macros": [
    "vru_slice",
    "fakeregfile_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vru/rules.mk",
    "sdc": [
      "constraints/vru.sdc"
    ]
  },
  "goal": {
    "figure": "bench_depth_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
