{
  "top": "hxe",
  "files": [
    "rtl/hxe_clock_gate.sv",
    "rtl/hxe_sync.sv",
    "rtl/hxe_reset_sync.sv",
    "rtl/hxe_sram_link_data.sv",
    "rtl/hxe_sram_link_last.sv",
    "rtl/hxe_sram_reorder_data.sv",
    "rtl/hxe_sram_reorder_tag.sv",
    "rtl/hxe_sram_staging.sv",
    "rtl/hxe_tx_in.sv",
    "rtl/hxe_project.sv",
    "rtl/hxe_link_fetch.sv",
    "rtl/hxe_link_load.sv",
    "rtl/hxe_cmul.sv",
    "rtl/hxe_premul.sv",
    "rtl/hxe_tx_frame.sv",
    "rtl/hxe_rx_deframe.sv",
    "rtl/hxe_reorder.sv",
    "rtl/hxe_rx_rebuild.sv",
    "rtl/hxe_apb_regs.sv",
    "rtl/hxe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hxe_tb",
    "files": [
      "tb/hxe_tb_reference.sv",
      "tb/hxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=misses",
      "+test=loads",
      "+test=parity",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=limits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hxe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hxe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_premul_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
