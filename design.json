{
  "top": "nqe_top",
  "files": [
    "rtl/nqe_pkg.sv",
    "rtl/nqe_arb.sv",
    "rtl/nqe_cfg.sv",
    "rtl/nqe_ch_out.sv",
    "rtl/nqe_chunk_plan.sv",
    "rtl/nqe_clkgate.sv",
    "rtl/nqe_cpl.sv",
    "rtl/nqe_cqctx.sv",
    "rtl/nqe_ctx_pipe.sv",
    "rtl/nqe_db_decode.sv",
    "rtl/nqe_db_rx.sv",
    "rtl/nqe_dd_out.sv",
    "rtl/nqe_fetch.sv",
    "rtl/nqe_ram_ctx.sv",
    "rtl/nqe_ram_slot.sv",
    "rtl/nqe_ram_stage.sv",
    "rtl/nqe_ram_wstate.sv",
    "rtl/nqe_rdq.sv",
    "rtl/nqe_return_path.sv",
    "rtl/nqe_rret.sv",
    "rtl/nqe_rst_sync.sv",
    "rtl/nqe_sqctx.sv",
    "rtl/nqe_sqe_mover.sv",
    "rtl/nqe_stage.sv",
    "rtl/nqe_sync.sv",
    "rtl/nqe_walk_ctl.sv",
    "rtl/nqe_walker.sv",
    "rtl/nqe_wrq.sv",
    "rtl/nqe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "db_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "db_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nqe_tb",
    "files": [
      "tb/models/nqe_sram_report_pkg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/nqe_tb_pkg.sv",
      "tb/nqe_tb_hostmem.sv",
      "tb/nqe_model.sv",
      "tb/nqe_tb_scoreboard.sv",
      "tb/nqe_tb_axi.sv",
      "tb/nqe_tb_axi_check.sv",
      "tb/nqe_tb_backend.sv",
      "tb/nqe_tb_doorbell.sv",
      "tb/nqe_tb_tests.sv",
      "tb/nqe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=prp,list_response,list_response_split,stale_walk",
      "+test=sgl,early_end,sgl_drain,sgl_drain:2",
      "+test=errors,db_burst,db_coalesce,db_cfg_read,db_forward",
      "+test=arb,class_order,class_split,arb_burst,arb_burst_ratio,arb_turn",
      "+test=cqfull,park_join,park_stall,park_retry,park_retry_other,park_pass,retry_turn,retry_pass +cycle_limit=120000",
      "+test=msix,msix_meet",
      "+test=reset",
      "+test=order,sqe_stream,urgent_stream:1,urgent_stream:2",
      "+test=rate",
      "+test=list_rate:1,list_rate:4,list_rate:7",
      "+test=virus"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/nqe_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nqe_func.sdc"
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
