Top: clock trunk with a tap per column
======================================

The top's tree reached its registers between 273 and 587 ps, and on global-route
wires setup fell to -196 ps. This run found the cause of that spread, replaced
the tree with a balanced trunk to one tap per partition column, and brought the
global route to within 45 ps of the clock. All figures rest on the partition's
timing views and the SRAMs' typical-only models, so they are estimates.

Cause
-----

The central channel is covered by the four inclusive column regions that keep
the channel logic beside its partitions. The tree builder legalizes every clock
buffer it places, and those it finds already placed, outside any region whose
group they don't belong to. So the whole tree stood in the 6 um channels between
columns and in the west channel, and its leaf nets ran back along the central
channel to the registers. We saw it with our own trunk: buffers set down at
x = 46, 92, 138 and 184 um in the central channel came out of
``clock_tree_synthesis`` at::

   clock_spine_1     10.21   91.26
   clock_spine_2    119.29   95.04
   clock_spine_3    120.69   92.34
   clock_spine_4    231.34   99.36

which is the west channel and the first two column channels. A tree of the
registers alone, with the partition pins taken off, was no better (610 to
800 ps after the tree, 825 to 1,270 ps on global-route wires), since its
buffers were pushed out of the channel in the same way.

Fix
---

``flow/sunangel_fe/clock_tree.tcl`` now removes the column regions before the
tree, since they have served placement by then. It builds the trunk by hand
from the clock port: up the west channel into the central channel, east to the
middle of the die, then as a one-dimensional H-tree to the quarter points and
to one tap at each column's partition clock pins, with a buffer at most every
50 um. Every tap is the same number of buffers and microns from the port. Each
tap drives its two partition clock pins through one buffer and the column's
registers through another, and the tree builder grows trees only below the
register buffers, the clock gates' outputs and the ring clock
(``tools/top_clock_tree.tcl``). Registers go to the nearest tap by x, and the
west channel's logic to column 0.

After the tree, ``flow/sunangel_fe/clock_repair.tcl`` reads the partition's
insertion delay from the max_clock_tree_path of its slow view (192 ps at the
pin's slew) and puts ``BUFx2`` delay cells ahead of each column's register
buffer until the registers lead the partition pins by that much::

   Column 1: registers 144.1 ps after the partition pins, insertion 192.1 ps
   Column 1: registers 172.4 ps after the partition pins, insertion 192.1 ps
   Column 1: registers 196.7 ps after the partition pins, insertion 192.1 ps

With the spread gone, what was left on global-route wires was the broadcast
into the end columns, which crosses two or three column spans through
``BUFx6f`` repeaters. The repeaters are now left to the repair from the tree on
(their nets stay held), and the repair runs at its highest effort and goes on
closing the endpoints within reach once the worst is out of reach
(``tools/top_repair.tcl``). Freeing the broadcast nets too
took 1,165 buffers at global route and came out worse, and so did buffering
only their first segments (the hold buffers' detours took the final route to
-224 ps), so both were dropped.

The end columns' partitions then get a later clock on purpose. On global-route
wires their broadcast inputs missed by 57, 31 and 79 ps (columns 0, 2 and 3)
while their outputs to the spine kept 70, 46 and 38 ps. Two, two and four more
delay cells ahead of their partition pins share that out:

=========  ==========  ==========  =============  ==============
Column     inputs      outputs     clock pin      delay cells
=========  ==========  ==========  =============  ==============
0          -45.0       +46.6       534 ps         2
1          +16.5       +88.3       484 ps         0
2          +17.6       +40.5       527 ps         2
3          -11.6       +7.2        579 ps         4
=========  ==========  ==========  =============  ==============

Slacks at the partition pins (ps), slow corner, after the final incremental
global route. Hold at those pins keeps 59 ps or more.

Results
-------

Clock arrivals on global-route wires (slow corner, before the skew on the end
columns), against the committed tree:

=====================================  ===================  ===================
Sinks                                  stock tree           trunk and taps
=====================================  ===================  ===================
partition clock pins                   228 to 270 ps        482 to 496 ps
spine registers                        427 to 617 ps        662 to 691 ps
monitor registers (gated)              latest               661 to 795 ps
=====================================  ===================  ===================

Setup and overflow at each step. The flow's figure is the repair's own at the
end of the global-route stage; the recheck times the written database after
its last incremental route, at the slow corner:

==========================================  ===========  ===========  ==========  ==========
Run                                         flow (ps)    recheck      TNS (ps)    overflow
==========================================  ===========  ===========  ==========  ==========
stock tree (committed)                      -196.2                    -48,369     1
trunk and taps                              -150.1       -172.5       -41,576     1
repeaters sized, broadcast nets free        -103.0                    -36,783     10
repeaters sized                             -90.3        -114.5       -30,176     2
repeaters sized, high effort                -88.5        -91.9        -2,789      1
end columns 1 and 2 cells later             -59.5        -79.4        -1,157      0
end columns 2, 2 and 4 cells later          +9.4         -45.0        -141        0
==========================================  ===========  ===========  ==========  ==========

After the tree the last run reads -6.1 ps of setup (TNS -22.6 ps, on a
transmit port of column 3) and +10.0 ps of hold, with 3,333 hold buffers, and
the global route adds 460. Most of them sit on the monitors' gated branches,
which arrive up to 100 ps after the ungated registers of their column.

Detailed routing was started from the last row, whose recheck is 10 ps past
the -35 ps that we set as the bar for it, because the flow's own figure meets
the clock and detailed routing has given 20 to 45 ps back elsewhere. It did
not close (see the record of the first detailed route), so no figure after
routing exists.

Not checked
-----------

The skew on the end columns is judged at the slow corner only, and sign-off's
check of clock arrivals at port registers may count the partition pins.
The gated monitor branches are not balanced to the rest of their column.
