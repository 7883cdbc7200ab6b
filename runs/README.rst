Runs
====

Every layout and sign-off run of either level gets a row in ``table.csv``,
shown below. A run that decided something also has a short record of the same
name, with the failing paths or report lines, the cause, the fix and the
figures before and after. The other rows are steps inside the work of one of
those records, and their notes say what changed. For example
``top-density`` and ``top-regions`` are steps of the channel regions.

Columns
-------

=========================  ==================================================================
Column                     Meaning
=========================  ==================================================================
``run``                    name of the run, and of its record where it has one
``level``                  ``link_group`` (partition) or ``sunangel_fe`` (top)
``stage``                  last stage reached, where ``place+grt`` is placement followed by
                           the top's global route with the partition abstracts
``wns_ps``, ``tns_ps``     worst and total negative setup slack at the slow corner, in ps
``hold_ps``                worst hold slack over the corners that the run timed, in ps
``overflow``               global route overflow, in tracks
``drc``                    violations left by detailed routing
``area_um2``               design area as the flow reports it, macros and partitions
                           included
``commit_or_state``        commit the run started from, or the working tree on top of it
``note``                   what the run changed and what it showed
=========================  ==================================================================

The slacks are the flow's own, on estimated wires, except in the rows whose
stage is ``sign-off``. At the top they also rest on the partition's timing
views, and every slack on a path through an SRAM rests on its typical-only
model, so all of them are estimates until sign-off. A ``-`` or an empty cell
marks a figure that the run did not produce.

The sign-off runs also write their own figures (cells, slack, power, the
bench's throughput) into ``signoff.csv``, and ``signoff-LEVEL.txt`` holds the
check lines of each level's last whole run.

Records
-------

=============================  ==============================================================
Record                         What it decided
=============================  ==============================================================
first-synthesis                Both levels well under their cell estimates (17,735 and 20,466
                               cells against 33,000 and 26,000), so the sizing parameter
                               stays at four links and the outlines follow the synthesized
                               area.
group-fifo-pin-access          Each SRAM's y on the M4 pitch and each FIFO's x at 0.594 +
                               0.432 k um. Routing went from 630 pins without access, then
                               210 violations, to a clean GDS.
group-first-signoff            50 ps of the ring hop moved from ``reg_out_*`` to ``reg_in_*``,
                               and the partition's M5 and M6 straps at 2.7 um with 1.35 um
                               over the SRAMs, after an IR estimate of 2.07% on the stock grid.
group-ring-budget-grid         The partition's layout, timing and IR pass sign-off (+15.9 ps
                               setup, +12.6 ps hold, 0.366% drop). The bench items failed on
                               the RTL's servo status and went to the pending list.
top-broadcast-lanes            Broadcast repeaters in the column channels and one lane for
                               each net (eight bands of 68, 244 in the channel, 150 in each
                               strip). The global route went from 2,883 tracks of overflow
                               on the broadcast alone to none.
top-channel-regions            Scan inputs left open until the stitch, placement density
                               0.80, and one region per column over the central channel for
                               the spine and monitor logic. A region for the west logic and
                               free test controls at the top were tried and dropped.
top-clock-tree                 The router's crosstalk repair turned off, leaf clusters of 12
                               within 12 um and the clock held to M5 to M7. The tree still
                               spreads the channel registers over 300 ps, so setup at global
                               route is -196 ps, and a new clock structure is the next step.
top-partition-pin-access       Partition columns at multiples of 0.144 um, so that the
                               partition pins lie on the top's M3 and M5 tracks. The
                               abstract is kept as written.
top-clock-taps                 A clock trunk with one tap per column, delay cells that put
                               the column registers behind the partitions' insertion delay
                               and a later clock for the end columns: setup at global route
                               from -196 ps to -45 ps, with no overflow.
top-first-detailed-route       The top's first detailed route stopped with 191,672
                               violations, mostly M6 shorts in the central channel, which is
                               short of tracks at 12 um. Nets must move out of the channel
                               before the next attempt.
top-relay-placement            Band relays at the outer column channels and strip relays in the
                               middle with their trunk repeaters beside them, every first hop
                               held: the top routes with no violation (2,163 tracks of
                               overflow and 4,968 violations with every relay in the middle).
top-strip-lanes                Link-edge strips widened to 9 um with 240 broadcast nets each
                               and 64 left in the channel, a quarter of the channel's M4 and
                               M6 held back in global routing, a trunk repeater for each strip
                               net and a timing ECO on the routed database: the top routes
                               with no violation.
top-first-signoff              The top's first whole sign-off runs: net names, reset
                               crossings, supply straps in the channels between columns and
                               ECO margins fixed; 27 checks pass, IR (12%) and the M9 width at
                               the bump pads fail.
top-bump-grid                  SRAM power at the specification's figures, M8 and M9 at the
                               deck's densest, bump pads of M9 bars, denser M5, channel M6 at
                               the partition pins and spread strip repeaters: IR 2.3%, pad
                               width clean, setup -90 ps on the broadcast into column 0.
bist-final-netlist             Memory BIST on the routed netlists of both levels: every
                               partition reports DONE and no failure, and a stuck cell in one
                               FIFO and one slot table fails exactly those two memories. The
                               top's netlist was still from the previous RTL.
top-ir-balance                 Four M8 straps of each rail under every pad, each dense M5 pair
                               as one two-net strap, and M7 straps of both rails beside each
                               partition middle: top IR from 1.50% / 1.98% to 1.35% / 1.45%.
release-1.0                    ``make signoff`` from a clean checkout of 0b167a6 and
                               ``signoff run --release``: SIGNOFF PASS at both levels
                               (``release-1.0-*.txt``, ``signoff-*.txt``).
release-1.1                    ``make signoff`` of both grades from a clean checkout of
                               9390c59: SIGNOFF PASS at 1.41 GHz (layouts as release 1.0),
                               SIGNOFF OPEN at 1.5 GHz; ``signoff run --release`` of the
                               1.5 GHz grade fails on the bench's registers test
                               (``release-1.1-*.txt``, ``signoff-*.txt``).
grade-1500-closure             The 1.5 GHz grade: budgets split from release 1.0's
                               measured paths (``bcast_*`` 470 ps), SLVT on the broadcast's
                               second hop and where the repair needs it (18.6% of the top's
                               own cells), repairs aiming 20 ps further; 2 hops stay over
                               budget, and the bench's registers test fails at 666 ps.
flat-timing-drivers            The 2,543 drivers without parasitics in flat timing are
                               full-adder outputs that drive nothing (47 at the top, 312
                               in each partition copy), so they have no wire. Flat timing
                               now fails on any other driver without parasitics, and the
                               release figures stay at +16.4 ps setup and +5.4 ps hold.
broadcast-hops                 Every broadcast hop measured against the partition's 450 ps
                               budget from its mean clock (``make hop-report``): on release
                               1.0's routed top 470 of 9,792 hops are over, the worst by
                               39.4 ps (a strip net), and four boundary groups exceed their
                               budgets on the top's side (both grades in the record).
registers-clock-ratio          The bench's registers test expected alarms from a release
                               that it counted by index, and at 666 ps its alarm clear
                               slipped a frame. Its frame-dependent steps now wait for phase
                               windows, and it passes at every period from 666 to 709 ps and
                               every ring phase tried, with the same checked accesses.
release-1.2                    ``make signoff`` of both grades from clean checkouts of
                               44ca9b9 (1.41 GHz) and 98fd4a1 (1.5 GHz): SIGNOFF PASS at
                               both levels of both grades with every own check passing;
                               ``signoff run --release`` passes at all four
                               (``release-1.2-*.txt``, ``signoff-*.txt``).
boundary-clock-targets         Every register beside a partition port within 25 ps of the
                               partitions' mean: relay branches by lane, the ring stop's
                               gate fed from the trunk near it, branches set on placement
                               estimates, the partition budgets held by the repair, drive
                               floors on the broadcast; every boundary group of both grades
                               within budget except two 1.5 GHz strip hops on global-route
                               wires.
top-port-reference             The ring stop's 17 delay cells are why it clocked 34 ps early at
                               FF; its branch now leaves its column's tap. The link monitors'
                               counters, behind gates on the column's tree, drew the top's
                               mean 18 to 19 ps late at SS; they get branches of their own.
                               The routed repair and the reports read the constraints before
                               the wires, which moved the ports' reference by up to 13 ps; the
                               output hold buffers came from the repair at global route, which
                               padded ends that met its margin. Clock report and flat timing
                               pass at both grades on the mended flow.
release-1.5                    ``make signoff`` of both grades from clean checkouts of
                               244045b: SIGNOFF PASS at both levels of both grades with
                               every own check and report passing and nothing pending;
                               ``signoff run --release`` at all four
                               (``release-1.5-*.txt``, ``signoff-*.txt``).
servo-integrator               The servo run steps the master's phase by two cycles while
                               the servo tracks, so an integrator that takes the error
                               where u < -1 fails it (planted fault ``integrate_ored``);
                               ``make signoff`` of both grades at 6cbad50 from layouts
                               built from scratch: SIGNOFF PASS, figures equal to release
                               1.5's (``signoff-*.txt``).
servo-setpoint                 The servo run writes a set point 40 lower for one frame while
                               the servo tracks, so an integrator that takes the error where
                               u > 1 fails it (planted fault ``integrate_upper_dropped``);
                               ``make signoff`` of both grades at b5a474b from layouts built
                               from scratch: SIGNOFF PASS, figures equal to release 1.5's
                               (``signoff-*.txt``).
=============================  ==============================================================

Table
-----

.. csv-table::
   :file: table.csv
   :header-rows: 1
