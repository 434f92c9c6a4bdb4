{
  "top": "flexe_phy",
  "files": [
    "rtl/flexe_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/ram_2p_32x46.sv",
    "rtl/lib/ram_sp_128x64.sv",
    "rtl/lib/ram_sp_256x32.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/tmr_vote.sv",
    "rtl/phy/client_queue_rx.sv",
    "rtl/phy/client_queue_tx.sv",
    "rtl/phy/deskew_fifo.sv",
    "rtl/phy/flexe_phy.sv",
    "rtl/phy/oh_rx.sv",
    "rtl/phy/oh_tx.sv",
    "rtl/phy/phy_regs.sv",
    "rtl/phy/phy_rx.sv",
    "rtl/phy/phy_tx.sv",
    "rtl/phy/rx_gearbox.sv",
    "rtl/phy/rx_ingress.sv",
    "rtl/phy/slot_map_rx.sv",
    "rtl/phy/slot_map_tx.sv",
    "rtl/phy/tx_egress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "flexe_tb",
    "files": [
      "rtl/top/apb_regs.sv",
      "rtl/top/cal_pages.sv",
      "rtl/top/cal_switch.sv",
      "rtl/top/cfg_bridge.sv",
      "rtl/top/cfg_master.sv",
      "rtl/top/flexe_shim.sv",
      "rtl/top/grp_align.sv",
      "rtl/top/iso_cell.sv",
      "rtl/top/iso_clamp.sv",
      "rtl/top/lane_select.sv",
      "rtl/top/reset_ctrl.sv",
      "rtl/top/slot_xbar_rx.sv",
      "rtl/top/slot_xbar_tx.sv",
      "rtl/top/top_regs.sv",
      "tb/flexe_tb_if.sv",
      "tb/flexe_tb_pkg.sv",
      "tb/flexe_tb_run.sv",
      "tb/flexe_tb_pcs.sv",
      "tb/flexe_tb_client.sv",
      "tb/flexe_tb_apb.sv",
      "tb/flexe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=switch_offsets",
      "+test=deskew",
      "+test=oh_errors",
      "+test=mode200g",
      "+test=reset_min,reset_alone,apb_core_reset",
      "+test=ready_phase,lanes",
      "+test=pages",
      "+test=lock_counters",
      "+test=join_switch,join_switch_b"
    ],
    "instance": "dut.u_phy0"
  },
  "spec": "doc/specification.rst",
  "model": "model/flexe_ref.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_32x46",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flexe_phy_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}