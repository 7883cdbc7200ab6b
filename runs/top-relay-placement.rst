Top: placing the broadcast relays
=================================

The relay stage gives every broadcast net a second top register near the middle
of the die. This run placed the 1,088 relays with their drivers and repeaters
and judged each placement by the top's global route with the partition
abstracts (``make top-grt``): the overflow of the route of every net, the
demand and supply at each cut by layer, and every broadcast hop's delay at the
slow corner against the 400 ps hop limit. It took eleven placements to reach a
route without a gcell edge short of tracks. The last one puts the band nets'
relays in the channels between columns 0 and 1 and between 2 and 3, not
between columns 1 and 2, and that departs from the revised plan.

First placements
----------------

The first placement followed the plan: 68 nets in each M6 band, 64 in the
central channel and 240 in each strip, every relay in the middle (band
relays between columns 1 and 2 at their band's height, strip relays in their
strip, channel relays in the channel), and the spine registers' first hops
left free for the timing repair to buffer::

   [INFO GRT-9038] Overflow: 16686 tracks on 8879 gcell edges, 985 edges short of tracks.

Nearly all of it lay in the central channel over the east end of column 1 and
the west end of column 2. Three things met there: the first hops of every net
from columns 1 and 2, on their way to the relays; the band nets' branches,
which left their bands for the channel's M6 where their pins lie close to it;
and the spine registers of columns 1 and 2 themselves, which placement pulled
towards the relays at the middle, together with the repair buffers on their
first hops. The cut reports also showed that the plan's count of 1,088 nets at
the middle cut holds only at the relays themselves. Just beside them every
lane carries all 1,088 branches and the first hops arriving from that side,
up to 1,632 nets.

==============================================================  ===========
Change                                                          Overflow
==============================================================  ===========
plan: 68 per band, 64 channel, 240 per strip                    16,686
60 per band, 272 per strip                                      15,795
56 per band, 88 channel, 276 per strip, strips on M2 to M7,     13,373
band first hops from columns 1 and 2 held to their band
every spine register's first hop held, spine registers          8,858
``SDFHx4``
60 per band, 16 channel, 296 per strip                          4,304
band first hops on M4 to M7, strip relays over 120 um,          3,849
dense M5 from the channel between columns 0 and 1 to the one
between 2 and 3
no channel nets, 304 per strip, channel M4 cut by a tenth       2,693
and M6 by half in the router
64 per band, 288 per strip                                      2,163
channel M6 cut by nine tenths                                   6,198
==============================================================  ===========

Holding the spine registers' first hops mattered most: placement then kept
each spine register beside its partition's aligned port instead of drawing it
towards the middle. Cutting the channel's M6 in the router to keep the band
nets in their bands made the channel's own drops and taps overflow, so that
step was taken back.

Detailed route of the middle placement
--------------------------------------

The best of these placements (2,163 tracks) went through the clock tree and
detailed routing anyway, to see whether the router could absorb it. It could
not::

   [WARNING DRT-9910] 4968 violations are left after 9 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (7387 to 6149 in 16 passes).

The violations (mostly end-of-line keep-outs and shorts on M4, M6 and M2) lay in
the strips beside the relay and trunk windows (3,028), in the bands over
columns 1 and 2 next to the channel between them (1,469) and in the central
channel (384). The timing repair after it was stopped.

A review of the revised specification, by a reviewer who was given only the
requirements and the specification, reached the same result on paper (review
row T1): just west of the middle channel the bands carry all 512 branches and
the first hops of columns 0 and 1, 768 nets on 844 tracks, and just beside the
strip relay windows a strip carries 432 of its 522 tracks before the relays'
own pin access. It proposed the two fixes that the last placements take.

Band relays at the outer column channels
----------------------------------------

A band net's relay now stands in the column channel on its source's side: nets
from columns 0 and 1 between columns 0 and 1, nets from columns 2 and 3 between
columns 2 and 3, at the band's height. Its two drivers reach the columns on
either side, and one repeater in each further column channel drives the next
column out. Every net still passes one spine register and one relay on its
way to every partition. The relays now sit 112 um from the middle of the die.
The longest band hop, from a relay between columns 2 and 3 to the far end of
column 0, is about 330 um of band, against about 220 um with the relays in the
middle. A strip net's relay stays in the middle, and its trunk repeater for
columns 1 and 2 now stands beside the relay, in twelve windows of 12 um
(144 um in all), so that its first hop drops straight in.

==============================================================  ===========
Change                                                          Overflow
==============================================================  ===========
band relays at the outer channels, strip trunks beside the      164
relays
two drivers a band relay, ``BUFx12f`` repeaters in the column   101, no
channels                                                        edge short
relays ``SDFHx4``                                               see below
==============================================================  ===========

The relays became ``SDFHx4`` too, since a small relay's QN took 173 ps with its
two ``INVx11`` drivers on it (placed timing, -17.9 ps), and the route then
ended with 140 tracks over on 139 gcell edges, 19 of them short, against 85 on
the first full pass. As placed every hop met the hop limit (worst 293 ps, a
strip net from its relay to the far row); on global-route wires 34 of the
9,792 hops were over 400 ps, the worst at 473 ps.

Routing and the timing repair
-----------------------------

That placement went through the clock tree, global routing with its timing
repair and detailed routing, which ended with no violation. The routed
timing repair then first routed late long nets again on faster layers, which
took the broadcast out of its lanes: on the middle placement that pass left
4,412 violations and 1,587 open connections before its first round. The
repair now skips that pass, and the routed top reads::

   [INFO RCX-0910] Routed: setup slack -78.391, total -1217.164, hold slack -112.177, pins at or over limits 1004.
   [INFO RCX-0911] Round 1 kept: setup slack -123.894, total -397.776, hold slack 5.101, pins at or over limits 5.
   [INFO RCX-0911] Round 2 kept: setup slack 14.850, total 0.000, hold slack 5.102, pins at or over limits 0.
   [INFO RCX-0911] Round 3 kept: setup slack 15.534, total 0.000, hold slack 5.092, pins at or over limits 0.

The slew and load misses (1,004 pins) were the broadcast's segments and the
spine registers' held first hops. The hold miss was on the scan inputs of the
ring stop and the monitors. Every round was routed with no violation left.

=============================  ==================  =====================  ==================
Figure                         First full pass     Relays in the middle   Relays as built
=============================  ==================  =====================  ==================
Global route overflow          85                  2,163                  140
Detailed route violations      0                   4,968                  0
Worst hop as placed            (single hop)        320 ps                 293 ps
Flow setup after the ECO       -91.4 ps            not reached            +15.5 ps
Flow hold after the ECO        +10.1 ps            not reached            +5.1 ps
=============================  ==================  =====================  ==================

The slacks are the repair's own, on its extraction at the slow and fast
corners.

Sign-off
--------

The first whole sign-off run of this layout stopped at once: 288 first-hop
nets bore the names of their repeaters, and sign-off's netlist reader refuses
a net named like a cell. They were renamed, and the layout came out the same.
The second run (layout of commit 45ef0a0) passed every slack item, and failed
the slew limit
on ten pins of the test-mode tree (0.41 ns against 0.32), which the timing
repair left alone while ``test_mode`` was under case analysis. The repair
now sees that tree, with its paths false, and the next layout (commit e4c451b)
passed the electrical check, with +32.6 ps of setup at the slow corner and
+3.9 ps of hold at the fast corner. Its run was stopped after these checks, with
this line from the IR check::

   fail drop/VSS: 1.994 % (at most 1.6), 14 mV at spine_band_s3_link18_data6_gap2 (342.522, 37.8)

VDD passed with 1.50% at the middle of ``u_group7``. The worst VSS node is a
band repeater in the channel between columns 2 and 3, 3.5 um from the only VSS
strap on M7 in that channel, where the band relays and their repeaters now
stand. The two relay channels got M7 straps of both rails across their width,
four in each, and sign-off's IR check on that layout read 1.02% on VDD and
1.43% on VSS (``--only ir``, its own output folder). The repair then reached
+41.1 ps of setup and +5.1 ps of hold, and the layout went to a whole sign-off
run (run signoff-sunangel_fe).

==================================  ====================  ==================  ====================
Figure                              Layout of 45ef0a0     Layout of e4c451b   Layout of 1c519c9
==================================  ====================  ==================  ====================
Setup at SS, sign-off               pass                  +32.6 ps            see signoff-sunangel_fe
Hold at FF, sign-off                pass                  +3.9 ps             see signoff-sunangel_fe
Slew and load                       10 pins over          pass                see signoff-sunangel_fe
IR drop, VDD and VSS                not reached           1.50% and 1.99%     1.02% and 1.43%
==================================  ====================  ==================  ====================
