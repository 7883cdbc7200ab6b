Summary registers as a functional ECO on release 1.2's top
==========================================================

Release 1.3's change (link summary registers and the new ``ID`` value) was
made on release 1.2's routed top of each grade, with the partitions as
released. The figures here come from the working checkout's builds of commit
9c0a0d3 and the commits before it, whose start matched release 1.2's hashes
(run release-1.2-start). The clean-checkout runs of 9c0a0d3 built the same
ECO layouts byte for byte (final DEF of both grades) and gave the same sign-off
and report figures; their check lines are in ``runs/signoff-*_summary*.txt``.

Patch
-----

``flow/summary/derive_patch.py`` simulated the routed top before fill and the
changed RTL's synthesis on 5,122 patterns over 9,934 shared cut points, and
compared 5,808 registers whose cones have at most 20 inputs over every input
value as well. That found the two registers whose change only a summary
address shows (``monitor_req_valid`` and ``reg_rsp_valid``), which the random
patterns had missed. Every reused net was shown equal over all values of its
inputs.

=====================================  ==============  ==============
Figure                                 1.41 GHz        1.5 GHz
=====================================  ==============  ==============
changed registers                      48              48
cells of the patch                     419             436
routed nets reused                     702             708
  of them through a new inverter       11              14
cells added in all (frozen check)      481             498
cells of the start resized or moved    0               0
cells left without load                255             259
nets routed again by the ECO           1,214           1,236
nets whose wiring differs (frozen)     4,407           4,968
largest move in legalization           8.6 um          5.7 um
=====================================  ==============  ==============

The 48 registers are the 16 response bits of the last group's monitor, the
four summary bits of each other monitor, and ``reg_rsp_rdata[0]``,
``reg_rsp_rdata[1]``, ``monitor_req_valid`` and ``reg_rsp_valid`` in the
register block. Synthesis of the changed RTL regrouped the monitors' read
multiplexers, so no routed net carries its new partial products and their
cones were copied (119 OA332 cells at 1.5 GHz among them). The old read
multiplexers of those registers, 255 and 259 cells, are left in place without
load, since the ECO keeps every cell of the start. A resubstitution on each
register's old next state was tried (the old D net joined with one new gate):
it applied to 4 registers only and took the patch to 424 cells added and 238
left without load at 1.5 GHz, and was not taken.

Timing of the patch
-------------------

=============================================  ==============  ==============
Attempt, slow corner, the flow's extraction    1.41 GHz        1.5 GHz
=============================================  ==============  ==============
new cells as synthesized, no repair            -               -530.6 ps
repair on placement estimates, 30 ps margin    -24.9 ps        -36.4 ps
80 ps margin, then repair on extracted wires   +9.9 ps         +15.1 ps
=============================================  ==============  ==============

The synthesized cones come with the sizes of ideal wires, and routed nets
that the patch reuses took up to 16 new loads each on their old drivers (an
address register's output took 11). The first repair on
placement estimates buffered 424 untouched routed nets whose estimate came
near a limit, so the repair now holds every cell of the start from sizing and
every net that the patch did not touch from buffering. The routed wires of the
new cells then read up to 66 ps slower than their estimate, so the repair
before routing aims 80 ps past zero and a second repair on extracted wires at
both corners (``tools/summary_repair.tcl``) takes the ECO's own cells and nets
to their target. At 1.5 GHz it left one pin 3% over its slew limit in its own
extraction (``_26210_/A``, a spine register's net that the ECO does not touch),
which sign-off's electrical check passes.

Listed paths
------------

The paths from the ring stop's request registers and the monitors through
``top_registers`` to the response and monitor request registers, and the
monitors' own read paths (``make summary-targets``, the flow's extraction
without sign-off's derate):

====================================  ======================  ======================
Worst slack                           1.41 GHz, before/after  1.5 GHz, before/after
====================================  ======================  ======================
register block, setup at SS           +43.3 / +29.0 ps        +83.2 / +70.2 ps
monitors, setup at SS                 +98.9 / +22.3 ps        +94.6 / +24.7 ps
register block, hold at FF            +37.8 / +38.5 ps        +32.6 / +20.0 ps
monitors, hold at FF                  +54.0 / +54.0 ps        +53.0 / +53.8 ps
====================================  ======================  ======================

Every listed path keeps 20 ps of setup at SS and 10 ps of hold at FF, the
ECO's targets. The worst after the ECO are ``reg_rsp_rdata[0]`` and
``g_channel[0].u_monitor.monitor_rsp_rdata[2]`` at 1.41 GHz, and
``reg_rsp_rdata[1]``, ``g_channel[7].u_monitor.monitor_rsp_rdata[13]`` and,
for hold, ``monitor_req_valid`` at 1.5 GHz.

Top against release 1.2
-----------------------

Sign-off of the top on these builds (the same layouts that the clean-checkout
runs rebuild):

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Grade, check
     - release 1.2
     - release 1.3
   * - 1.41 GHz, setup at SS
     - +31.7 ps, ``reference_select[3]`` to ``reference_age[11]`` in the
       last group's monitor
     - +31.2 ps, ``u_reset.core_rst_n[0]`` to
       ``u_master.link_rx_enable[11]``
   * - 1.41 GHz, hold at FF
     - +4.7 ps, scan hop from ``spine_data[32]`` (column 3) to
       ``spine_data[59]`` (column 2)
     - +4.8 ps, scan hop from ``spine_data[57]`` (column 3) to
       ``spine_data[47]`` (column 2)
   * - 1.5 GHz, setup at SS
     - +8.6 ps, ``scan_in[52]`` to ``u_group6/scan_in[4]``
     - +9.3 ps, the same path
   * - 1.5 GHz, hold at FF
     - +2.0 ps, scan hop from ``spine_data[105]`` (column 5) to
       ``u_registers.reg_rsp_rdata[3]``
     - +1.5 ps, the same path

The partitions are release 1.2's, and so are their worst paths: at 1.41 GHz
+15.9 ps setup (``bcast_data[779]`` to a crossbar lane register) and +12.7 ps
hold (a scan hop into the ring stop), at 1.5 GHz +12.3 ps setup and +0.3 ps
hold (``bcast_data[79]`` to ``u_crossbar.g_slice[15].u_slice.lane_q[2]``).

The 1.5 GHz hold path ends on the scan input of a response register beside
the ECO's cells, and its 0.5 ps loss comes with the router's new wiring
around them. Power stays at 310.1 and 329.1 mW, and the top's static drop at
1.567% (1.41 GHz) and 1.785% (1.5 GHz, limit 1.8%).

Sign-off's frozen check passed at the top with ports, placement, clock tree,
pins and outline kept (0 changes in each) and goals of no cell moved or
removed, and at the partition with all nine kinds kept. The start is the
routed top before fill, so no filler was removed, and the check does not count
the fill placed after the ECO. Its equivalence check proved the final top
netlist against the changed RTL's synthesis, and its RTL check against the
changed RTL. The four planted faults failed the bench (faults check, 4 of 4).

Picture
-------

``runs/summary-registers-eco.png`` and ``runs/summary-registers-eco_1500.png``
(``make summary-picture``) show the top with the ECO's cells in green: the
monitors' cells along the central channel beside each partition, and the
register block's near the middle of the die.

Hand-off views
--------------

The hand-off folders of the clean-checkout runs of release 1.2 (d97d967) and
release 1.3 (9c0a0d3) were compared file by file, at both grades with the same
outcome:

========================================  ==================================================
Views                                     Against release 1.2
========================================  ==================================================
top LEF                                   byte for byte the same (sha256 40722b3b...27d7e9
                                          at both grades)
top bump map, grid and outline scripts    the same
top DEF, GDS, database, netlists,         changed by the ECO
Liberty, SPEF, IR results
top SDC of both modes                     the same constraints; the header names the commit
                                          and the mean clock arrival (603.9 to 605.1 ps at
                                          the slow corner, 1.5 GHz)
partition DEF, database, netlists, LEF,   byte for byte the same
Liberty, SPEF, IR results, grid script
partition GDS                             the same but for the dates in its header
partition SDC                             the same but for the commit in its header
========================================  ==================================================

The first ``make signoff`` of each clean checkout stopped during the top's
sign-off when the machine's disk filled with the build folders of earlier
sessions. Those folders were deleted and ``make signoff`` was called again in
the same checkouts: nothing was rebuilt, and both levels were signed off again
from the start, with every own check and the hand-off after them (58 and
59 minutes).
