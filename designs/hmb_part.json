{
  "top": "hmb_part",
  "files": [
    "rtl/hmb_pkg.sv",
    "rtl/hmb_part.sv",
    "rtl/hmb_link_rx.sv",
    "rtl/hmb_merge_window.sv",
    "rtl/hmb_batch_merge.sv",
    "rtl/hmb_bank_ctrl.sv",
    "rtl/hmb_sram_bank.sv",
    "rtl/hmb_drain_ctrl.sv",
    "rtl/hmb_fit.sv",
    "rtl/hmb_div_mean.sv",
    "rtl/hmb_carry_save.sv",
    "rtl/hmb_prefix_add.sv",
    "rtl/hmb_bist.sv",
    "rtl/hmb_clock_gate.sv",
    "rtl/hmb_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hmb_tb",
    "files": [
      "rtl/hmb_top.sv",
      "rtl/hmb_input_slice.sv",
      "rtl/hmb_ring_map.sv",
      "rtl/hmb_ring_table.sv",
      "rtl/hmb_link_tx.sv",
      "rtl/hmb_packer.sv",
      "rtl/hmb_output_slice.sv",
      "rtl/hmb_axil_slave.sv",
      "rtl/hmb_regfile.sv",
      "rtl/hmb_root_gate.sv",
      "tb/hmb_tb_ref.sv",
      "tb/hmb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ring_table"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=quadrant",
      "+test=quarter",
      "+test=idle",
      "+test=samecell",
      "+test=fullwindow",
      "+test=backpressure +seed=3",
      "+test=resets",
      "+test=resetboth",
      "+test=bist",
      "+test=registers",
      "+test=ringtable"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hmb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hmb_part/config.mk",
    "sdc": [
      "constraints/hmb_part.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
