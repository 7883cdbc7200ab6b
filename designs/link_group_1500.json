{
  "top": "link_group",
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
    "rtl/group/link_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sunangel_tb",
    "files": [
      "rtl/lib/sync_bit.sv",
      "rtl/lib/reset_sync.sv",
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
      "rtl/top/sunangel_fe.sv",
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
    ],
    "instance": "dut.u_group0"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/link_group/config.mk",
    "sdc": [
      "constraints/link_group.func.sdc"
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
