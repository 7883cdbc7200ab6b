Static IR drop
==============

Sunangel-FE is fed from 18 VDD and 18 VSS bumps spread over its whole
footprint. The current comes down from the bump pads on M9 through the M8 and
M7 straps to the partitions' M6 straps and the channel grid, and inside each
partition on through M6, M5 and the followpin rails to the cells. The block
must hold its static drop to 3.0% of the supply on each rail at 1.25 times its
peak power, counted from the pads to the cells.

Peak power and the factor of 1.25
---------------------------------

Peak power is the testbench's sustained workload, in which every link runs at
full rate with random payload and the crossbar is reconfigured in every slot.
Sign-off takes the activity of that run and analyses the grid at the power it
gives, so its figures are drops at peak, not at 1.25 times peak.

The static analysis turns each cell's power into a current drawn from its
supply and solves the grid's resistor network for the voltage at every node.
The network is linear and its resistances do not depend on the current. When
every current grows by a factor k, every node's drop therefore grows by exactly
k, and the worst node stays where it is. We scale the sign-off figures by 1.25
instead of running the analysis again. The limit at peak is then
3.0% / 1.25 = 2.4%.

Shares of the two levels
------------------------

Each level is analysed on its own. A partition is fed with ideal supplies at
its M6 pins, and the top is fed at its bumps with each partition's current
drawn at those pins. A cell inside a partition therefore sees the top's drop at
the partition's pins plus the partition's own drop, so the two levels' limits
must add up to the block's.

=========  ===============================  ==============  =======  =================
Level      Path                             At 1.25 x peak  At peak  At peak, 0.70 V
=========  ===============================  ==============  =======  =================
Top        bump pads to the partition pins  2.0%            1.6%     11.2 mV
Partition  M6 pins to the cells             1.0%            0.8%     5.6 mV
Block                                       3.0%            2.4%     16.8 mV
=========  ===============================  ==============  =======  =================

The top gets two thirds of the limit because it carries the whole block's
current, eight partitions and its own logic, from 18 bumps per rail across M9,
M8 and M7. A partition carries one eighth of it over short straps. The sign-off
configuration of each level holds its share at peak as its IR limit (1.6% at
the top and 0.8% in the partition), so that sign-off judges each level against
the figure that this budget gives it.

Adding the worst node of each level overstates the block's drop a little,
because the top's worst node need not lie at the pins of the partition whose
cell is worst. We keep the sum as it is, since it errs on the safe side.

The partition's figures
~~~~~~~~~~~~~~~~~~~~~~~

The routed partition's sign-off run analyses its grid at the typical corner
(0.70 V) with the workload's power of 30.2 mW (run signoff-link_group). The
SRAMs count at the specification's 2.0 mW per deskew FIFO and 0.3 mW per slot
table: sign-off adds these figures to whatever power an SRAM's view holds, and
it reads the SRAMs from views that keep the kit's timing and drop its
placeholder energies, which would add 38.8 mW per partition.

====  =================  ==================  =====  ======================================
Rail  Drop at peak       Drop at 1.25 x      Share  Worst node
====  =================  ==================  =====  ======================================
VDD   2.71 mV, 0.387%    3.39 mV, 0.484%     1.0%   ``clkbuf_leaf_27_clk``, (75.6, 72.63)
VSS   2.71 mV, 0.388%    3.39 mV, 0.485%     1.0%   ``clkbuf_leaf_27_clk``, (75.6, 72.36)
====  =================  ==================  =====  ======================================

On VSS, for example, 2.71 mV of 700 mV is 0.388% at peak, and 1.25 times that
is 0.485%, less than half of the partition's share.

The top's figures
~~~~~~~~~~~~~~~~~

The top's sign-off run feeds each rail at one point on each of the seven M9
bars of its 18 bump pads, and draws each partition's 30.2 mW at the
partition's M6 supply pins, at the middle of each pin (run
signoff-sunangel_fe, block power 303 mW).

====  =================  ==================  =====  ===============================================
Rail  Drop at peak       Drop at 1.25 x      Share  Worst node
====  =================  ==================  =====  ===============================================
VDD   9.48 mV, 1.35%     11.9 mV, 1.69%      2.0%   ``u_group7``, (400.221, 143.493)
VSS   10.2 mV, 1.45%     12.7 mV, 1.81%      2.0%   a spine register of column 3 in the central
                                                    channel, (376.569, 100.98)
====  =================  ==================  =====  ===============================================

On VDD the worst nodes are the middles of the partitions in column 3, which
lie 35 um from the four nearest bumps. On VSS the middle of ``u_group3`` reads
9.9 mV, and the central channel's registers in column 3 a little more. With
the partition's drop added, the block reaches 2.18% on VDD and 2.30% on VSS at
1.25 times peak against 3.0%.

In the layout before this one (run top-relay-placement), VSS dropped 1.98%
against VDD's 1.50% over straps that looked alike. Three faults in the grid
script made the difference, and run top-ir-balance gives the trials that
found them. M8 had its straps' centers on the bump grid like M9, so each pad
had four VDD straps and three VSS ones under it, and M8 carries the current
sideways to the partitions. The dense M5 pairs were written as two one-net
straps, of which the layout tool kept only the VDD one. The nearest VSS strap
to the middle of ``u_group3`` stood 1.38 um off it, while the rule placed a
strap only where none stood within 1.5 um.

The top's grid
~~~~~~~~~~~~~~

Each level of the top's grid was sized from the current that it carries at
the workload's peak. The block draws 303 mW, 433 mA per rail at 0.70 V,
from 18 bumps of each rail, so a bump carries about 24 mA and each of its
seven bars about a seventh of that.

=============  =====================================  ==================================================
Layer          Straps                                 Sized by
=============  =====================================  ==================================================
M9             2 um every 3.125 um, rails             a bump's current spreads over the straps under its
               alternating, and bump pads of seven    pad; one feed point a bump read 2.7% of drop, the
               2 um bars                              bars and a point on each 1.3% (first full pass)
M8             1.9 um at a 5.882 um pitch, rails      the partitions' current, about 43 mA each, crosses
               alternating, 8.5 pitches between       up to 50 um of M8 and M9 to the nearest bumps of
               bump rows, so that each pad has four   its rail; each rail needs the same number of M8
               straps of each rail under it           straps under its pads, since M8 carries it sideways
M7             0.544 um, a pair every 10.8 um,        each partition M6 pin carries a few milliamps to
               straps of both rails beside every      the next M7 strap of its rail at 1.3 ohm/um; beside
               partition's middle, and in every       each middle a strap of each rail within 0.7 um and
               column channel                         a second on the other side within 1.7 um
M6             0.288 um across the column channels    the channel cells' current reaches an M7 strap
               at every partition pin pair, two       through M5 and at most a few um of M6
               in each strip and in the central
               channel
M5             0.216 um pairs every 5.4 um, every     the repeaters, drivers and relays draw up to
               2.7 um from 24 um west of the          5 W/mm2; at 0.12 um every 5.4 um the small M5 to
               channel between columns 0 and 1 to     M6 vias under them carried over a milliamp each
               24 um east of the one between 2 and
               3, over the middles of the outer
               columns and in the west channel
=============  =====================================  ==================================================

M8 is about as dense as before (1.9 um every 2.941 um against 2 um every
3.125 um). A sparser M8 would ease the coupling to the broadcast on M7 below
it, but the relay stage gave the broadcast the margin that M8 cost it (about
14 ps on the first grid), and no trial with a sparser M8 was run on the
relayed top.

The 1.5 GHz grade
-----------------

The faster grade runs the same grid. Because the drop is linear in the
current, we can check it from the 1.41 GHz figures before any run. The block's
peak grows from 303 to about 328 mW (6% from the clock, a little from SLVT
leakage, and the SRAMs at 2.13 and 0.32 mW), which is 468 mA a rail instead
of 433 mA, 8% more. Scaled by that, the top's 1.45% on VSS becomes about
1.57% and the partition's 0.39% about 0.42%, well inside the grade's shares at
the peak (1.8% and 0.6%). The split moves to 0.75% and 2.25% at 1.25 times
peak because the partition used less than half of its 1.0% share, while the
top needs the room. No strap was added.

The grade's sign-off run read 1.45% (VDD) and 1.75% (VSS) at the top and
0.418% and 0.368% in a partition (runs signoff-sunangel_fe_1500 and
signoff-link_group_1500). The top's VSS came out higher than scaled, and its
worst node moved from a partition's middle to a gap repeater of a strip lane
at the die's south edge. We did not look further into why. At 1.25 times peak the
block sums to 2.33% and 2.65% against 3.0% (``make GRADE=1500 ir-report``).

The report
----------

``make ir-report`` reads each level's sign-off results and writes
``build/handoff/ir_report.txt``. For each level and rail it gives the worst
drop at peak in mV and as a share of the supply, the node where it occurs, the
drop at 1.25 times peak and the verdict against the level's share. For each
rail it then adds the two levels and judges the sum against 3.0%. The drop is
taken from the analysis's voltage file of each rail and must agree with the
sign-off item to within its rounding.

The report fails on any miss. It also fails when a level's results, an item, a
voltage file or a line in it is missing or cannot be read, and when the
layout has changed since the sign-off run, which the file hashes in the
sign-off results show. Until the top is signed off,
``make ir-report IR_ONLY=link_group`` judges the partition alone and leaves
the sum out. ``make ir-report-selftest`` runs the report on the cases in
``tests/cases/ir_report``, where every case but the passing one must fail.
