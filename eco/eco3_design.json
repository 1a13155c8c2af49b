{
  "top": "scarban_bist",
  "files": [
    "build/eco3/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scarban_bist_tb",
    "files": [
      "build/eco3/src/model/scarban_model.sv",
      "build/eco3/src/tb/page_buffer.sv",
      "build/eco3/src/tb/array_controller.sv",
      "build/eco3/src/tb/apb_master.sv",
      "build/eco3/src/tb/scarban_bist_tb.sv"
    ],
    "inc": [
      "build/eco3/src/tb"
    ],
    "data": [
      "build/eco3/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=repair +verilator+rand+reset+2 +verilator+seed+2",
      "+test=latency+map_reads +verilator+rand+reset+2 +verilator+seed+3",
      "+test=stalls+reset_cycles_rw +verilator+rand+reset+2 +verilator+seed+4",
      "+test=resets+reset_traffic +verilator+rand+reset+2 +verilator+seed+5",
      "+test=full_branch+full_reads+full_reset +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_sweep+reset_cycles_start_map +verilator+rand+reset+2 +verilator+seed+7",
      "+test=apb_errors+revision+apb_reset_status +verilator+rand+reset+2 +verilator+seed+8",
      "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=random +seed=3 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=4 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco3/src/model/scarban_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
