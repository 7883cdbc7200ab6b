Top: first whole sign-off runs
===============================

The routed top of run top-strip-lanes went through whole sign-off runs. The
first ones found five faults, each fixed before the next run. Timing at the
top rests on the partition's timing views and on the SRAMs' typical-only
models, so its slacks are estimates.

Faults and fixes
----------------

The netlist checks (rtl, structure, crossings, equiv, power and IR) stopped on
the first run with::

   ERROR: Cannot add cell `\clock_column0_1' because a signal with the same
   name was already created

The clock trunk's scripts and the new strip trunk repeaters gave a net the name
of its driving cell, 508 times, which Verilog does not allow. The trunk's nets
now end in ``_out``, and a strip trunk's net is named as its home column's
segment. The same 508 nets were reported without parasitics.

The other findings of the runs on the renamed layout::

   fail unlisted/func: 4 crossings with no [[crossing]] entry:
        u_reset.u_core_in_ring_sync.sync_rst_n (ring_clk) to
        u_reset.u_ring_cleared_sync.first_stage (clk), ...
   fail drop/VDD: 28.002 % (at most 1.6), 196 mV at
        spine_band_s2_link24_data8_gap1 (230.58, 57.51)
   fail drop/VSS: 27.923 % (at most 1.6), 195 mV at
        spine_band_s3_link20_data10_gap1 (230.58, 42.66)
   fail slew/func/SS: 1 pins over; worst spine_band_n3_link7_data7_gap1/A
        0.3206 ns (at most 0.32)
   fail setup/func/SS: -0.004589 ns (at least 0),
        g_channel[3].u_spine.spine_data[4]$_DFF_P_/QN to u_group0/bcast_data[388]

==========================  ============================================================
Finding                     Fix
==========================  ============================================================
Crossings                   Each domain's synchronized resets are ANDed with its cleared
                            flag into the level that the other domain's two-flop
                            synchronizer takes. They join that synchronizer entry's
                            sources in ``signoff/sunangel_fe.toml``.
IR drop, 28%                The broadcast repeaters in the channels between columns drew
                            their current through M5 from the strips and the central
                            channel, up to 40 um away. Each such channel now has an M7
                            strap of each rail and M6 straps at the quarter boundaries of
                            each partition row (``flow/sunangel_fe/pdn.tcl``).
Slew, 4 pins then 1         The routed ECO may now buffer and size the lanes' held nets,
                            and keeps 5% of each slew limit in hand.
Setup, -4.6 ps              The routed ECO aims at 15 ps of setup margin instead of 5, since
                            its own extraction read the broadcast about 10 ps better than
                            sign-off.
==========================  ============================================================

With the channel straps the placement and the route moved, and the router's
database started the ECO at -83.2 ps on a strip net into column 0. The ECO
ended at -8.4 ps in the flow's own timing, on four transmit outputs of the
column 3 partitions, with no pin over a limit (``tools/top_eco_excerpts.txt``
holds the earlier route's lines).

Whole run on the final layout
-----------------------------

The whole run on the layout of commit 141b77e (``runs/signoff-sunangel_fe.txt``)
ends with 27 checks passed and two failed::

   fail drop/VDD: 11.974 % (at most 1.6), 83.8 mV at u_group7 (400.221, 143.493)
   fail drop/VSS: 10.255 % (at most 1.6), 71.8 mV at u_group3 (400.221, 47.853)
   fail rule/M9.W.5: 13 of 'Max. width of M9 : 2000nm' at (125.00, 75.00) ...
   SIGNOFF FAIL sunangel_fe (not signed off): 27 passed; failed: ir, drc

==============================  ==================  ==================
Figure                          First run           Final run
==============================  ==================  ==================
Setup slack, slow corner        -4.6 ps             +4.8 ps
Hold slack                      (passed)            +10.2 ps
Pins over the slew limit        4                   0
Static IR drop, VDD / VSS       28.0% / 27.9%       12.0% / 10.3%
Power at the workload's peak    -                   602.3 mW
==============================  ==================  ==================

The drop is now worst at the supply pins of the column 3 partitions. The
analysis's segment currents show where it is lost: one 1.6 um M8 strap under a
bump carries up to 32 mA of that bump's 48 mA, and single M7 straps up to
16 mA, at 0.40 ohm a square on M7 to M9. At 602 mW on 0.088 mm2 (6.8 W/mm2)
the grid above M7 must carry far more. The second failure is in the same
grid: the 16 um M9 bump pads break the deck's M9 maximum width of 2 um, so
each pad must be built from bars.

A trial with M8 straps of 2.0 um at a 6 um pitch (from 1.6 um at 12.5 um) and
M9 straps of 12 um (from 1.6 um) was routed from the same placement inputs and
analysed the same way (``signoff run --only ir,routing``)::

   fail drop/VDD: 4.127 % (at most 1.6), 28.9 mV at spine_band_s1_link27_data6_gap1 (230.526, 82.35)
   fail drop/VSS: 4.0369 % (at most 1.6), 28.3 mV at spine_band_s1_link26_data8_gap1 (230.526, 82.62)
   fail shorts: 1 shorts: VDD to VSS on M9 at 31.000 25.000 um

So the upper straps were most of the drop, and with them several times stronger
the worst node moves back to the repeaters in the channels between columns.
The trial's M9 straps break the same width rule and one touched a pad of the
other rail, so it was not kept.

The grid above M7 is the next work: pads as bars of at most 2 um, M8 and M9
straps of at most 2 um at a much smaller pitch, and M7 tapped from M8 every
few microns.
