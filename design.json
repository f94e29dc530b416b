{
  "top": "sre_top",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_ahb_bridge.sv",
    "rtl/sre_apply.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_coalesce.sv",
    "rtl/sre_coalesce_merge.sv",
    "rtl/sre_coalesce_victim.sv",
    "rtl/sre_crc32.sv",
    "rtl/sre_drain.sv",
    "rtl/sre_drain_age.sv",
    "rtl/sre_drain_stage.sv",
    "rtl/sre_ingress.sv",
    "rtl/sre_link_tx_queue.sv",
    "rtl/sre_mbist_ctrl.sv",
    "rtl/sre_ord_window.sv",
    "rtl/sre_packer.sv",
    "rtl/sre_ram_2p_128x64.sv",
    "rtl/sre_ram_sp_256x128.sv",
    "rtl/sre_ram_sp_256x32.sv",
    "rtl/sre_regs.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_retx.sv",
    "rtl/sre_rx.sv",
    "rtl/sre_sync.sv",
    "rtl/sre_tap.sv",
    "rtl/sre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sre_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/sre_tb_pkg.sv",
      "tb/sre_ref_model.sv",
      "tb/sre_peer.sv",
      "tb/sre_flow_model.sv",
      "tb/sre_ahb_master.sv",
      "tb/sre_tap_master.sv",
      "tb/sre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=coalesce",
      "+test=link_errors",
      "+test=restart",
      "+test=ordering",
      "+test=backpressure",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault +mem_fault=1",
      "+test=bist_fault +mem_fault=0",
      "+test=registers",
      "+test=sequences"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sre_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sre_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
