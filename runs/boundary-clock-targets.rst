Top: clock targets of the boundary registers and the budgets on both sides
==========================================================================

Release 1.1 met every boundary only on average. The clock report compared the
mean clock arrival on the two sides of each partition port, and the hop report
judged the broadcast alone. Measured per register on the global route of the
release 1.1 layouts, the ring stop's output registers clocked 188 ps (1.41 GHz)
and 221 ps (1.5 GHz) after the partitions' mean, behind the four levels of the
tree below their clock gate, and the relays up to 34 ps after it. The top's
side of ``reg_in``, ``rst_n`` and the broadcast was over its budget in both
grades, and ``scan_out`` was judged in the functional mode against the top
port's 320 ps.

These runs made the rule per register (every register beside a partition port
within 25 ps of the partitions' mean at both corners), set the clock branches
on it, and brought every boundary group inside its budget on global-route and
extracted wires. Each run built both grades from the same scripts, the top
from the placed database and the partition as in release 1.1 except where a
budget moved. All figures are the flow's own, at the slow corner unless named.

What was changed
----------------

- Clock tree: each column tap drives, beside its partitions and its
  registers, one branch for the strip relays and one for the band relays of
  that column. The ring stop's clock gate takes its clock from the trunk along
  the central channel at the last trunk buffer short of the gate. Delay cells
  ahead of each branch set its port registers on a target against the mean
  over the eight partitions of the clock pin plus the partition's own mean
  latency, which the abstract step now writes beside the views
  (``link_group_clock_slow.txt``).
- Targets: column registers 0, relays -15 ps (-20 ps for the strips at
  1.5 GHz), the ring stop +15 ps.
- Budgets in the layout: from global routing on, the top's repair holds the
  data at every ``bcast``, ``seq``, ``reg_in`` and ``rst_n`` pin to the
  partition's insertion delay plus its budget, the routed ECO included.
- Broadcast drive floors after global routing, and the 1.41 GHz broadcast
  split moved from 450 to 470 ps with SLVT on its second hop as at 1.5 GHz.
- ``scan_out`` judged in the shift mode, with the partition's shift budget
  for it at 6 ns.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - Change
     - Result
   * - 1
     - branches, targets on placement estimates, arrivals read midway in the two-corner session
     - global route: ring stop +44 and +40 ps, relays up to +67 ps; 1.41 GHz strip second hop 45 ps over
   * - 2
     - targets set again after a trial global route
     - branches +20 to +50 ps in a one-corner session
   * - 3
     - arrivals read from the slow scene alone
     - the two-corner session had read each early arrival at the fast corner: a bias of about 40 ps, now gone
   * - 4
     - mean over all eight partitions, port registers only
     - global route: every hop and group within budget, port registers -33 to +19 ps
   * - 5
     - cells tuned RVT to LVT one at a time
     - global route: 1.41 GHz strip second hop 36 ps over, on a 341 ps global-route wire
   * - 6
     - routed; cells added and dropped after global routing
     - 1.41 GHz setup -119.7 ps: the ring stop's branch read 135 ps late on global-route wires, lost 7 cells and clocked 76 ps early once routed
   * - 7
     - routed; placement estimates, cells only added after global routing
     - 1.41 GHz: setup +38.2 ps, clock report passes, one first hop 13.8 ps over on global-route wires; 1.5 GHz: ring stop -25 and -35 ps (slow, fast), 4 hops 1.6 ps over
   * - 8
     - ring stop fed near its gate
     - ring stop still -27 and -37 ps; 497 broadcast cells had been sized down by the repair at global route, as far as INVx1, and hops reached 102.6 ps over
   * - 9
     - drive floors, budgets in the ECO, ring stop aimed +15 ps
     - 1.41 GHz: every own check passes (setup +20.0 ps, hold +5.5 ps, hops, groups, clocks); 1.5 GHz: clocks pass, extracted hops pass, hold -9.7 ps at FF
   * - 10
     - 1.5 GHz: strip relays -20 ps, ECO hold margin 20 ps
     - hold -5.1 ps at FF on the receive ports: the ECO read +9.7 ps for the same pins
   * - 11
     - 1.5 GHz: the ECO takes the inputs' hold 15 ps earlier
     - hold +5.4 ps at FF, setup +15.2 ps; the two strip hops stay 14.6 ps over on global-route wires
   * - 12
     - clean checkout of 086b32c at 1.5 GHz, whole sign-off
     - partition SIGNOFF PASS; top SIGNOFF FAIL on electrical: 33 broadcast pins over the 320 ps slew limit, worst 609 ps; the ECO had filled the link-edge strips with hold buffers on 1,088 receive paths, and its rounds that fixed the slew broke the broadcast budgets
   * - 13
     - 1.5 GHz: the partition takes the receive and scan inputs' hold from 25 ps before the mean; the ECO offset only on the 8 scan inputs of the top's own chains
     - partition setup +9.1 ps, hold +4.4 ps at FF; top setup +16.3 ps, hold +6.0 ps at FF, no pin over a limit; every hop and group within budget on both kinds of wire, clock report passes

Global-route wires against placement estimates
----------------------------------------------

Global routing read the long clock branches 10 to 150 ps later than they came
out once routed, and differently from run to run, while placement estimates
came within a delay cell or two of the routed wires. In run 6 the ring stop's
branch read 134.6 ps late after global routing, the second pass dropped seven
of its delay cells, and the routed stop clocked 76 ps before the partitions::

   clock_ring_stop: 134.6 ps from the partitions' mean, target 0.0, -7 delay cells
   u_stop.reg_req_wdata[15]$_DFFE_PP_/D   1160.3   1279.9   -119.7 (VIOLATED)

The hold buffers that the layout had put on the paths into the stop while it
clocked late then cost those paths their setup. The targets are therefore set
on placement estimates, and the pass after global routing only adds cells to
a branch that still reads early there.

The ECO's two corners
---------------------

The port budgets count from the register whose clock arrival is nearest the
mean. In a session that holds both corners that is the register nearest the
mean at both, and in run 10 it clocked 15 ps later at the fast corner than the
one that a session of the fast corner alone takes. The routed ECO, which holds
both corners, saw +9.7 ps of hold on the receive ports where the fast corner
alone read -5.1 ps::

   [INFO RCX-0910] Routed: setup slack 15.180, total 0.000, hold slack 9.692
   u_group2/rx_data[87] (link_group)     329.8  324.7   -5.1 (VIOLATED)

The receive paths keep 99 ps of setup at the slow corner, so the ECO of the
1.5 GHz grade took the input ports' hold 15 ps earlier than the constraints
do (run 11). Its hold buffers on the 1,088 receive paths stood in the
link-edge strips, though, and the clean-checkout run of that commit (run 12)
failed sign-off's slew check on 33 broadcast pins there::

   fail slew/func/SS: 33 pins over; worst spine_strip_s_link31_data18_gap0/A 0.6089 ns (at most 0.32)

The partition now repairs that hold inside, from a hold budget 25 ps before
its mean at 1.5 GHz, and the ECO keeps the offset only for the 8 scan inputs
whose chains start at the top (run 13). The 1.41 GHz grade showed no such
difference (ECO +5.3 ps, fast corner +5.5 ps) and keeps the constraints as
they are.

Hold in the release layouts
---------------------------

The worst hold path of each level at FF in the clean-checkout sign-off runs
of release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Level
     - Slack
     - Path and class
   * - partition, 1.41 GHz
     - +12.7 ps
     - crossbar source register to a ring stop register, a scan-chain hop
   * - top, 1.41 GHz
     - +4.7 ps
     - ``g_channel[3]`` spine register to a ``g_channel[2]`` spine register's
       SI, a scan-chain hop between two column branches
   * - partition, 1.5 GHz
     - +0.3 ps
     - ``bcast_data[79]`` to a crossbar lane register, a broadcast input
   * - top, 1.5 GHz
     - +2.0 ps
     - ``g_channel[5]`` spine register to a ring register's SI
       (``u_registers``), a scan-chain hop between two branches

The partition's broadcast inputs count their hold from the partition's mean
with a 0 ps minimum, and the lane registers clock after the mean, so the path
has only the input's own wire. A hold buffer there would take about 20 ps at
SS from crossbar paths that keep 12 to 20 ps of setup, and the partition's
repair left the path as it is. The top's scan-chain hops join registers on two clock
branches that stand a few ps apart. A buffer on them costs no functional
setup, but the routed ECO read 5 ps or more on them in its two-corner session
and added none.

What failed and what was not checked
------------------------------------

At 1.5 GHz two strip second hops stayed 14.6 ps over the budget on
global-route wires in runs 9 to 11, behind a 338.7 ps global-route wire
between a launcher and its gap repeater, while the same hops met it on
extracted wires. With the receive ports' hold buffers gone from the strips
(run 13) they came within it. The strip relays could not reach -20 ps,
because their branches have one or two delay cells and the tuning only speeds
a cell up by a few ps.

The selftests of the clock report and the hop report, and the figures of the
final layouts, are in the sign-off records of release 1.2 and in the README.
