{
  "top": "loksa_bf",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/tie_cell.v",
    "rtl/sram_512x32.v",
    "rtl/west_rx.v",
    "rtl/turn_writer.v",
    "grade100/rtl/turn_buffer.v",
    "rtl/beam_sequencer.v",
    "grade100/rtl/coef_bank.v",
    "grade100/rtl/phase_unit.v",
    "rtl/phasor_table.v",
    "grade100/rtl/complex_mac.v",
    "rtl/beam_lane.v",
    "grade100/rtl/east_tx.v",
    "rtl/ahb_port.v",
    "rtl/cdc_bridge.v",
    "grade100/rtl/control_regs.v",
    "rtl/loksa_bf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loksa_bf_tb",
    "files": [
      "tb/loksa_bf_model.sv",
      "tb/loksa_bf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=ahb",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+2",
      "+test=late_reset +verilator+rand+reset+2 +verilator+seed+8",
      "+test=faults",
      "+test=scale",
      "+test=dr1",
      "+test=zone"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/loksa_bf_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/loksa_bf_100.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
