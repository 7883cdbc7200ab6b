Top: channel logic beside its partitions
========================================

The monitor and spine logic of each partition belongs in the central channel
beside it (design review finding R10), but the previous placement had spread
it over the strips and the column channels, and 542 to 584 non-broadcast nets
crossed each cut between partition columns. An earlier try with region
constraints cost 316 to 658 ps and was removed.

Cause
-----

Three things pulled the logic away.

The scan swap ties each flop's SI to ``scan_en`` until the chains are stitched.
Timing-driven global placement buffered that net for fanout, and each buffer
then pulled its handful of flops together whatever their logic. One such net
held spine flops of partitions 2 and 3 and monitor flops of partition 7, all
placed in the column channel at (343, 50) um::

   SE net2774: rebuffer2774/Y@343,60 g_channel[3].u_spine.spine_marker[0]/SI@345,50
      g_channel[2].u_spine.spine_data[79]/SE@343,55 g_channel[7].u_monitor...hec_count[14]/SE@343,49

With that gone, the placement density of 0.6 still pushed whole monitors out
of the 12 um channel into the column channels and strips, since they hang on
their partition by only a few pins.

Synthesis keeps only register names, so a region that names registers leaves
their gates free. That is the likely reason for the earlier loss: the gates of
a fenced register stayed wherever the placer put them.

Fix
---

- ``flow/sunangel_fe/floorplan.tcl`` leaves SI open and ``scan_en`` untouched
  until the stitch after global placement.
- The top's placement density is 0.80.
- ``flow/sunangel_fe/channel_regions.tcl`` makes one inclusive region for each
  partition column over the central channel. A gate joins a column when every
  register that it feeds is one of that column's registers. The monitors'
  read-back ORs and the repair buffers stay free.
- Placement leaves dont_touch nets out of its wire lengths, so the inverter
  that drives each broadcast net drifted away from its spine register, 165 of
  1,088 as far as the strips (placed WNS -127.6 ps). Those drivers now join
  their register's region.

============================================  =========  ==========  =========  =========
Registers outside the central channel          before     SI open     density    regions
============================================  =========  ==========  =========  =========
monitor (2,760)                                2,544      1,713       1,007      0
spine (1,088)                                  449        552         196        0
============================================  =========  ==========  =========  =========

Tried and dropped
-----------------

A region for the west logic (ring master, host bridge, ring stop, reset control,
and in a first form also the servo, sequencer and top registers) cost up to
120 ps after placement. The one-cycle reset paths from the west channel to the
far columns missed, and so did paths inside the servo, which was pulled between
the west channel and the monitors::

   u_servo.above$_DFF_P_/D                     646.4  766.8 -120.4 (VIOLATED)
   g_channel[3].u_feed.group_rst_n$_DFF_P_/D   651.8  736.7  -84.8 (VIOLATED)

The west logic is therefore left to timing-driven placement. Releasing
``test_mode`` and ``scan_en`` from case analysis in the layout, so that the
shift paths would get hold repair, cost 95 to 150 ps on the ring stop's reset
path, and was dropped as well. ``scan_en`` still gets its buffer tree (141
buffers for 4,836 pins), but hold on the shift paths is left to sign-off.

Results
-------

=====================================  ========  =========  =========  =========
Placed at the slow corner              before    regions    strips,    final
                                                            drivers
=====================================  ========  =========  =========  =========
WNS (ps)                               +28.0     +32.5      +13.2      +16.9
TNS (ps)                               0         0          0          0
non-broadcast nets at the cuts         542-584   228-321    215-272    186-314
=====================================  ========  =========  =========  =========

The final column is repaired at two corners, slow and fast, and its hold slack
after placement is +16.0 ps.
