{
  "top": "sar_egress",
  "files": [
    "rtl/sar_pkg.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/rx_plane.sv",
    "rtl/pool_write.sv",
    "rtl/pool.sv",
    "rtl/reorder.sv",
    "rtl/playout_calendar.sv",
    "rtl/playout_rows.sv",
    "rtl/playout_visit.sv",
    "rtl/playout_pick.sv",
    "rtl/playout_loop.sv",
    "rtl/playout.sv",
    "rtl/egr_port.sv",
    "rtl/sar_egress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_rx_plane",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_pool_write",
      "active": "high",
      "sync": true
    },
    {
      "port": "rst_reorder",
      "active": "high",
      "sync": true
    },
    {
      "port": "rst_pool",
      "active": "high",
      "sync": true
    },
    {
      "port": "rst_playout",
      "active": "high",
      "sync": true
    },
    {
      "port": "rst_egr_port",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "salina_sar_tb",
    "files": [
      "rtl/sram_64x256.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/time_base.sv",
      "rtl/apb_slave.sv",
      "rtl/csr.sv",
      "rtl/ing_port.sv",
      "rtl/ing_packer.sv",
      "rtl/cell_asm.sv",
      "rtl/cell_header.sv",
      "rtl/tx_spray.sv",
      "rtl/tx_plane.sv",
      "rtl/sar_ingress.sv",
      "rtl/salina_sar.sv",
      "model/sar_ref_pkg.sv",
      "tb/sar_tb_pkg.sv",
      "tb/sar_apb_driver.sv",
      "tb/sar_ingress_driver.sv",
      "tb/sar_plane_model.sv",
      "tb/sar_scoreboard.sv",
      "tb/salina_sar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_egress",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=b2b +seed=1",
      "+test=residue +seed=1",
      "+test=burst +seed=1",
      "+test=lockstep +seed=1",
      "+test=faults +seed=1",
      "+test=credits +seed=1",
      "+test=resets +seed=1",
      "+test=playout +seed=1",
      "+test=protocol +seed=1",
      "+test=aborts +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sar_ref_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sar_egress_func.sdc"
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
