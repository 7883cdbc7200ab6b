Top: broadcast lanes in wider link-edge strips, first clean route
=================================================================

The top's first detailed route (top-first-detailed-route) stopped with 191,672
violations in the central channel. This run found where the channel's tracks
went, moved most of the channel's broadcast lanes into link-edge strips widened
from 6 to 9 um, and took the top through detailed routing, a timing ECO on the
routed database, fill and the GDS merge. Slacks rest on the partition's timing
views and on the SRAMs' typical-only models, so they are estimates.

Cause
-----

The violations were counted by region and layer from the router's report, and
the wire of every net crossing the channel was summed from the routed DEF of
that attempt:

=======  ===============  ================  ================  ===============
Layer    Channel supply   Channel's own     Register-driven   Channel lane
         (um of track)    logic (um)        segments (um)     (um)
=======  ===============  ================  ================  ===============
M4       110,290          49,348            11,952            24,626
M6       82,718           35,633            27,669            27,535
=======  ===============  ================  ================  ===============

M6 in the channel was asked for 115% of its tracks and M4 for 79%. Besides the
channel lane's 244 nets, the segment that each spine register drives over its
own column ran along the channel to the column channels instead of in its band
or strip, because the global router counted the channel's M4 and M6 with no
reserve. The rest is the channel's own cells (20,844 of them). Of the 73,940 M6
shorts, 40,000 lay on the one M6 track next to each row of partition pins.

Fix
---

Two trials from the same placement inputs, each through detailed routing:

==========================  ========  ========  ==================  ==================
Trial                       Strips    Channel   Router's crowded    Detailed route
                                      lane      share of the die
==========================  ========  ========  ==================  ==================
before                      6 um      244 nets  14%, up to 169%     191,672, stopped
9 um strips, 240 each       9 um      64 nets   10%, up to 153%     0 after 9 rounds
12 um strips, 272 each      12 um     none      5%, up to 154%      12 at the die's
                                                                    north edge
==========================  ========  ========  ==================  ==================

The 9 um strips were kept: they route clean and keep the outline at 2.37:1,
while 12 um strips give 2.30:1 and left 12 violations between port pins and
the edge rail. The global router now takes a quarter of the channel's M4 and M6
capacity away (``flow/sunangel_fe/global_route.tcl``), so that the register
segments follow their lanes.

On the first clean route 56 repeater inputs and partition pins missed the
320 ps slew limit by up to 264 ps, all on the segment that a strip net's spine
register drives: about 300 um from the channel to both column channels, 165 um
of it on M4. Each strip net's register now drives its own column's partition
pins and one ``BUFx6f`` in the strip over that column, which drives the lane
both ways (``flow/sunangel_fe/spine_repeaters.tcl``). That left 3 pins over
the limit, by at most 4%, and the router's crowded share fell to 4.8% of the
die, at most 147%.

Routed top
----------

The router closed in 9 rounds with no violation. The timing ECO on the
routed database (``tools/routed_repair.tcl``) started from -40.8 ps setup and
-6.3 ps hold on its own extraction and kept three rounds. The gate after
routing, on a fresh extraction one corner a session, reads::

   sunangel_fe routing drc: 0 violations pass
   sunangel_fe slack setup/slow: -4.7 ps open, listed as sunangel_fe:slack:setup/*
   sunangel_fe slack hold/slow: +35.8 ps pass
   sunangel_fe slack hold/fast: +9.4 ps pass

The four setup misses are transmit outputs of the column 3 partitions, whose
clock is held about 100 ps late so that the broadcast into them meets timing
(+4.8 ps there). The two directions share one clock offset, so neither can gain
from it without the other losing.

What failed or was not checked
------------------------------

The first whole sign-off run of the top stopped in its netlist checks: 508 nets
of the clock trunk and of the new strip trunks had the name of a cell, which
Verilog does not allow. They were renamed, and the top was routed again from
placement with the same settings. The figures above are from the run before
the renaming.
