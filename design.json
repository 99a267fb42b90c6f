{
  "top": "sae",
  "files": [
    "rtl/sae.v",
    "rtl/sae_bank.v",
    "rtl/sae_drain.v",
    "rtl/sae_expander.v",
    "rtl/sae_icg.v",
    "rtl/sae_ingress.v",
    "rtl/sae_issue.v",
    "rtl/sae_lane.v",
    "rtl/sae_parking.v",
    "rtl/sae_ram_park_data.v",
    "rtl/sae_ram_park_tag.v",
    "rtl/sae_ram_stage.v",
    "rtl/sae_regs.v",
    "rtl/sae_reset_sync.v",
    "rtl/sae_scoreboard.v",
    "rtl/sae_sync.v"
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
      "tb/sae_model.sv",
      "tb/sae_traffic.sv",
      "tb/sae_link_sender.sv",
      "tb/sae_drain_sink.sv",
      "tb/sae_reg_master.sv",
      "tb/sae_port_checks.sv",
      "tb/sae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hotline",
      "+test=opcodes",
      "+test=fpspecial",
      "+test=park",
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
  "model": "tb/sae_model.sv",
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