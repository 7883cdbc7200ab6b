Partition: FIFO pin access
==========================

The first two runs of the partition past placement, with the chains stitched
and the new clock tree, stopped in routing at the deskew FIFOs.

Cause
-----

In the first run global routing found no access point on any pin of the four
FIFOs::

   [ERROR DRT-0073] No access point for g_column\[0\].u_column.u_fifo.u_ram.u_macro/rdata_out[0]
   (fakeregfile_128x64). 630 pins have none ...

The FIFOs stood on the core's south edge at y = 0.54 um. Their pins are on
M4, whose tracks lie at 0.012 + 0.048 n um, so a pin row starting at a y that
is not a multiple of 0.048 um lies between tracks. The slot tables, at
38.88 um, happened to be on the grid.

With the FIFOs at y = 0.576 um the partition routed globally (24 tracks of
overflow on 22 edges, none short), but detailed routing gave up with 210
violations, all at the west edge of the FIFO in column 1::

   Violations left: 110 Metal Spacing on M4, 50 Short on M4, 32 Lef58EolKeepOut on M4, 7 Short on M5, ...
     23 at ( 44.50 26.02 ) - ( 44.60 27.20 ): an obstruction takes the tracks
     17 at ( 44.50 1.33 ) - ( 44.60 2.66 ): pins or wires hemmed in by obstructions or supply wires

and extraction in the final report refused the shorts
(``RCX-0577 45 faults of the layout``). That FIFO sat at x = 44.496 um, where
an M5 track (0.012 + 0.048 n) runs through the middle of its 24 nm pins. The
router then took each pin up to M5 on that one track and the pins, 0.144 um
apart, collided. The other three FIFOs had a track beside or at the edge of
their pins and routed clean.

Fix
---

``flow/link_group/macros.tcl`` now puts every macro's y on the M4 pitch, and
every FIFO's x at 0.594 + 0.432 k um, the phase of the column-0 FIFO against
both the sites and the M5 tracks (0.432 um is eight sites and nine M5
tracks). The FIFOs moved 0.036 um up and up to 0.38 um west.

Results
-------

=======================  ==================  =====================  ==================
Figure                   FIFOs at y 0.54     y on M4, x as placed   y and x on grid
=======================  ==================  =====================  ==================
stage reached            global route        final report           GDS
pins without access      630                 0                      0
global route overflow    (not routed)        24 tracks, 22 edges    1 track, 1 edge
router violations        (not routed)        210                    0
WNS, flow estimate       -18.9 ps (tree)     -14.9 ps (global)      -13.6 ps (global)
=======================  ==================  =====================  ==================

The slack figures are the flow's own, on estimated wires, and are not
sign-off's. The FIFOs now stand 0.036 um above the core edge, on the first M4
track, which the floorplan check accepts.
