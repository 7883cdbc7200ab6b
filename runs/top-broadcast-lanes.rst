Top: broadcast lanes and a clean global route
==============================================

The previous run placed the top with the partition abstracts at 709 ps, but its
global route overflowed: 2,883 tracks with the broadcast alone and 84,467 with
every net (design review finding R9).

Cause
-----

The placement picture showed the repeaters of all 1,088 broadcast nets packed
into the central channel. The repair steps had buffered each net along its
pins, and every pin lies on an inner edge, so about 9,800 repeaters stood in
the channel and the trunks followed them. With the broadcast alone the channel
ran at 93 to 95% of its free tracks while the M6 bands over the partitions
stayed at 55% and the link-edge strips under 10%::

   cut      region      spine    other   supply      use
   1        bands         466        0      848      55%
   1        channel       660        0      701      94%
   1        strips         72        0      688      10%

With every net the channel went to 101-103% and the bands to 96-99%, because
542 to 584 other nets crossed each cut. Those were channel logic spread over the
die, which is the subject of the record on the channel regions.

Fix
---

``flow/sunangel_fe/spine_repeaters.tcl`` now builds the broadcast before global
placement. Each net is cut into one segment per partition column, and one
repeater (``BUFx6f_ASAP7_75t_L``) in each 6 um column channel drives the next
column outward from the spine register's own, so a net has three repeaters and
the top 3,264. The repeaters of a net stand at the height of its lane, so the
trunk runs straight along it. The lanes are the eight M6 bands (68 nets each),
the central channel (244) and the two link-edge strips (150 each). Drops from a
band or a strip reach the pins on M7 over the partition. The segments are
dont_touch, band nets are held to M6 and M7 and the others to M4 to M7 by the
router's per-net layer command, which estimates after placement also follow.
The strips at their planned 6 um were enough, so the fallback of widening them
was not used.

Two faults showed up on the way. The stock timing repair after placement reset
no dont-use list, so thin cells and hold buffers came back there
(``flow/sunangel_fe/repair.tcl`` sets it). The partitions stood off the track
grid, which the global route does not see (record on partition pin access).

Results
-------

===========================================  ==========  ==========  ==========
Global route with the partition abstracts    before      lanes       final
===========================================  ==========  ==========  ==========
broadcast repeaters                          9,800       3,264       3,264
overflow, broadcast alone (tracks)           2,883       5           0
overflow, every net (tracks)                 84,467      17,117      0
placed WNS (ps)                              +28.0       +32.5       +16.9
===========================================  ==========  ==========  ==========

"Lanes" is the first run with lanes and layers (bands and channel only), and
"final" the placement of the last run, with the strips as lanes, the channel
regions and the partitions on the track grid.

Broadcast demand and free tracks at each cut just inside partition columns 1
to 3, final placement. Spine counts the broadcast nets whose horizontal route
guides cross the cut in that region, other the remaining nets. Supply is the
M2, M4 and M6 tracks not covered by a partition obstruction or a supply wire.

====  ========  ===============  ===============  ========
Cut   Region    Broadcast alone  Every net        Supply
                spine (use)      spine + other
====  ========  ===============  ===============  ========
1     bands     451 (53%)        544 + 35 (68%)   848
1     channel   315 (45%)        256 + 240 (71%)  701
1     strips    348 (51%)        301 + 39 (49%)   688
2     bands     476 (56%)        545 + 7 (65%)    848
2     channel   301 (43%)        246 + 264 (73%)  701
2     strips    327 (48%)        301 + 13 (46%)   688
3     bands     506 (60%)        581 + 9 (70%)    848
3     channel   365 (52%)        311 + 167 (68%)  701
3     strips    243 (35%)        219 + 10 (33%)   688
====  ========  ===============  ===============  ========

A net whose guides cross a cut in two regions counts in both, so the spine
column adds up to a little more than 1,088.

Not settled here
----------------

The router's own estimate still finds 14.5% of the die above what detailed
routing can fill, up to 165% in the band nearest the channel at (195, 86) um.
Only detailed routing settles that. The cut figures come from
``make top-grt``, which routes the placed database. After the clock tree the
flow's own global route starts at 1 to 18 tracks of overflow, most at the
crossbar slice of bit 30 in column 0, where the drops of all lanes meet the
pins (record on the clock tree).
