Sunangel-FE design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and each finding below came with a
failing case. The plan was fixed for every one of them, and no requirement was
eased. Rows R1 to R12 are that review. Rows S1 to S5 are a second review of the
fixed plan, and rows P1 to P3 were found while writing the specification. Both
are fixed in *Sunangel-FE design specification* and *Sunangel-FE interface*.

Rows I1 to I11 came up during implementation and changed the plan or its
figures. They are listed with the same columns, but they have not been through
an independent review yet.

Rows R13 to R17 are the review of the plan's revision after the first full
pass, which added the broadcast relay. Rows T1 to T6 are a review of the
specification with that revision written in, by a reviewer who was given only
the requirements and the changed specification.

Rows R18 to R20 are the review of the 1.5 GHz speed grade (666 ps), which is
built from the same RTL and scripts with its own period, partition port
budgets and sign-off configurations. Their covers ran in the grade's
clean-checkout sign-off run of commit 9390c59.

Rows R21 to R26 are the review of the plan for closing that grade after
release 1.1: clocks of the boundary registers, every boundary within its
budget at both grades, the registers test across clock ratios and the scan
ports in use. Row I12 is the test fault that the grade's sign-off run found.
Their covers ran in the clean-checkout runs of release 1.2.

Rows R27 to R33 are the review of the plan for release 1.3, the link summary
registers made as a functional ECO on release 1.2's layouts. Their covers ran
in the clean-checkout runs of release 1.3 and in run summary-registers-eco.

Rows I13 to I16 are faults of the top's RTL and documents found after release
1.3. They are mended in the RTL of release 1.4, which is laid out anew from it,
and have not been through an independent review. Their covers ran in the
clean-checkout runs of release 1.4.

A serious finding breaks normal operation or a target, and a minor one only
weakens a margin or a choice. The last column names what covers the row: a
testbench run (``workload``, ``receive``, ``swap``, ``servo``, ``resets``,
``registers``), one of our own checks, or a layout run by its name in the runs
table in runs/.

Release 1.0 (commit 0b167a6, 1.41 GHz) is signed off at both levels. In
what we call the clean-checkout run below, ``make signoff`` ran from a clean
checkout of that commit and printed SIGNOFF PASS for the partition (28 checks
passed, run signoff-link_group) and the top (29 checks, run
signoff-sunangel_fe), and the project's own checks, BIST on the final
netlists and the hand-off passed after it. ``signoff run --release`` then
printed SIGNOFF PASS at both levels on the same build (29 and 30 checks, run
release-1.0). The sign-off pending list is empty.

In the clean-checkout run all six testbench runs passed on the RTL
(sign-off's bench check) and on the synthesized and final netlists of both
levels, from three random starts and from all ones (its gatesim check). A
testbench run named in the last column is covered in that sense. "Partition
sign-off" and "top sign-off" there mean the two sign-off runs of the
clean-checkout run, and a ``make`` target means our own check of that name
in the same run. The floorplan check is not part of ``make signoff``. It
passed in CI on a clean clone of commit 3e899df, which differs from 0b167a6
only in records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring reset alone cleared only the write side of the request FIFO, so
       the core replayed old requests (a shadow write or a swap) and stale
       responses came back. A core reset alone did the same the other way,
       and ``ring_req_ready`` stayed high for two ring clocks into a core
       reset.
     - serious
     - Each reset is synchronized into the other domain and clears both sides
       of both FIFOs, and queued transfers are discarded. Ready falls at once
       on either reset and rises when both domains are out of reset.
     - ``resets`` (each reset alone in mid-traffic with writes queued, and the
       first access after each)
   * - R2
     - A BIST engine or ring stop whose clock gate was closed when the
       synchronous reset arrived kept a random state, so BIST could own the
       FIFO ports after a reset.
     - serious
     - The clock gate wrapper opens the clock while the synchronous reset is
       asserted.
     - sign-off's gatesim check at both levels in the clean-checkout run
       (every bench run from three random starts and from all ones). Random
       starts close only some gates at reset, so this samples the case rather
       than proving it. The four-state reset check also passes at both levels
       but cannot show it.
   * - R3
     - A marker 0 cycles old made the FIFO read and write one address in one
       cycle, which the SRAM leaves undefined, so a word 128 cycles old could
       leave as valid.
     - serious
     - Skew range 0 to 127, with a bypass register at skew 0. The macro model
       returns X for a read of the address being written.
     - ``registers`` (skews 0, 1, 127 and 128 at one release)
   * - R4
     - The slot-0 entry of the swap frame was read one slot ahead, before
       ``seq_swap`` arrived, so the first cell after each swap followed the
       old table.
     - serious
     - ``seq_swap`` comes with the slot-0 entry read and switches the read
       table and the ring's write table there. A later request takes the
       following frame, and the cut-off is given in cycles.
     - ``swap`` (requests at phases 4,072 and 4,073 with slot 0 changed)
   * - R5
     - After a core reset the phase error could be 2,048 cycles. At one cycle
       a frame that takes 5.95 ms, and integrator windup kept the links out of
       range until about frame 10,000.
     - serious
     - Direct phase load after a reset, on a change of reference link and
       when the error exceeds 64 cycles. The integrator is held while the
       output is saturated.
     - ``servo`` (lock within four releases, a step of 2,049 cycles, a change
       of reference)
   * - R6
     - The aligner's window advanced on valid words only, so at any offset
       but 0 the last word before the justification cycle took 8 or more bits
       of the idle word, in every frame.
     - serious
     - The window shifts every cycle, the justification cycle carries a full
       idle word, and valid and marker travel with each aligned word.
     - ``receive`` (offsets 0, 1, 17, 31 and random, every word checked)
   * - R7
     - ``tx_marker`` was copied from the source, so an output that left slot
       0 unused sent no marker and the next element idled that link for the
       whole frame.
     - serious
     - Each partition sets ``tx_marker`` from its frame counter. The source's
       marker is only compared, and a mismatch goes to the monitor.
     - ``registers`` (slot 0 disabled on some outputs, an out-of-range source)
   * - R8
     - One ``seq_hold`` cycle forced the transmit idle and held the read in
       the same cycle, seven stages apart, so slot 255 word 9 was lost and a
       stray header left later.
     - serious
     - The hold mark travels down the pipeline with its read, and every
       control that follows a word is delayed by one depth parameter.
     - ``receive`` (master frames of 0, 1 and 2 justification words),
       ``workload``
   * - R9
     - At the cut between columns 0 and 1 about 1,348 nets met 1,291 raw
       east-west tracks, 968 after the router's default reserve.
     - serious
     - Control wires kept local, and the broadcast given lanes, with its
       repeaters in the column channels at the height of the lane. Since the
       relay stage the eight M6 bands carry 64 nets each, the link-edge
       strips, widened to 9 um (I7), 288 each, and the central channel none
       (T1).
     - top-broadcast-lanes, top-strip-lanes, and the cut table of
       top-relay-placement (R13). The release top's detailed route leaves no
       violation (route gate, and top sign-off's routing check).
   * - R10
     - The top's logic other than the spine, at least 18,300 cells, filled
       the 12 um west channel to 76% before the clock tree and hold buffers.
     - serious
     - The monitor's per-link logic moved to the central channel, held beside
       its partition column by a region.
     - floorplan check on the placement of top-relay-placement: west channel
       17% and central channel 51% covered. It passes in CI, where it holds
       every channel to 70%. Before the relay stage, top-channel-regions
       placed no spine or monitor register outside the central channel, and
       that count was not taken again.
   * - R11
     - VDD bumps in even columns gave VSS 16 bumps and left 83 um unfed at the
       die's ends, for about 2.8 times VDD's drop.
     - serious
     - Bumps in a checkerboard, 18 per rail, with both rails in every column.
       The grid is sized for the worse rail.
     - top sign-off's IR check, fed from the bumps: 1.35% on VDD and 1.45% on
       VSS against 1.6% (2.29% and 2.26% in top-bump-grid, 11.97% and 10.26%
       on the first grid in top-first-signoff). Partition sign-off reads
       0.387% and 0.388% against 0.8%, and ``make ir-report`` gives the block
       2.18% and 2.30% at 1.25 times peak against 3.0%.
   * - R12
     - At 2 links per partition the eight partitions carry 16 links, 722 Gb/s
       against the 1,440 Gb/s target.
     - minor
     - The sizing parameter stays at 4.
     - ``workload``, which reads 1,443.9 Gb/s at both levels, and sign-off's
       size check (17,811 cells a partition, 22,522 at the top)
   * - S1
     - A zero payload word passed the header check (the CRC of zero is zero),
       so an aligner could lock to a wrong offset inside a run of zeros.
     - serious
     - The HEC is the CRC XOR 8'h55, and a marker off the header position
       returns the aligner to HUNT.
     - ``receive`` (two zero-padded links with false matches below the true
       offset)
   * - S2
     - A core reset alone could put an old or half-written table into
       service.
     - serious
     - After a reset no table is valid, and the outputs send idle words,
       still with markers, until the first swap.
     - ``swap`` (core reset after half a table)
   * - S3
     - Justification cycles and unused slots could make a good link lose
       sync.
     - serious
     - The word position advances on valid words only, and idle words count
       as neither good nor bad headers.
     - ``receive`` (unused slots, 0 to 2 justification words, SYNC kept)
   * - S4
     - Losing the reference link, or one false marker, could stop all
       outputs.
     - serious
     - Without a reference marker the frame runs freely with one
       justification cycle. A phase load needs two successive markers that
       agree.
     - ``servo`` (a false marker, the reference lost for a frame)
   * - S5
     - A short reset could clear the two sides of a ring FIFO at different
       times and replay old requests.
     - serious
     - Each FIFO side is held in reset until the other side confirms that its
       pointers are cleared.
     - ``resets`` (a core reset pulse of four cycles)
   * - P1
     - A partition has about 3,900 flops by estimate, so four scan chains
       would hold about 975 flops each, too close to the 1,000-flop limit for
       an estimate.
     - minor
     - Eight chains per partition.
     - scan shift check on the release netlists: eight chains a partition,
       the longest of 579 flops
   * - P2
     - After a servo phase load the partitions' slot counters only realign at
       the next release, and that frame's slot-0 entry is read on the old
       count, so cells would leave under the wrong entries.
     - serious
     - The partial frame and the next full frame are held idle. Traffic
       resumes at the second release after a load.
     - ``servo``
   * - P3
     - The partitions are identical hardened copies, so a ring stop address
       compared with a strap would need eight different layouts.
     - serious
     - Ring stops are addressed by their position on the ring.
     - ``registers`` (every register read and written)
   * - I1
     - The top's own logic has about 4,750 core-clock flops, so four chains
       would hold about 1,185 each, over the 1,000-flop limit.
     - serious
     - Six core-clock chains at the top, so the scan ports were
       ``scan_*[70:0]`` with the ring chain last. The relay stage replaced
       them with eight (R15).
     - scan shift check on the release netlists (R15)
   * - I2
     - The ring stop decodes a flit for about 175 ps before its first
       register, inside the partition's 259 ps behind ``reg_in_*``, and
       missed setup by 3.3 ps at the slow corner.
     - serious
     - ``reg_in_*`` get 400 ps outside and ``reg_out_*`` 500 ps, and the top
       keeps its 191 ps for the hop.
     - group-first-signoff, group-ring-budget-grid (+15.9 ps). In the
       clean-checkout run partition sign-off's setup at SS passes with
       +26.8 ps at worst.
       The whole hop is timed by top sign-off's setup at SS on the partition
       views (+17.8 ps at worst) and by ``make flat-timing`` across the
       hierarchy (+16.4 ps).
   * - I3
     - The plan loaded a full schedule of 2,048 writes in about 2,100 ring
       clocks, but each partition write holds the ring for 21 core cycles, so
       it takes about 3,050.
     - minor
     - The figure is corrected. Broadcast writes now pass through every stop
       in 16 core cycles instead of 82, so a schedule common to all
       partitions loads quickly in 256 writes.
     - derivation in *Register ring*, section "Throughput". No run measures
       the load time.
   * - I4
     - A servo candidate left over from the former reference link could
       confirm a phase load one evaluation early, and errors of 2,048 and
       -2,048, one apart modulo 4,097, did not match, so a step of half a
       frame relocked one frame late.
     - serious
     - A phase load and a change of reference both clear the candidate, and
       the match is taken modulo 4,097.
     - ``servo`` (step of 2,049 cycles, reference change by way of a later
       link, rewrite of the same reference)
   * - I5
     - The top's clock tree reaches the channel registers at 273 to 587 ps
       where about 420 ps would match the partitions, so the broadcast into
       the far columns misses setup by up to 196 ps on global routes.
     - serious
     - A trunk with one tap per column and delay cells behind the partitions'
       insertion delay took the global route from -196 ps to -45 ps. The
       later clock that the first full pass gave the end columns' partitions
       went with the relay stage, and no partition is clocked late on
       purpose.
     - top-clock-tree, top-clock-taps, top-first-detailed-route. In the
       clean-checkout run ``make clock-report`` puts the two sides of every
       partition port within 7.7 ps at SS and 6.5 ps at FF against 25 ps,
       and top sign-off's setup at SS passes with +17.8 ps.
   * - I6
     - The mutant check left one survivor: ``packet_write`` stuck at 0 in the
       ring master's response data. A write response's data is already zero
       when it is handed over, so the change shows at no port.
     - minor
     - None, since no test at the ports can see it. It is listed as a
       weakness found by reasoning, not proved equivalent.
     - top sign-off's mutant check, which passes with this mutant as its only
       survivor
   * - I7
     - With 244 broadcast nets, the spine and monitor logic and eight rows of
       partition pins in the 12 um central channel, detailed routing stopped
       with 191,672 violations there: M6 was asked for 115% of its tracks.
     - serious
     - The plan's fallback: the link-edge strips widened from 6 to 9 um and
       given 240 broadcast nets each, 64 left in the channel, a quarter of the
       channel's M4 and M6 capacity held back in global routing, and a trunk
       repeater in the strip for each strip net. The outline goes from 2.44:1
       to 2.37:1. Since the relay stage each strip carries 288 nets and the
       channel none, and the global router holds back a tenth of the
       channel's M4 and half of its M6 (T1).
     - top-strip-lanes (no router violation), top-first-signoff. The release
       top routes with no violation at 457.144 x 193.080 um (2.37:1).
   * - I8
     - Fed from the bumps, the top dropped 28% at the broadcast repeaters in
       the channels between columns, which drew their current through up to
       40 um of M5.
     - serious
     - An M7 strap of each rail over each such channel, and M6 straps that
       join its M5 and M7 at the quarter boundaries of each partition row
       (later at the partition pin pairs, I11).
     - top-first-signoff, and top sign-off's IR check in the clean-checkout
       run (1.35% and 1.45%)
   * - I9
     - The partition's mutant check left four survivors: the column 2 clock
       gate's test enable inverted (11), the slot table's entry enable loaded
       every cycle (92), the aligner's header position stuck in its good
       count (101) and FIFO 0's write address left out of reset (109).
     - minor
     - The receive run now puts words with a good HEC into the payload after
       each stray marker and spreads every link over the outputs, which
       catches 101. The others show at no port in two-state simulation: an
       open gate only costs power, the entry register is loaded by every entry
       read anyway, and the FIFO's write address only moves the origin of the
       delay line (a four-state run of the bench fails on it).
     - partition sign-off's mutant check, which passes with survivors 11, 92
       and 109
   * - I10
     - The kit's SRAM views carry placeholder energies (1.345 pJ per clock
       edge) and leakage, 38.8 mW per partition, and sign-off adds the
       specification's 2.0 mW per deskew FIFO and 0.3 mW per slot table on
       top. The partition read 69.4 mW and the block 602 mW, twice the
       specification's peak.
     - serious
     - Sign-off reads each SRAM from a view with the kit's timing and no power
       groups, which make writes from the kit's view, so the SRAMs count at
       exactly the specification's figures.
     - sign-off's power check, an estimate since it rests on these SRAM
       figures: 30.2 mW a partition and 303.4 mW for the block. The SRAMs'
       8.7 mW was read on the partition of top-bump-grid (30.7 mW in all).
   * - I11
     - The first top grid dropped 11.97% at the bumps' M8 straps, one of which
       carried 32 mA, and its 16 um M9 pads broke the 2 um M9 width. With a
       dense M8 and M9 the channel repeaters dropped 4.3 to 4.6%, where 240
       strip repeaters in one 12 um window drew about 14 W/mm2.
     - serious
     - M8 and M9 at 2 um every 3.125 um, pads of seven M9 bars, M5 at 0.216 um
       every 2.7 um, M6 in the column channels at the partition pin pairs and
       the strip repeaters in four windows. This left the partitions' middles
       at 2.29% and the broadcast into column 0 at -90.1 ps. The balanced
       grid (T6, with M8 at 1.9 um every 5.882 um) and the relay stage (R13)
       closed them.
     - top-bump-grid. In the clean-checkout run top sign-off's IR (1.35% and
       1.45%), setup at SS (+17.8 ps) and DRC checks pass.
   * - R13
     - A relay for each direction at the middle of its span must also serve
       the destinations that it passed, so its second hop runs back over the
       same cuts: 1,632, 2,176 and 1,632 broadcast crossings at cuts 1 to 3
       against 1,088, 119 to 126% of the M4 and M6 tracks at the middle cut,
       and twice the repeaters between columns 1 and 2.
     - serious
     - One relay per net. Its count of 1,088 crossings at the middle cut
       holds only at the relays themselves, since just beside them a lane
       also carries the first hops from that side (T1).
     - top-relay-placement: demand and supply by layer at each cut from the
       top's global route with the relays placed, at most 81% of the free
       tracks of any lane and layer (a strip's M2 at cut 1, placement of
       45ef0a0)
   * - R14
     - A hop limit of 240 um of route cannot be met by strip nets: the path
       from column 3's spine register to ``u_group0`` needs at least 589 um
       through the north strip, so two such hops leave about +28 ps.
     - serious
     - The hop limit is a delay, at most 400 ps from the launching clock pin
       to the pin at the slow corner as placed, and strip relays stand in
       their strip.
     - top-relay-placement hop report on the layout of 112dd81: every hop
       within 293 ps at SS as placed (a strip net from its relay to the far
       row), and 34 of 9,792 over 400 ps on global-route wires, the worst at
       473 ps. It was not repeated on the release layout, where top
       sign-off's setup at SS passes with +17.8 ps on the same paths.
   * - R15
     - 1,088 or 2,176 relays on the top's six core-clock chains give 973 or
       1,154 flops a chain, at or over the 1,000 limit.
     - serious
     - Eight top core-clock chains of 732 flops and the ring chain of 266,
       ports ``scan_*[72:0]``.
     - floorplan check, which traces the chains in the placed top, and the
       scan shift check on the release netlists: 73 chains, the top's eight
       of at most 732 flops and its ring chain of 266
   * - R16
     - 2,176 relays in the central channel take it from about 58% to 82%
       covered and add about 1,088 M7 risers a column.
     - minor
     - Relays at their lane's height in the strips and the column channels;
       none in the central channel.
     - floorplan check on the placement of top-relay-placement: central
       channel 51%, column channels 35%, 54% and 35%, strips 15% covered. It
       passes in CI (every channel at most 70%).
   * - R17
     - The interface gave the broadcast's edges for the 7-cycle pipeline
       (``bcast_*`` changes at t + 2, sampled at t + 3, first valid word at
       R(0) + 7), so a partition bench written from it expects the broadcast
       a cycle early.
     - minor
     - The interface states these edges relative to the read-to-transmit
       depth: ``bcast_*`` changes at t + 3 and is sampled at t + 4, and the
       first word leaves at R(0) + 8.
     - every testbench run holds read to transmit at exactly 8 cycles, and
       ``workload`` reports 8 at both levels (FIGURE read_to_transmit_cycles).
       All six runs fail on the RTL with a depth of 7.
   * - T1
     - With every band relay between columns 1 and 2, the bands just west of
       that channel carry all 512 branches and the first hops of columns 0
       and 1, 768 nets on 844 tracks, and just beside the strips' relay
       windows a strip carries 432 of its 522 tracks before the relays' own
       pin access. The cut table measured neither place.
     - serious
     - Band relays in the channel between columns 0 and 1 for nets from
       columns 0 and 1 and between 2 and 3 for columns 2 and 3; the strips'
       trunk repeaters for columns 1 and 2 beside their relays.
     - top-relay-placement: the middle placement left 4,968 violations after
       detailed routing, the split one routed with none, and so does the
       release top
   * - T2
     - The hop limit counts from the launching clock pin, the partition's
       budget from the mean clock at its port registers, which may differ by
       25 ps, and 86 hops were over 400 ps on global-route wires.
     - serious
     - The hop report measures each hop with the 5% derate, as placed and on
       global-route wires, and lists the worst of each kind. The partition
       budget itself is checked by sign-off's setup at SS on the routed top.
     - top-relay-placement hop report, on an earlier layout (R14). In the
       clean-checkout run top sign-off's setup at SS passes with +17.8 ps,
       and ``make clock-report`` puts the two sides of every partition port
       within 7.7 ps.
   * - T3
     - The broadcast's edges and the select are tied to the read-to-transmit
       depth, which is right only while new stages go ahead of the broadcast
       input register. A stage added after the header stamp would move the
       interface's broadcast edges by a cycle that the RTL does not.
     - minor
     - None in this revision: the only stage added is the relay, ahead of the
       broadcast input register. A later stage after it needs a depth of its
       own.
     - every testbench run (read to transmit exactly 8)
   * - T4
     - The planned size counted 1,088 cells for the relays, while each relay
       brings a reset gate and an inverter too.
     - minor
     - The specification gives the synthesized top with the relays, 22,530
       cells, about 165,000 for the block.
     - sign-off's size check in the clean-checkout run: 22,522 cells at the
       top and 17,811 a partition, 165,010 for the block
   * - T5
     - The top's region table still listed broadcast relays in the central
       channel after the channel had lost its broadcast nets.
     - minor
     - The central channel's row lists no relays.
     - the specification's region table. The broadcast script sets every
       relay into a window of a column channel or a strip and stops when a
       window is full (top-relay-placement), but no own check measures where
       the relays stand in the placed top.
   * - T6
     - The relays and their drivers add current in the channels where they
       stand, about 5 W/mm2 in the channel between columns 1 and 2 by
       estimate, and the top already missed its IR share before them.
     - minor
     - The band relays are split over the two outer column channels, whose M5
       is twice as dense and which got M7 straps of both rails across their
       width. Each dense M5 pair is one two-net strap, both rails get an M7
       strap beside every partition middle, and M8 has four straps of each
       rail under every pad: VSS 1.45% and VDD 1.35% against 1.6%.
     - top-ir-balance, and top sign-off's IR check in the clean-checkout
       run
   * - R18
     - The grade's throughput goal, 1,536 Gb/s (32 links of 32 bits at
       1.5 GHz), leaves out the justification idle word of each frame. The
       workload counts 8,192 valid words in 8,194 cycles, so it reads
       1,537.2 Gb/s at 666 ps and misses with 1,535.6 Gb/s at the exact
       period of 666.7 ps. With the 1.41 GHz period left in its design
       description, the grade's bench reads 1,443.9 Gb/s.
     - minor
     - The goal is the specification's 1.44 Tb/s scaled by 709/666,
       1,533 Gb/s. The grade's design description
       (``designs/sunangel_fe_1500.json``) gives its own period, 0.666 ns.
     - ``workload`` (FIGURE throughput_gbps) in the grade's top sign-off run,
       signoff-sunangel_fe_1500: 1,537.2 Gb/s against 1,533 Gb/s, goals
       check passes.
   * - R19
     - The SDC bounded the clock crossings and the resets by one and two
       periods of 1.41 GHz, 709 and 1,418 ps. At 666 ps a ring FIFO entry
       that reaches the core in 1,400 ps meets 1,418 ps, but its pointer can
       arrive after two periods, 1,332 ps, so the entry is read 68 ps before
       it settles.
     - minor
     - The bounds are one and two periods of the grade, 666 and 1,332 ps,
       which the top's functional SDC now computes from the grade's period.
     - the top's functional SDC of the grade, and sign-off's sdc,
       constrained and exceptions checks in signoff-sunangel_fe_1500, which
       pass.
   * - R20
     - The hop limit sits 50 ps inside the partition's broadcast input budget
       and is judged as placed, which leaves out the growth to global route.
       On the layout of 112dd81 every hop was within 293 ps as placed, yet 34
       of the 9,792 read over 400 ps on global-route wires, up to 473 ps, so
       a hop can grow by 108 to 180 ps or more. At 666 ps the partition's
       budget is 430 ps and the same rule gives a limit of 380 ps. A hop
       placed at that limit could then reach 488 to 560 ps, 58 to 130 ps
       over the budget.
     - minor
     - Hops are judged on global-route wires, against the partition's
       broadcast input budget less the clock offset across its port. The
       grade's budget moved to 470 ps, and the second hop's relays, drivers
       and repeaters are SLVT.
     - ``make hop-report`` on the grade's layout (run grade-1500-closure):
       2 of 9,792 hops over 470 ps on global-route wires (worst strip hop
       472 ps, band 420 ps, no channel hop). Open, in the pending list.
   * - R21
     - The plan puts the registers on both sides of a port within 25 ps, but
       the clock report compared only each side's mean, so relays 30 to
       100 ps and the ring stop about 200 ps after the partitions' mean
       passed it. A relay 100 ps late whose first hop keeps 50 ps needs 75 ps
       to come inside the bound and then misses its first hop by 25 ps, so no
       clock target alone closes that lane.
     - serious
     - The bound holds per register: every register of the top beside a
       partition port within 25 ps of the partitions' mean at the slow and
       the fast corner. Relays, column registers and the ring stop have
       branches of their own with delay cells on their targets, and a relay
       shares its two hops' margin within the bound ("Closing both grades"
       in *Sunangel-FE design specification*). No lane lacked margin on its
       two hops together, so none needed SLVT on its first hop.
     - ``make clock-report`` (each register at both corners; fault case
       ``late_ring_stop.sdc``), ``make hop-report`` and hold at FF in both
       modes, in the clean-checkout runs of release 1.2; run
       boundary-clock-targets.
   * - R22
     - "A relay clocked d earlier gives d and takes d" holds only while its
       clock path is shared with the other end of each hop. A branch of its
       own that splits 200 ps before the leaves loses about 10 ps to 5% OCV on
       each hop, so a first hop with 50 ps spare given d = 40 ps ends near
       -10 ps.
     - minor
     - The relay branches split at the column tap, where the column's
       partitions and registers split too, and the targets come from timing
       with that OCV in it: the hops are timed with propagated clocks and
       5% OCV, and every lane's two hops kept margin at its target.
     - ``make hop-report`` on global-route and extracted wires and flat
       timing at SS and FF in the clean-checkout runs of release 1.2.
   * - R23
     - "Any ratio is legal and the test must hold at each" cannot be met: at
       a much higher core-to-ring ratio no phase window holds a step's run of
       accesses. A test whose phase picks the expected outcome checks only one
       case at each ratio. "A bench failure is never edited away" read as
       forbidding the fix.
     - minor
     - The test holds from 14.10 to 15.02 core clocks a ring clock at any
       phase, a range that *Sunangel-FE interface* states. Each frame-
       dependent step waits for its phase window, the phase never picks an
       outcome, and the alarm check is split into blocks of eight links. The
       change was made by someone other than the RTL's author.
     - ``make bench-ratio`` in CI (registers at 666, 680, 690 and 709 ps,
       ring phases 1.1 and 7.7 ns), which fails on the release 1.1 test body
       at 666 ps; run registers-clock-ratio.
   * - R24
     - In the functional mode no path samples ``scan_out``, yet its top-side
       figure held the top port's 320 ps output delay (510 ps against a
       370 ps budget at 1.41 GHz), so re-deriving its split would move a
       partition budget for a path with no function.
     - minor
     - The requirements time the scan ports only in scan shift. The
       functional constraints keep the links' budgets on them so that every
       endpoint is timed, with no exception, and the ``scan_out`` group is
       judged in the shift mode. No functional split moved. In shift the
       partition's ``scan_out`` budget is 6 ns, since the top port keeps half
       the shift period for the tester.
     - sign-off's constrained and exceptions checks; ``make hop-report`` on
       ``scan_out`` in the shift mode, in the clean-checkout runs of
       release 1.2.
   * - R25
     - The plan said the 1.41 GHz grade "keeps" SIGNOFF PASS although its own
       hop report failed and was listed, and a re-split moves time into the
       released partition, which had +26.8 ps of setup.
     - minor
     - The 1.41 GHz grade must pass again with every own check, the hop
       report included. Its broadcast split moved by 20 ps, and its partition
       was laid out and signed off again on it.
     - clean-checkout ``make signoff`` of both grades and the release runs of
       release 1.2.
   * - R26
     - SLVT was given as 10.3% of the block, which does not show the 25%
       limit at each level, and moving time from the first hop to the second
       could call for SLVT on first hops.
     - minor
     - SLVT is reported for each level and grade. No first hop took SLVT.
     - ``make check-slvt`` at both levels of both grades in the
       clean-checkout runs of release 1.2.
   * - I12
     - Found by the 1.5 GHz grade's sign-off run: the bench's ``registers``
       test failed at 666 ps with 9 LINK_STATUS reads missing their alarm
       bits. After the table swap it waited for phase 100 of the current
       frame, which its ring accesses had already passed at 666 ps (its
       ``SWAP`` read was judged 104 cycles after the release against 95 at
       709 ps), so the alarm check and clear ran one frame late and the
       read-back waited for a release by its index that had passed. Design
       and model followed the alarm rules.
     - minor
     - Frame-dependent steps start by phase 2,400 and fail the run if they
       cross a release, the alarm check runs in blocks of eight links, and
       the read-back waits for the release after the clear. ``+ring_phase_ns``
       places the ring clock. Every expectation of the test at 709 ps is
       kept, with the same values and masks.
     - ``make bench-ratio`` in CI; the six bench runs at 666 and 709 ps in
       sign-off; run registers-clock-ratio.
   * - R27
     - The plan named only ``top_registers`` and ``group_monitor`` as
       changing. The reference model refuses every fourth word and returns the
       old ``ID`` value, so the first summary read and every ``ID`` read fail
       against it, and the bench checks 0x0103 as refused. The bench
       description in ``tb/`` was read by nothing and gave another time limit
       than the design files.
     - serious
     - The model changes with the RTL. Every expectation of release 1.2 is
       kept except the ``ID`` value, and the fourth words that the summary
       does not take, 0x0103 among them, stay refused. The register map left
       the locked files, the stale description left the project, and the run
       list and time limit stay those of the design files.
     - all six bench runs on the changed RTL at 709 and 666 ps (sign-off's
       bench check of both grades), ``make bench-ratio``; the diff of the
       ECO's model and bench patch against release 1.2.
   * - R28
     - The test read ``LINK_STATUS`` of every link only with SYNC masked or
       expected 1, so a summary that gives SYNC = 1 for every link, or one
       group's bits in another group's place, would pass.
     - serious
     - The summary is read wherever every link's ``LINK_STATUS`` is read and
       at the step where a link is disabled, and each read is checked exactly
       against the model, SYNC bits of 0 included. Four faults planted in the
       new decode are sign-off faults, and a surviving mutant of the new
       logic gets a better test.
     - ``registers`` run; sign-off's faults check of the top at both grades;
       its mutants check at both levels and grades.
   * - R29
     - The start was to be "identical to the released layouts", but those
       were built from 44ca9b9 and 98fd4a1, later commits changed inputs of
       the routed repair and the partition's constraints, and no hashes were
       committed.
     - serious
     - Release commit d97d967 was built from a clean checkout at 8 threads at
       both grades and signed off at both levels. The hashes of its DEF
       bodies and netlists are committed, and the ECO stage stops if its start
       differs from them or if the checkout lacks the release commit.
     - run summary-registers-eco (release-1.2 start); the ECO stage's start
       check in ``make signoff`` and CI; sign-off's frozen check.
   * - R30
     - The decode lands on the top's tightest path at 1.5 GHz, from the ring
       stop's request registers to ``monitor_req_valid`` and the response,
       with placement and tree frozen, +8.6 ps of setup and 24.8% SLVT.
     - serious
     - The paths' slack was read on release 1.2's layouts first (43 ps and
       more at SS, 32 ps and more at FF), the decode was built to fit, and the
       paths are listed targets of the ECO with their slack before and after.
     - top sign-off's setup at SS of both grades; ``make summary-targets``.
   * - R31
     - The released top is filled, so there is no free site, and a
       legalization with unfixed cells moves neighbours.
     - minor
     - The start is the routed top before fill, every existing cell is held
       through the placement of the new ones, and fill is placed after the
       ECO.
     - sign-off's frozen check (placement) and its goals on cells moved and
       removed, at both grades.
   * - R32
     - ``group_monitor`` answers register 3 with the loss count, so a summary
       hit that does not exclude it ORs a count into the summary. Gates carry
       no RTL names, so one netlist patch can't serve both grades.
     - minor
     - The last group's status read steps aside for a summary read. One RTL
       change, and one script derives each grade's netlist patch by function.
     - ``registers`` run and the planted fault of the loss count; sign-off's
       equivalence check of each grade's final top netlist.
   * - R33
     - The ordering table covered only an alarm event against its clear, so
       no rule said what a read that meets an event returns.
     - minor
     - The interface states the outcome of a ``LINK_STATUS`` read and of a
       summary read that meet an alarm set, an alarm clear or a SYNC change in
       the same cycle.
     - ``registers`` run against the model.
   * - I13
     - A release during a partition's BIST changed ``SKEW`` of its links. The
       FIFOs report no range error while BIST owns them, so the monitor took
       the release as in range and stored the age of the marker written
       before BIST, (4,097 + d) mod 128, or the age of a marker still under
       128 cycles old at that release.
     - serious
     - ``link_monitor`` sets ``SKEW`` only at a release whose marker word
       leaves the partition's aligned port in the cycle of its range pulse,
       which every release in range does and no release during BIST does.
     - ``registers`` run (BIST in partition 5 with skews 127, 44, 0 and one
       random, and in partition 4 between a marker and the release); the
       planted fault ``skew_during_bist`` in sign-off's faults check.
   * - I14
     - A master whose frames alternate 4,096 and 4,098 cycles, with the
       reference marker at D(0) - 11, was never acquired. The marker window
       is one nominal frame wide, so one window held two markers and the
       next none, and the candidate was cleared at every other evaluation.
       A link 40 cycles behind stayed out of range at every release.
     - serious
     - A candidate is kept through one evaluation without a marker and
       cleared at the second in a row (*Sunangel-FE interface*, section
       "Sequencer and servo"). A load still needs two agreeing markers, and
       J stays 1 without a marker.
     - ``servo`` run (load at evaluation 3 with every ``SERVO_STATUS`` read
       against the model, the control loaded at the second evaluation, and
       a false marker that outlives one lost frame without a load); the
       planted fault ``candidate_dropped`` in sign-off's faults check.
   * - I15
     - A ring reset alone, falling inside the capture window of the ``clk``
       edge at which the ring master takes a request, could split the take.
       ``u_ring_in_core_sync``'s output is cleared asynchronously and reached
       ``core_fifo_run`` and ``request_pop`` through gates only, while the
       master's registers are reset by the core reset alone. ``enable_write``
       could load without the request, so the monitor's receive enables went
       wrong, or ``state`` could load ``SEND`` with the last request's address
       and data, a write that no host issued. The core reset's term took the
       same path.
     - serious
     - Either reset's combined term passes two more flops before the FIFOs'
       core side and the master use it, and the cleared flag that crosses to
       the ring side samples the term and rises only after the pointers are
       cleared. An asynchronously asserted term now reaches only registers
       that it resets itself, a reset pipeline register or a synchronizer.
       On the ring side every register that the terms reach is reset by
       them, so nothing changed there. ``ring_req_ready`` still falls at once
       and rises at the same ring edge.
     - ``make check-reset-x-assert-rtl`` (the synchronizer output of each
       reset forced unknown at the pop edge, the flops that sample it settled
       to 0 and to 1, the master and its enable copy known for 3,000 edges);
       its self-test on the old ``reset_control``; ``resets`` run.
   * - I16
     - The requirements put the register-ring master "on its own clock", and
       the specification, the integration notes and the README said that
       ``ring_clk`` reaches the master. In the RTL the master and the whole
       ring run on ``clk``.
     - minor
     - The host port runs on its own asynchronous 100 MHz clock
       (``ring_clk``), with the ring side of both ring FIFOs, and the master's
       packet logic runs on ``clk`` beside the ring, which it drives one flit
       a cycle. The specification, the integration notes and the README
       state it.
     - sign-off's crossings check (the two clocks meet only in the ring FIFOs
       and the reset handshake); the clocking tables of the specification and
       the integration notes.
