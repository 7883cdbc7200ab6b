Top: clock tree and the global route after it
=============================================

With the partition's views written from its routed database, the top went
through the clock tree and the flow's global route. Detailed routing was not
started, because setup at global route is still 196 ps short. All figures rest
on the partition's timing views and the SRAMs' typical-only models, so they are
estimates.

Noise cures
-----------

The first global route after the tree stopped at a setup slack of -1,045 ps.
The router's design repair had buffered nets for crosstalk over the
partitions, which no limit asks for, and named the broadcast repeaters among
the pins it meant to protect::

   [INFO RSZ-0038] Inserted 23360 buffers in 19020 nets.

The broadcast lane hook now turns these cures off (``tools/spine_layers.tcl``).
The same repair then put 912 buffers into 904 nets.

Clock spread
------------

The stock tree reaches the partition clock pins at 228 to 270 ps and, by the
partitions' insertion delay of 155 to 200 ps, should reach the channel
registers at about 420 ps. It reaches them at 427 to 617 ps, the monitor
registers behind their clock gates latest. Broadcast paths launch from the late
end, so they lose up to 180 ps::

   g_channel[5].u_spine.spine_data[62]$_DFF_P_/CLK    603.2  clock network delay
   u_group7/clk                                        261.8  clock network delay
   u_group7/bcast_data[702]                                   -71.7 (VIOLATED)

Smaller leaf clusters helped: the leaf slew fell from 146 to 61 ps. On global
routes the spread grows, because wires between tree levels reach 300 to 440 ps
of slew. Holding the clock nets to M5 to M7 at global route
(``flow/sunangel_fe/global_route.tcl``) brings every arrival about 100 ps
earlier but leaves the spread:

The variants below were built on one placement, before the placement's
routability mode was restored:

=========================================  ==========  =========  =============
Clock tree, setup after the tree           WNS (ps)    TNS (ps)   hold buffers
=========================================  ==========  =========  =============
stock clusters of 64                       -71.7       -2,445     2,167
clusters of 20 within 20 um                -49.7       -1,799     2,866
clusters of 12 within 12 um                -23.8       -168       1,198
clusters of 8 within 10 um                 -26.1       -742       1,047
trunk with a tap per column                -135.0      -20,470    3,878
=========================================  ==========  =========  =============

The trunk ran from the clock pin to the middle of the central channel and split
as an H-tree into one tap at each column's partition clock pins, with a fifth
tap for the west logic, and the tree builder worked below the taps. Each tap's
own tree spread its registers over 50 to 112 ps and the west tap came 300 ps
early, so it was removed. On global routes, a skew bound of 20 ps, a buffer
distance of 30 um, larger trunk buffers, higher effort and an allowance of
60 ps of useful skew each left the spine registers' clock spread over 300 ps or
more.

Results
-------

The last run, with leaf clusters of 12 and the clock held to M5 to M7 at
global route:

=====================================  ==========  ==========  =========  ==========
Stage                                  WNS (ps)    TNS (ps)    hold (ps)  overflow
=====================================  ==========  ==========  =========  ==========
placed                                 +16.9       0           +16.0      0
clock tree, placement wires            +12.8       0           +9.1
global route, after repair             -196.2      -48,369     +0.8       1
=====================================  ==========  ==========  =========  ==========

The tree reaches the top's registers at 273 to 587 ps and needs 1,895 hold
buffers. On global routes 934 endpoints miss setup, the broadcast into the far
columns worst::

   u_group7/bcast_valid[21]                              -196.152

The global route after the tree starts with 1 to 18 tracks of overflow,
most of it at the pins of crossbar bit 30 in column 0, where drops of every
lane meet.

Not done
--------

Detailed routing, the GDS merge with the partition GDS and every sign-off check
beyond the early one are not run. The next step is a clock structure that
holds the channel registers within about 40 ps of each other on routed wires,
with the west logic balanced to them.
