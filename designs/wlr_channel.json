{
  "top": "wlr_channel",
  "files": [
    "rtl/wlr_pkg.sv",
    "rtl/wlr_channel_pkg.sv",
    "rtl/wlr_channel_adder.sv",
    "rtl/wlr_clock_gate.sv",
    "rtl/wlr_sync.sv",
    "rtl/wlr_reset_sync.sv",
    "rtl/wlr_mbist_collar.sv",
    "rtl/wlr_sram_64x256.sv",
    "rtl/wlr_sram_256x32.sv",
    "rtl/wlr_sram_256x64.sv",
    "rtl/wlr_channel.sv",
    "rtl/wlr_channel_config.sv",
    "rtl/wlr_channel_hazard.sv",
    "rtl/wlr_channel_ingress.sv",
    "rtl/wlr_channel_mapper.sv",
    "rtl/wlr_channel_march.sv",
    "rtl/wlr_channel_media.sv",
    "rtl/wlr_channel_move_engine.sv",
    "rtl/wlr_channel_retire.sv",
    "rtl/wlr_channel_spare_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "wlr_tb",
    "files": [
      "rtl/wlr_top.sv",
      "rtl/wlr_top_bist.sv",
      "rtl/wlr_top_completion.sv",
      "rtl/wlr_top_feistel_round.sv",
      "rtl/wlr_top_host_port.sv",
      "rtl/wlr_top_randomizer.sv",
      "rtl/wlr_top_reg_port.sv",
      "rtl/wlr_top_regfile.sv",
      "rtl/wlr_top_request_bus.sv",
      "rtl/wlr_top_response.sv",
      "rtl/wlr_top_retirement_log.sv",
      "rtl/wlr_top_spare_pool.sv",
      "rtl/wlr_top_tap.sv",
      "tb/wlr_tb_pkg.sv",
      "tb/wlr_tb.sv",
      "tb/wlr_tb_host.sv",
      "tb/wlr_tb_media.sv",
      "tb/wlr_tb_regs.sv",
      "tb/wlr_tb_tap.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/feistel_vectors.hex",
      "tests/cases/startgap_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=hazards",
      "+test=copies",
      "+test=retire",
      "+test=registers",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_tap",
      "+test=reset_all +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wlr_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wlr_channel/config.mk",
    "sdc": [
      "constraints/wlr_channel.sdc"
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
