Top: partition pins off the track grid
======================================

Before the first detailed route of the top we asked the router whether the
placed database would route. It would not: none of the 10,948 partition pins
had an access point, the first of them::

   DRT-0073 No access point for u_group0/reg_out_data[2] (link_group)

The router put it down to pins that lie on no track of their layer, or that
fixed metal shuts in.

The global route does not look at pin access, so none of the earlier runs
showed it.

Cause
-----

The partition pins sit on M3 and M5 tracks of the partition, at 0.009 +
0.036 n and 0.012 + 0.048 n um from its origin. The top has the same track
offsets from its own origin, so a partition pin lands on a top track only where
the partition's x is a multiple of both pitches. The columns stood at 12.000,
123.786, 235.572 and 347.358 um, on neither grid for three columns and off the
M3 grid for the first.

We also suspected the abstract, whose obstructions cover each occupied layer
over the whole block, pins included. A copy with windows cut in its M3 and M5
obstructions at the pins did worse than the unchanged abstract once the
partitions were on the grid (table below), so the abstract was kept as it is.

Fix
---

``flow/sunangel_fe/macros.tcl`` rounds each column's x to a multiple of
0.144 um, where both grids meet: 11.952, 123.840, 235.584 and 347.328 um. The
channels change by less than 0.08 um and all stay within 12 um.

==========================================  ==============  =============
Partitions, abstract                        pins without    access points
                                            access point
==========================================  ==============  =============
columns as before, abstract as written      10,948
columns as before, windows at the pins      8,616           43,492
on the grid, windows at the pins            2,576
on the grid, abstract as written            0               50,464
==========================================  ==============  =============

The first row is from the router's check of the placed database, the others
from its pin access step on the placed DEF, with the partitions moved in the
session. The first grid rounded up, which made the west channel 12.10 um wide.
The floorplan check caught it, and the columns are now rounded to the nearest
multiple.
