{
  "top": "ipw_bank",
  "files": [
    "build/eco/src/rtl/ipw_pkg.sv",
    "build/eco/src/rtl/common/ipw_fifo.sv",
    "build/eco/src/rtl/common/ipw_clock_gate.sv",
    "build/eco/src/rtl/bank/ipw_sram_body.sv",
    "build/eco/src/rtl/bank/ipw_sram_head.sv",
    "build/eco/src/rtl/bank/ipw_sram_link.sv",
    "build/eco/src/rtl/bank/ipw_bank_link_port.sv",
    "build/eco/src/rtl/bank/ipw_bank_write.sv",
    "build/eco/src/rtl/bank/ipw_bank_read.sv",
    "build/eco/src/rtl/bank/ipw_bank_count.sv",
    "build/eco/src/rtl/bank/ipw_bank_walk.sv",
    "build/eco/src/rtl/bank/ipw_bank_free.sv",
    "build/eco/src/rtl/bank/ipw_bank.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ipw_tb",
    "instance": "dut.u_bank_0",
    "files": [
      "build/eco/src/rtl/top/ipw_axi_lite.sv",
      "build/eco/src/rtl/top/ipw_clock_divider.sv",
      "build/eco/src/rtl/top/ipw_desc_output.sv",
      "build/eco/src/rtl/top/ipw_desc_queue.sv",
      "build/eco/src/rtl/top/ipw_ingress.sv",
      "build/eco/src/rtl/top/ipw_offer_queue.sv",
      "build/eco/src/rtl/top/ipw_offer_ready.sv",
      "build/eco/src/rtl/top/ipw_read_column.sv",
      "build/eco/src/rtl/top/ipw_read_issue.sv",
      "build/eco/src/rtl/top/ipw_read_return.sv",
      "build/eco/src/rtl/top/ipw_registers.sv",
      "build/eco/src/rtl/top/ipw_release_router.sv",
      "build/eco/src/rtl/top/ipw_reset.sv",
      "build/eco/src/rtl/top/ipw_rewrite_table.sv",
      "build/eco/src/rtl/top/ipw_schedule.sv",
      "build/eco/src/rtl/top/ipw_skid_buffer.sv",
      "build/eco/src/rtl/top/ipw_walk_ring.sv",
      "build/eco/src/rtl/top/ipw_write_launch.sv",
      "build/eco/src/rtl/top/ipw_top.sv",
      "model/ipw_model.sv",
      "tb/ipw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=walk_cross",
      "+test=ring",
      "+test=count_wb",
      "+test=reset_core"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipw_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipw_bank/config.mk",
    "sdc": [
      "sdc/ipw_bank.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
