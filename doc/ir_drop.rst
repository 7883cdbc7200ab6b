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
(0.70 V) with the workload's power of 30.7 mW, 8.7 mW of it in the SRAMs. The
SRAMs count at the specification's 2.0 mW per deskew FIFO and 0.3 mW per slot
table: sign-off adds these figures to whatever power an SRAM's view holds, and
it reads the SRAMs from views that keep the kit's timing and drop its
placeholder energies, which would add 38.8 mW per partition.

====  =================  ==================  =====  ======================================
Rail  Drop at peak       Drop at 1.25 x      Share  Worst node
====  =================  ==================  =====  ======================================
VDD   2.491 mV, 0.356%   3.114 mV, 0.445%    1.0%   ``clkbuf_leaf_41_clk``, (12.312, 70.47)
VSS   2.559 mV, 0.366%   3.199 mV, 0.457%    1.0%   ``clkbuf_leaf_41_clk``, (12.312, 70.74)
====  =================  ==================  =====  ======================================

On VSS, for example, 2.559 mV of 700 mV is 0.366% at peak, and 1.25 times that
is 0.457%, less than half of the partition's share.

The top's figures
~~~~~~~~~~~~~~~~~

The top's sign-off run feeds each rail at one point on each of the seven M9
bars of its 18 bump pads, and draws each partition's 30.7 mW at the
partition's M6 supply pins, at the middle of each pin (run top-bump-grid,
block power 294.2 mW).

====  =================  ==================  =====  ================================
Rail  Drop at peak       Drop at 1.25 x      Share  Worst node
====  =================  ==================  =====  ================================
VDD   16.0 mV, 2.29%     20.1 mV, 2.87%      2.0%   ``u_group7``, (400.221, 143.493)
VSS   15.8 mV, 2.26%     19.8 mV, 2.83%      2.0%   ``u_group2``, (288.477, 47.853)
====  =================  ==================  =====  ================================

Both worst nodes lie at the middles of partitions, where each M6 pin carries
its share up to 5 um to the next M7 strap of its net. The cells in the
channels and strips read about 9.4 mV on VDD and 10.2 mV on VSS. With the
partition's drop added, the block reaches 3.3% on VDD and 3.3% on VSS at 1.25
times peak against 3.0%, so the block's sum is open too.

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
