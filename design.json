{
  "top": "spr_recon",
  "files": [
    "rtl/spr_clock_gate.v",
    "rtl/spr_reset.v",
    "rtl/spr_rf_1r1w.v",
    "rtl/spr_rf_fifo.v",
    "rtl/spr_intake.v",
    "rtl/spr_vector.v",
    "rtl/spr_sram_sp.v",
    "rtl/spr_store.v",
    "rtl/spr_litwin.v",
    "rtl/spr_beat.v",
    "rtl/spr_issue.v",
    "rtl/spr_addrgen.v",
    "rtl/spr_wbb.v",
    "rtl/spr_align.v",
    "rtl/spr_merge.v",
    "rtl/spr_outq.v",
    "rtl/spr_pipe.v",
    "rtl/spr_csr.v",
    "rtl/spr_axil.v",
    "rtl/spr_recon.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "spr_tb",
    "files": [
      "tb/spr_model.sv",
      "tb/spr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=overlap,overlap_store",
      "+test=narrow",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=errors,unready_edge",
      "+test=latency,left_rows",
      "+test=workload",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/spr_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_left_luma_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}