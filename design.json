{
  "top": "vltava_l2c",
  "files": [
    "rtl/l2c_pkg.sv",
    "rtl/l2c_sync.sv",
    "rtl/l2c_reset_sync.sv",
    "rtl/l2c_clock_gate.sv",
    "rtl/l2c_ecc72_enc.sv",
    "rtl/l2c_ecc72_dec.sv",
    "rtl/l2c_ecc_tag_enc.sv",
    "rtl/l2c_ecc_tag_dec.sv",
    "rtl/l2c_sram_tag.sv",
    "rtl/l2c_sram_data.sv",
    "rtl/l2c_sram_check.sv",
    "rtl/l2c_ring_node.sv",
    "rtl/l2c_regs.sv",
    "rtl/l2c_data_array.sv",
    "rtl/l2c_tag_pipe.sv",
    "rtl/l2c_read_select.sv",
    "rtl/l2c_line_buffers.sv",
    "rtl/l2c_lock_manager.sv",
    "rtl/l2c_request.sv",
    "rtl/l2c_axi_slave.sv",
    "rtl/l2c_stash_port.sv",
    "rtl/l2c_axi_master.sv",
    "rtl/vltava_l2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "vltava_l2c_tb",
    "files": [
      "tb/l2c_tb_control_if.sv",
      "tb/l2c_ref_model.sv",
      "tb/l2c_bench.sv",
      "tb/l2c_tb_memory.sv",
      "tb/vltava_l2c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=lock",
      "+test=buffers",
      "+test=reset",
      "+test=ring",
      "+test=ecc",
      "+test=ports",
      "+test=random +seed=1",
      "+test=random +seed=2 +lock_percent=10",
      "+test=random +seed=3",
      "+test=random +seed=10 +lock_percent=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/l2c_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}