{
  "top": "btb_top",
  "files": [
    "rtl/btb_pkg.sv",
    "rtl/btb_clock_gate.sv",
    "rtl/btb_sram.sv",
    "rtl/btb_mem_collar.sv",
    "rtl/btb_slice_group.sv",
    "rtl/btb_slice_lookup.sv",
    "rtl/btb_slice_queue.sv",
    "rtl/btb_slice.sv",
    "rtl/btb_prefill_decode.sv",
    "rtl/btb_prefill_form.sv",
    "rtl/btb_prefill_merge.sv",
    "rtl/btb_prefill_outbuf.sv",
    "rtl/btb_prefill.sv",
    "rtl/btb_top_pkg.sv",
    "rtl/btb_top_axi.sv",
    "rtl/btb_top_bist.sv",
    "rtl/btb_top_pred_queue.sv",
    "rtl/btb_top_pred_port.sv",
    "rtl/btb_top_steer.sv",
    "rtl/btb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "btb_tb",
    "files": [
      "model/btb_model_pkg.sv",
      "tb/btb_fault_pkg.sv",
      "tb/btb_tb_pkg.sv",
      "tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=bist",
      "+test=resets",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi",
      "+test=redirects",
      "+test=exits",
      "+test=refill",
      "+test=burst",
      "+test=wake",
      "+test=select"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/btb_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "btb_slice",
    "btb_prefill"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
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
