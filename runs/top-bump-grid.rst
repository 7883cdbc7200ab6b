Top: the grid from the bumps
============================

The top's first whole sign-off run (top-first-signoff) read a static drop of
11.97% on VDD and 10.26% on VSS against 1.6%, and its 16 um M9 bump pads broke
the deck's 2 um M9 width (M9.W.5). This run rebuilt the grid above M6, fixed
how the SRAMs' power is counted and took the hot spots out of the channels and
strips. The drop came down to about 2.3%, but the broadcast into the end
columns lost setup, and neither is closed.

SRAM power
----------

The kit's fake SRAM views carry placeholder energies, 1.345 pJ per clock edge,
and some leakage: 38.8 mW per partition. Sign-off adds the specification's
2.0 mW per deskew FIFO and 0.3 mW per slot table on top, so the partition read
69.4 mW and the block 602 mW. Sign-off now reads the two SRAMs from views that
make writes from the kit's Liberty with the power groups taken out
(``flow/macro_power_view.py``), and the partition's whole run, recorded,
reads 30.7 mW with 8.7 mW in the SRAMs (review row I10). Its own drop stayed
at 0.356% and 0.366%, since its worst node is a clock buffer whose current
does not depend on the SRAMs.

Grid
----

==============================  ==================================  ===========================================
Part                            Before                              Now
==============================  ==================================  ===========================================
M9                              1.6 um at 50 um                     2 um every 3.125 um, rails alternating
M8                              1.6 um at 12.5 um                   2 um every 3.125 um, rails alternating
Bump pads                       16 um M9 square                     7 M9 bars of 2 um over 20.75 um
M5                              0.12 um at 5.4 um                   0.216 um at 2.7 um
M6 in the column channels       at the quarter boundaries           at the height of each partition pin pair
Strip repeaters at a channel    240 in one 12 um window             60 in each of four 12 um windows
==============================  ==================================  ===========================================

With M8, M9 and the bar pads alone, sign-off's IR check read 4.30% on VDD and
4.62% on VSS at the broadcast repeaters in the channel between columns 1 and
2 (``signoff run --only ir`` on that layout)::

   fail drop/VDD: 4.2957 % (at most 1.6), 30.1 mV at spine_band_s1_link12_data25_gap1 (230.526, 82.35)
   fail drop/VSS: 4.6164 % (at most 1.6), 32.3 mV at spine_band_s4_link19_data4_gap1 (230.85, 17.82)

The repeaters there draw up to 5 W/mm2 of channel, and a strip's 240
repeaters at each column channel stood in one 12 um window, about 14 W/mm2.
Their current went through the small M5 to M6 vias, over a milliamp each.
The last three rows of the table answer that. Between runs we estimated the
drop on placed databases with the layout tool's own solver; those estimates
are not records.

Results
-------

The layout of commit 759fa6c went through a whole sign-off run
(``runs/signoff-sunangel_fe.txt``)::

   fail setup/func/SS: -0.09008 ns (at least 0), g_channel[3].u_spine.spine_data[102]$_DFF_P_/QN
        to u_group0/bcast_data[486]; 70 of 20142 endpoints miss, by 1.613 ns in all
   fail drop/VDD: 2.2927 % (at most 1.6), 16 mV at u_group7 (400.221, 143.493)
   fail drop/VSS: 2.2627 % (at most 1.6), 15.8 mV at u_group2 (288.477, 47.853)
   fail pending/rule/M9.W.5: nothing fails under the pending row sunangel_fe:drc:rule/M9.W.5: remove the row

==========================  =====================  =====================
Figure                      top-first-signoff      top-bump-grid
==========================  =====================  =====================
Power at the workload       602.3 mW               294.2 mW
IR drop, VDD / VSS          11.97% / 10.26%        2.29% / 2.26%
M9 width at the pads        13 markers             none
Setup, slow corner          +4.8 ps                -90.1 ps
Hold, fast corner           +10.2 ps               +9.8 ps
Checks passed               27                     26, with DRC failing
                                                   only on the stale row
==========================  =====================  =====================

The M9.W.5 row has been removed from the pending list. The router left no
violation, and the flow's own timing after the routed ECO reads -91.4 ps at
the slow corner, +10.1 ps hold at the fast one.

What failed or went unchecked
-----------------------------

- Sign-off draws a partition's current at the middle of each of its M6 supply
  pins, and the pins carry it up to 5 um to the next M7 strap of their net:
  the worst nodes are the partitions' middles (16.0 mV on VDD at u_group7),
  while the channel cells read about 9.4 and 10.2 mV. M7 straps of each rail
  over each partition column's middle started the timing repair at -152 ps
  with 90 pins over their limits, against -125 ps and 61 without them, and
  were taken out again.
- The broadcast into column 0 from column 3 through the north strip lost
  about 50 ps per strip segment: the routes took more M5 and more vias, and
  the dense M8 above adds about 14 ps on the worst path (measured by taking
  M8 and M9 out of a copy of the database and extracting again).
- A trial with the platform's M5 (0.12 um at 5.4 um) and all else as here
  started the routed timing repair at -51.7 ps instead of -125 ps. Sign-off's
  slack and IR checks on that layout (``--only ir,slack``, not kept) read
  -2.6 ps of setup on 2 endpoints, +7.4 ps of hold, and 2.29% on VDD at the
  partitions' middles and 2.40% on VSS at a channel repeater (230.526,
  112.86). The M5 width is the trade between the two misses.
