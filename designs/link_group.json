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
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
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
