{
  "top": "sunangel_fe",
  "files": [
    "rtl/sunangel_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/deskew_ram.sv",
    "rtl/lib/slot_table_ram.sv",
    "rtl/top/ring_stop.sv",
    "rtl/group/frame_phase.sv",
    "rtl/group/word_aligner.sv",
    "rtl/group/deskew_fifo.sv",
    "rtl/group/link_column.sv",
    "rtl/group/slot_table.sv",
    "rtl/group/crossbar_slice.sv",
    "rtl/group/transmit_stage.sv",
    "rtl/group/crossbar.sv",
    "rtl/group/memory_bist.sv",
    "rtl/group/group_registers.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/group/link_group.sv",
    "rtl/top/async_fifo.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/ring_bridge.sv",
    "rtl/top/ring_master.sv",
    "rtl/top/top_registers.sv",
    "rtl/top/frame_sequencer.sv",
    "rtl/top/pi_servo.sv",
    "rtl/top/group_feed.sv",
    "rtl/top/spine_slice.sv",
    "rtl/top/broadcast_relay.sv",
    "rtl/top/link_monitor.sv",
    "rtl/top/group_monitor.sv",
    "rtl/top/sunangel_fe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sunangel_tb",
    "files": [
      "model/sunangel_model_pkg.sv",
      "model/sunangel_model.sv",
      "tb/bench_pkg.sv",
      "tb/link_sender.sv",
      "tb/ring_host.sv",
      "tb/tx_checker.sv",
      "tb/sunangel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 37,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=receive +seed=2",
      "+test=swap",
      "+test=servo",
      "+test=resets",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "link_group",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sunangel_fe/config.mk",
    "sdc": [
      "constraints/sunangel_fe.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
