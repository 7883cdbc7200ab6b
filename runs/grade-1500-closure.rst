1.5 GHz grade: closure
======================

These runs took the 1.5 GHz grade (666 ps) from the release 1.0 design to a
routed layout at both levels. Every run built the partition and then the top
with ``make GRADE=1500`` at 8 layout threads. The slacks below are the flow's
own on extracted wires (route gate), except where sign-off is named, and the
hop figures come from ``make hop-report`` on the same layout.

Run 1: budgets from release 1.0, SLVT by repair alone
------------------------------------------------------

The first split of the partition budgets (``bcast_*`` 430 ps, strobes 420,
aligned and monitor outputs 410, ring 380 and 470) came from release 1.0's
partition slacks, before the top's side was measured. SLVT was left to the
timing repair, which swapped 4.5% of the partition and 8.3% of the top.

Both levels routed clean and met timing in the flow (partition +16.4 ps,
top +25.4 ps setup, top hold +5.1 ps at FF), and sign-off's slack and
electrical checks passed at the top. The hop report did not:

::

   strip     2   4608    80   425.2   -60.0   485.2   -55.2  u_group7/bcast_data[221]
   hops_over 84        (global-route wires, budget 430 ps)

The second hop (relay to partition pin) of strip nets missed by up to 55 ps
on global-route wires, and 84 hops were over. The first hops kept 40 ps and
more. The broadcast cells were LVT and the relays RVT, as the repair had left
them, and the relays clock 30 to 90 ps after the partitions' mean.

The partition's whole sign-off run of this layout also found the one item that
no layout can change: the bench's ``registers`` test fails at 666 ps (9
LINK_STATUS reads without their alarm bits). It passes at 709, 690 and 680 ps
on the same RTL. Its ring accesses take a fixed time in ring clocks, so at
666 ps the test's wait for phase 100 of the locking frame starts too late and
runs into the next frame, and its alarm clear lands after the release that sets
the alarms it expects. The bench is locked for this grade, so the item and the
checks that run it (coverage, mutants, gatesim) stand in the pending list.

Runs 2 and 3: SLVT on the broadcast, budget towards the top
------------------------------------------------------------

Run 2 put every broadcast cell placed by script on SLVT (relays, spine
registers, drivers, repeaters) and moved the ``bcast_*`` budget to 450 ps.
Run 3 moved it to 470 ps, and the partition's repair took the 40 ps from its
crossbar paths with SLVT (8.7% of its cells).

====================================  =========  =========  =========
Figure                                Run 1      Run 2      Run 3
====================================  =========  =========  =========
``bcast_*`` budget                    430 ps     450 ps     470 ps
partition setup, flow                 +16.4 ps   +8.4 ps    +11.5 ps
top setup, flow                       +25.4 ps   +15.0 ps   +8.5 ps
top hold at FF, flow                  +5.1 ps    +4.5 ps    +5.1 ps
hops over, global-route wires         84         20         2
hops over, extracted wires            183        27         22
worst strip hop 2, global route       485 ps     533 ps     518 ps
top SLVT share, top alone             8.3%       -          26.2%
====================================  =========  =========  =========

Run 3 broke the SLVT limit at the top (26.2% of the top's own cells against
25%). Flat timing of run 3 met setup by +1.1 ps at SS and hold by +5.5 ps at
FF, and the clock report passed.

Run 4: SLVT on the second hop only
----------------------------------

The first hop had 100 ps and more to spare in run 3, so its trunk and gap
repeaters and the spine registers went back to their own flavors. The top's
share fell to 22.1%. The routed repair then stopped at -4.2 ps on the ring
stop's read path at the top:

::

   846.4 ^ u_stop.reg_req_addr[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   ...
   549.1   clock network delay (propagated)   u_registers.reg_rsp_rdata[12]
    -4.2   slack (VIOLATED)

The launching flops sit behind the ring stop's clock gate, whose own tree of
four levels puts them about 300 ps after the capture register. The cells of
the path were SLVT already.

Run 5: repairs aim further at 1.5 GHz
-------------------------------------

Since the ring stop's path was the only miss and the repair that closes a
routed layout has little room to move cells, the top's placement and clock
tree repairs now aim 20 ps past zero in the 1.5 GHz grade, against 10 ps
before (``SETUP_SLACK_MARGIN``; the 1.41 GHz grade keeps 10 ps). The first
attempt did not run at all: the route stage's stamp did not include the flow
settings, so the new margin never reached the clock tree stage. The stamps of
both levels' route stages now follow ``config.mk`` and ``flow/common.mk``.

====================================  ==========  ==========
Figure                                Run 4       Run 5
====================================  ==========  ==========
top setup at SS, flow                 -4.2 ps     +4.4 ps
top hold at SS and FF, flow           -          +15.1, +5.0 ps
router violations                     0           0
top SLVT share, top alone             22.1%       18.6%
whole block SLVT share                -           10.3%
hops over, global-route wires         -           2 (worst 472 ps)
hops over, extracted wires            -           17 (worst 489 ps)
====================================  ==========  ==========

The layout of run 5 is the one that the grade's clean-checkout sign-off run
rebuilds (run signoff-sunangel_fe_1500).

What is still open
------------------

The hop budget is missed by 2 hops on global-route wires after three attempts
(run 1 to 3), and it stands in the pending list as ``hop-report_1500``. Each
of those hops meets setup in flat timing. The misses come from the relays'
clock arrival, not from the wires, so the next step would be a tree branch
for the link-edge relays of its own, balanced to the partitions' mean. The
bench's ``registers`` test at 666 ps stands in the pending list as well.

The top's side of the other boundaries on run 5's layout, in ps (used against
the budget, with the partition's slack behind it):

::

   seq       input     310.4   420.0   109.6    36.9
   reg_in    input     418.0   380.0   -38.0    33.9
   rst_n     input     337.3   300.0   -37.3   198.2
   align     output    305.8   410.0   104.2    52.1
   mon       output    408.6   410.0     1.4    57.4
   reg_out   output    427.3   470.0    42.7    12.4

``reg_in_*`` counts the neighbouring partition's ring output as well, and
``rst_n`` the reset feed's last stage. Both close with the partition's slack.
