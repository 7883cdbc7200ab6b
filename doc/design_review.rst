Sunangel-FE design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and each finding below came with a
failing case. The plan was fixed for every one of them, and no requirement was
eased. Rows R1 to R12 are that review. Rows S1 to S5 are a second review of the
fixed plan, and rows P1 to P3 were found while writing the specification. Both
are fixed in *Sunangel-FE design specification* and *Sunangel-FE interface*.

A serious finding breaks normal operation or a target, and a minor one only
weakens a margin or a choice. The last column names the testbench run or the
layout run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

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
     - ``core_reset``, ``ring_reset``
   * - R2
     - A BIST engine or ring stop whose clock gate was closed when the
       synchronous reset arrived kept a random state, so BIST could own the
       FIFO ports after a reset.
     - serious
     - The clock gate wrapper opens the clock while the synchronous reset is
       asserted.
     - ``core_reset`` from a random start, ``bist``
   * - R3
     - A marker 0 cycles old made the FIFO read and write one address in one
       cycle, which the SRAM leaves undefined, so a word 128 cycles old could
       leave as valid.
     - serious
     - Skew range 0 to 127, with a bypass register at skew 0. The macro model
       returns X for a read of the address being written.
     - ``skew`` (0, 1, 127 and 128 on different links at one release)
   * - R4
     - The slot-0 entry of the swap frame was read one slot ahead, before
       ``seq_swap`` arrived, so the first cell after each swap followed the
       old table.
     - serious
     - ``seq_swap`` comes with the slot-0 entry read and switches the read
       table and the ring's write table there. A later request takes the
       following frame, and the cut-off is given in cycles.
     - ``swap`` (request at the cut-off and one cycle after)
   * - R5
     - After a core reset the phase error could be 2,048 cycles. At one cycle
       a frame that takes 5.95 ms, and integrator windup kept the links out of
       range until about frame 10,000.
     - serious
     - Direct phase load after a reset, on a change of reference link and
       when the error exceeds 64 cycles. The integrator is held while the
       output is saturated.
     - ``servo``
   * - R6
     - The aligner's window advanced on valid words only, so at any offset
       but 0 the last word before the justification cycle took 8 or more bits
       of the idle word, in every frame.
     - serious
     - The window shifts every cycle, the justification cycle carries a full
       idle word, and valid and marker travel with each aligned word.
     - ``align`` (several bit offsets, slot 255 word 15), ``justify``
   * - R7
     - ``tx_marker`` was copied from the source, so an output that left slot
       0 unused sent no marker and the next element idled that link for the
       whole frame.
     - serious
     - Each partition sets ``tx_marker`` from its frame counter. The source's
       marker is only compared, and a mismatch goes to the monitor.
     - ``slot0``
   * - R8
     - One ``seq_hold`` cycle forced the transmit idle and held the read in
       the same cycle, seven stages apart, so slot 255 word 9 was lost and a
       stray header left later.
     - serious
     - The hold mark travels down the pipeline with its read, and every
       control that follows a word is delayed by one depth parameter.
     - ``justify`` (frames with 0, 1 and 2 justification cycles),
       ``workload``
   * - R9
     - At the cut between columns 0 and 1 about 1,348 nets met 1,291 raw
       east-west tracks, 968 after the router's default reserve.
     - serious
     - Control wires kept local for a demand near 1,150, spine tracks given
       by a script, and wider link-edge strips as the fallback.
     - top global route per cut
   * - R10
     - The top's logic other than the spine, at least 18,300 cells, filled
       the 12 um west channel to 76% before the clock tree and hold buffers.
     - serious
     - The monitor's per-link logic moved to the central channel, and each
       channel's area is budgeted from the first synthesis.
     - placed top channel utilization
   * - R11
     - VDD bumps in even columns gave VSS 16 bumps and left 83 um unfed at the
       die's ends, for about 2.8 times VDD's drop.
     - serious
     - Bumps in a checkerboard, 18 per rail, with both rails in every column.
       The grid is sized for the worse rail.
     - per-rail IR reports
   * - R12
     - At 2 links per partition the eight partitions carry 16 links, 722 Gb/s
       against the 1,440 Gb/s target.
     - minor
     - The sizing parameter stays at 4.
     - first synthesis cell count, ``workload``
   * - S1
     - A zero payload word passed the header check (the CRC of zero is zero),
       so an aligner could lock to a wrong offset inside a run of zeros.
     - serious
     - The HEC is the CRC XOR 8'h55, and a marker off the header position
       returns the aligner to HUNT.
     - ``align``
   * - S2
     - A core reset alone could put an old or half-written table into
       service.
     - serious
     - After a reset no table is valid, and the outputs send idle words,
       still with markers, until the first swap.
     - ``swap``
   * - S3
     - Justification cycles and unused slots could make a good link lose
       sync.
     - serious
     - The word position advances on valid words only, and idle words count
       as neither good nor bad headers.
     - ``align``, ``justify``
   * - S4
     - Losing the reference link, or one false marker, could stop all
       outputs.
     - serious
     - Without a reference marker the frame runs freely with one
       justification cycle. A phase load needs two successive markers that
       agree.
     - ``servo``
   * - S5
     - A short reset could clear the two sides of a ring FIFO at different
       times and replay old requests.
     - serious
     - Each FIFO side is held in reset until the other side confirms that its
       pointers are cleared.
     - ``core_reset``
   * - P1
     - A partition has about 3,900 flops by estimate, so four scan chains
       would hold about 975 flops each, too close to the 1,000-flop limit for
       an estimate.
     - minor
     - Eight chains per partition, 69 at the top's ports.
     - first synthesis cell count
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
     - ``registers``
