{
  "top": "mub_part",
  "files": [
    "rtl/mub_sram_256x64.sv",
    "rtl/mub_fill.sv",
    "rtl/mub_sort.sv",
    "rtl/mub_merge.sv",
    "rtl/mub_bufsel.sv",
    "rtl/mub_part_ctrl.sv",
    "rtl/mub_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mub_tb",
    "files": [
      "rtl/mub_icg.sv",
      "rtl/mub_sync.sv",
      "rtl/mub_rst_sync.sv",
      "rtl/mub_rst_sync_clear.sv",
      "rtl/mub_sram_256x128.sv",
      "rtl/mub_ingress_hop.sv",
      "rtl/mub_ingress.sv",
      "rtl/mub_regs.sv",
      "rtl/mub_apb.sv",
      "rtl/mub_dma_pipe.sv",
      "rtl/mub_xbar.sv",
      "rtl/mub_cache.sv",
      "rtl/mub_axi.sv",
      "rtl/mub_top.sv",
      "tb/mub_tb_axi_mem.sv",
      "tb/mub_tb_scoreboard.sv",
      "tb/mub_tb_upd_driver.sv",
      "tb/mub_tb_apb_master.sv",
      "tb/mub_tb_bus_check.sv",
      "tb/mub_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part_nw",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=data",
      "+test=sort",
      "+test=evict +seed=1",
      "+test=backpressure +seed=2",
      "+test=hot",
      "+test=parity",
      "+test=axi_error +seed=5",
      "+test=flush",
      "+test=apb +seed=3",
      "+test=reset +seed=4",
      "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mub_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mub_part/config.mk",
    "sdc": [
      "flow/constraints/mub_part.sdc"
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
