Top: broadcast hops and the top's side of each boundary
=======================================================

Every broadcast bit leaves its spine register, passes one relay and reaches
the ``bcast_*`` pins of all eight partitions. The partition takes those pins
with an input budget of 450 ps at 1.41 GHz (430 ps at 1.5 GHz), counted from
the mean clock arrival at its registers. The plan's hop figures (293 ps worst,
as placed) were measured from the launching clock pin against the 400 ps hop
limit, on an earlier placement, and never against the budget itself. This run measures every hop of release 1.0's layouts against the
budget, and the time that the top takes on its side of every other boundary
group, for the budgets of the specification.

How it was run
--------------

The layouts are release 1.0's, rebuilt from the scripts of commit 0b167a6
(partition ``6_final.odb`` sha256 ``00b60684c3a8...``, top ``6_final.odb``
``fabc48d8dbf8...``, top ``5_1_grt.odb`` ``6269c403cd13...``). With
``RELEASE`` set to that build folder::

   make hop-report LAYOUT_THREADS=2 HOP_DIR=build/hops/release-1.0 \
     HOP_GRT_DATABASE=$RELEASE/sunangel_fe/results/asap7/sunangel_fe/base/5_1_grt.odb \
     HOP_TOP_DATABASE=$RELEASE/sunangel_fe/results/asap7/sunangel_fe/base/6_final.odb \
     HOP_GROUP_DATABASE=$RELEASE/link_group/results/asap7/link_group/base/6_final.odb \
     HOP_GROUP_VIEWS=$RELEASE/link_group/views

The same command with ``hop-report-selftest`` ran the fault case. Everything
is timed at the slow corner with the functional SDC of each level. A hop uses
``arrival - mean`` of its budget, where ``arrival`` is the latest data arrival
at the partition pin and ``mean`` is the mean clock arrival at that partition's
registers. The mean is the arrival at the partition's clock pin in the top,
midway between early and late, plus the partition's own mean latency behind
the pin. That latency is the SDC's ``mean_clock_arrival`` on the routed
partition, read at the slew that the top's tree gives the pin (176.3 to
176.6 ps at about 23 ps, against 169.6 ps for an ideal edge). The partition means
then agree within 0.5 ps with the flat timing of the same layouts
(``u_group4``: 624.4 ps here, 623.9 ps in ``clock_flat_slow.txt`` of run
flat-timing-drivers). The first hop, from spine register to relay, meets no
port. It is held to the same budget with the relay's own clock pin in place of
the partition's mean.

Global-route wires are those of ``5_1_grt.odb``, the layout's own global route
after its clock tree. The placed database that ``make top-grt`` routes has no
clock tree, so it gives no clock arrival to measure against. The routed
figures come from ``6_final.odb`` with its wires extracted.

Hops
----

Each lane has 512 (bands) or 576 (strips) first hops and eight times as many
second hops, 9,792 in all. Every partition pin's latest path starts at its own
relay. No relay stands in the central channel, so the channel lane has no hop.

============================  ==========  ======  ======  ======  ======
Worst hop, 1.41 GHz           Wires       Delay   Used    Margin  Over
============================  ==========  ======  ======  ======  ======
band, spine to relay          global      260.6   299.7   150.3   0
band, relay to partition      global      430.4   486.0   -36.0   42
strip, spine to relay         global      360.2   398.9   51.1    0
strip, relay to partition     global      460.9   519.2   -69.2   84
band, spine to relay          routed      255.6   289.0   161.0   0
band, relay to partition      routed      424.0   464.1   -14.1   16
strip, spine to relay         routed      343.6   387.5   62.5    0
strip, relay to partition     routed      454.7   489.4   -39.4   454
============================  ==========  ======  ======  ======  ======

Delay is counted from the launching clock pin, as in the plan, and the other
figures from the partition's mean, all in ps. The routed worst hop runs from
``g_channel[2]``'s strip relay to ``u_group4/bcast_data[286]``::

   band      2   4096    16   424.0   -40.1   464.1   -14.1  u_group3/bcast_data[763]
   strip     2   4608   454   454.7   -34.7   489.4   -39.4  u_group4/bcast_data[286]

In the worst hops the relay is clocked 35 to 58 ps after the partition's
mean, and that much counts against the budget on top of the wire. The
``top-grt`` reports of the release build folder used the plan's measure on the
released placement. They give the plan's figure again as placed, but the
budget is missed on every kind of wire:

=========================================  =========  ======================
Measure                                    Worst      Over the limit
=========================================  =========  ======================
delay, as placed (``top-grt``)             293.3      0 over 400 ps
delay, ``top-grt``'s global route          498.8      30 over 400 ps
used, the layout's global route            519.2      126 over 450 ps
used, routed                               489.4      470 over 450 ps
=========================================  =========  ======================

Top's side of each boundary
---------------------------

For an input group this is the same ``arrival - mean``. For an output group it
is the time from the partition pin to the required time of whatever captures
it, setup included, counted from the partition's mean one period later.
Inside is the partition's own worst slack behind the budget, timed as its
views are. All figures are from the routed layouts, in ps.

==========  =======  ========  ======  ======  ======  ========  ======  ======  ======
Group       Side     1.41 GHz  Budget  Margin  Inside  1.5 GHz   Budget  Margin  Inside
==========  =======  ========  ======  ======  ======  ========  ======  ======  ======
bcast       input    489.4     450     -39.4   34.4    452.7     430     -22.7   22.9
seq         input    375.2     450     74.8    51.5    348.2     420     71.8    47.5
reg_in      input    419.8     400     -19.8   44.2    373.0     380     7.0     37.6
rst_n       input    358.0     300     -58.0   187.5   203.0     300     97.0    178.3
align       output   273.3     450     176.7   28.6    405.7     410     4.3     50.9
mon         output   409.9     450     40.1    22.9    423.0     410     -13.0   52.3
reg_out     output   424.1     500     75.9    38.5    398.2     470     71.8    25.7
scan_out    output   510.4     370     -140.4  87.0    452.1     370     -82.1   54.9
==========  =======  ========  ======  ======  ======  ========  ======  ======  ======

The 1.5 GHz figures come from the layouts that ``GRADE=1500`` built in
``build/1500`` (partition ``5734ad8ea635...``, top ``64b6999e25c4...``), with
the same command and ``GRADE=1500``.

Some groups need a note:

- ``reg_in`` and ``reg_out`` join neighbouring partitions directly, so the
  figure of one includes the other partition's part. At 1.41 GHz the worst
  ``reg_in`` is ``u_group0``'s, fed by the ring stop ``u_stop``, whose clock
  arrives 826 ps after the source, 200 ps after the partition's mean.
- ``scan_out`` reaches the top's own ``scan_out`` ports in the functional mode,
  so its figure holds the top port's 320 ps output delay besides the hold
  buffers on the way.
- ``rst_n`` comes from the reset stage in ``group_feed``, through a buffer that
  the layout's repair added and an inverter.

The flat timing of the same layouts still meets setup (+16.4 ps, run
flat-timing-drivers). The partition's own paths behind the worst pins have
slack to spare, and its timing counts input delays from the late arrival of
its reference register, 13.3 ps after the midway mean at 1.41 GHz and the
slow corner. A pin over its budget is therefore not a failing path, but the
partition's sign-off then holds only while its inner paths keep that slack.
Note that the Inside column is the worst pin of the group inside the
partition, which is not always the pin that is worst at the top.

What failed and what was not checked
------------------------------------

``make hop-report`` fails on both grades: 126 and 470 of the 9,792 hops are
over 450 ps at 1.41 GHz (global route and routed), and 84 and 183 over 430 ps
at 1.5 GHz. At 1.5 GHz the routed worst first hop is a band net's
(``g_channel[4]``'s ``relay_marker[0]``, 445.0 ps against 430), which the
layout's repair gave two small buffers. It keeps 157.5 ps of setup slack at
the relay and fails only because the first hop is held to the partition's
budget. ``make hop-report-selftest`` passed: with the strip lanes' cells twice
as slow the check failed, with 1,056 hops over and the worst strip hop up
from 489.4 to 638.2 ps.

The fast corner and hold were not measured. The partition's latency is read
from its own session at a slew sweep and not from a flat session, which is
the reason for the 0.5 ps difference above.
