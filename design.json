{
  "top": "sennar_gfw",
  "files": [
    "rtl/gfw_pkg.sv",
    "rtl/gfw_ahb_slave.sv",
    "rtl/gfw_arbiter.sv",
    "rtl/gfw_async_fifo.sv",
    "rtl/gfw_buffer.sv",
    "rtl/gfw_can_power.sv",
    "rtl/gfw_can_queue.sv",
    "rtl/gfw_can_rx.sv",
    "rtl/gfw_can_tx.sv",
    "rtl/gfw_clock_gate.sv",
    "rtl/gfw_clock_monitor.sv",
    "rtl/gfw_counter_bank.sv",
    "rtl/gfw_decision_bound.sv",
    "rtl/gfw_dma_pipe.sv",
    "rtl/gfw_eth_port.sv",
    "rtl/gfw_eth_rx.sv",
    "rtl/gfw_filter.sv",
    "rtl/gfw_hold_list.sv",
    "rtl/gfw_payload_ports.sv",
    "rtl/gfw_regs.sv",
    "rtl/gfw_release.sv",
    "rtl/gfw_reset_sync.sv",
    "rtl/gfw_round_robin.sv",
    "rtl/gfw_slot_pool.sv",
    "rtl/gfw_sram_256x32.sv",
    "rtl/gfw_sram_512x32.sv",
    "rtl/gfw_supervisor.sv",
    "rtl/gfw_switch_tx.sv",
    "rtl/gfw_sync.sv",
    "rtl/gfw_unpacker.sv",
    "rtl/sennar_gfw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_can",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sennar_gfw_tb",
    "files": [
      "tb/sennar_gfw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=resets",
      "+test=formats",
      "+test=filter",
      "+test=supervision",
      "+test=queues",
      "+test=stops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gfw_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "decision_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
