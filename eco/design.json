{
  "top": "sae",
  "files": [
    "build/eco/src/rtl/sae.v",
    "build/eco/src/rtl/sae_bank.v",
    "build/eco/src/rtl/sae_drain.v",
    "build/eco/src/rtl/sae_expander.v",
    "build/eco/src/rtl/sae_icg.v",
    "build/eco/src/rtl/sae_ingress.v",
    "build/eco/src/rtl/sae_issue.v",
    "build/eco/src/rtl/sae_lane.v",
    "build/eco/src/rtl/sae_parking.v",
    "build/eco/src/rtl/sae_ram_park_data.v",
    "build/eco/src/rtl/sae_ram_park_tag.v",
    "build/eco/src/rtl/sae_ram_stage.v",
    "build/eco/src/rtl/sae_regs.v",
    "build/eco/src/rtl/sae_reset_sync.v",
    "build/eco/src/rtl/sae_scoreboard.v",
    "build/eco/src/rtl/sae_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sae_tb",
    "files": [
      "build/eco/src/tb/sae_model.sv",
      "build/eco/src/tb/sae_traffic.sv",
      "build/eco/src/tb/sae_link_sender.sv",
      "build/eco/src/tb/sae_drain_sink.sv",
      "build/eco/src/tb/sae_reg_master.sv",
      "build/eco/src/tb/sae_port_checks.sv",
      "build/eco/src/tb/sae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hotline",
      "+test=opcodes",
      "+test=fpspecial",
      "+test=park,parkpeak",
      "+test=flush,overrun",
      "+test=backpressure",
      "+test=regs",
      "+test=reset_core,reset_regack",
      "+test=reset_portalive,reset_reg",
      "+test=reset_both",
      "+test=epochs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/sae_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sae_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
