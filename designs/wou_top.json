{
  "top": "wou_top",
  "files": [
    "rtl/wou_pkg.sv",
    "rtl/wou_sync.sv",
    "rtl/wou_rstsync.sv",
    "rtl/wou_afifo.sv",
    "rtl/wou_ingress.sv",
    "rtl/wou_admit.sv",
    "rtl/wou_seqtrk.sv",
    "rtl/wou_holdq.sv",
    "rtl/wou_ddrport.sv",
    "rtl/wou_park.sv",
    "rtl/wou_chan.sv",
    "rtl/wou_icg.sv",
    "rtl/wou_sram.sv",
    "rtl/wou_order.sv",
    "rtl/wou_barrier.sv",
    "rtl/wou_freelist.sv",
    "rtl/wou_bankctl.sv",
    "rtl/wou_apb.sv",
    "rtl/wou_clkctl.sv",
    "rtl/wou_fabric_stage.sv",
    "rtl/wou_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "nclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "nrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wou_tb",
    "files": [
      "tb/wou_ref.sv",
      "tb/wou_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering +verilator+rand+reset+2",
      "+test=allpark",
      "+test=errors +verilator+rand+reset+2",
      "+test=backpressure +verilator+rand+reset+2",
      "+test=mrst",
      "+test=nrst",
      "+test=prst",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=gates +verilator+rand+reset+2",
      "+test=apb",
      "+test=directed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/wou_ref.sv",
  "macros": [
    "fakeram_256x128",
    "wou_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wou_top/config.mk",
    "sdc": [
      "constraints/wou_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
