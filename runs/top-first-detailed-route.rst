Top: first detailed route
=========================

The top went into detailed routing from the global route of the run with the
column taps and the later end-column clocks (setup -45.0 ps on the recheck, no
overflow). The router gave up after its first round, so there is no routed
database, no GDS with the partition GDS merged and no sign-off run of the top
yet.

What the router reported
------------------------

::

   [INFO DRT-0199]   Number of violations = 350200.
   [INFO DRT-0199]   Number of violations = 191672.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short              773      0    680      0  11996      0   7380      0  73940      0   7357

The router's own summary, which names the crowded places and why it stopped,
is kept with the other router excerpts in ``tools/top_route_excerpts.txt``.

Of the 73,940 shorts on M6, 69,000 lie between y = 85 and 100 um, which is the
central channel (86.73 to 98.73 um) and the partition pin rows on both sides of
it. Almost all are between nets of the top, not against the partition
abstract. The whole route took 96 s, because the router stops on a start this
far off.

Diagnosis
---------

The global route counts no overflow, but it counts the channel's M4 and M6
with no reserve (``flow/sunangel_fe/global_route.tcl``), and its own summary
already said that detailed routing could not fill it, with demand up to 169%
of what detailed routing fills near (156.2, 85.5) um (same excerpts).

The channel carries the 244 nets of the broadcast's channel lane, the channel
logic with its 3,800 hold buffers, and every partition pin on the inner edges.
With a reserve of 0.4 on M4 and M6 inside the channel alone, the same global
route ends with congestion (GRT-0115), so the channel is short of tracks and
not only of a better route.

What was not done
-----------------

No fix was tried. The channel is at its limit of 12 um, so the tracks must come
from moving nets out of it: the channel lane's share of the broadcast into the
strips and bands, fewer hold buffers (most sit on the monitors' gated branches,
which arrive up to 100 ps late), or logic moved into the west channel. The GDS,
the sign-off run of the top and the figures after routing are not available.
The partition's own whole sign-off run was still going at the time, so the
levels check was not reached either.

==========================  ==============  ==============  ==========
Stage                       setup (ps)      violations      overflow
==========================  ==============  ==============  ==========
global route, recheck       -45.0                           0
detailed route, first pass                  350,200
detailed route, stopped                     191,672
==========================  ==============  ==============  ==========
