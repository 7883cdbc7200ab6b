Sunangel-FE design specification
================================

Sunangel-FE is the cell path of one fabric plane. It takes 32 receive links
from the PCS, finds the cell boundaries in each, lines the links up on one
local frame and switches the cells onto 32 transmit links under a slot table.
The fabric element carries four of these blocks, one per plane, so each block
serves a quarter of the chip's 128 links.

We build it in ASAP7 at 1.41 GHz (709 ps) as eight identical hardened
partitions (``link_group``) under a top level (``sunangel_fe``). A partition
aligns and deskews four receive links and drives four transmit links. The top
broadcasts all 32 aligned links back into each partition and holds the frame
timing, the servo, the alignment monitor and the register ring master. What is
seen at the ports and through the registers is fixed in *Sunangel-FE
interface*, and the ring's flits in *Register ring*. Here we explain how the
design produces that behavior and how it is laid out.

Targets
-------

==============================  ====================================================
Item                            Target
==============================  ====================================================
Core clock ``clk``              1.41 GHz (709 ps)
Ring clock ``ring_clk``         100 MHz, asynchronous to ``clk``
Scan shift                      100 MHz on both clocks
Setup corner                    SS, 0.63 V, 100 C, 5% OCV
Hold corners                    SS and FF, 5% OCV
Clock uncertainty               21 ps setup, 8 ps hold
Modes                           ``func`` and ``shift``
Throughput                      1,440 Gb/s sustained over all 32 links
FIFO read to transmit word      at most 12 cycles
Threshold voltage               SLVT at most 25% of cells, LVT unrestricted
Partition                       58% utilization, outline near 1.3:1, M1 to M6
                                with two thirds of the M6 tracks
Top                             outline about 2.4:1, channels at most 12 um, M1 to M7
Power layers                    M8 and M9, power only
Static IR drop                  3% per rail at 1.25 times peak power, at every level
==============================  ====================================================

The SRAM timing views are typical-only, so they carry a 10% derate, and timing
figures that rest on them are estimates.

Links, cells and frames
-----------------------

A link carries a 32-bit word, a valid bit and a frame marker in each cycle,
with no backpressure. A cell is 16 valid words (64 bytes), and word 0 is the
header. The header's low byte is the header error check (HEC), a CRC-8 of bits
[31:8] XORed with 8'h55. The constant matters because a plain CRC of an
all-zero word is zero, which would let a run of zero payload pass as headers.
Bits [12:8] of a transmitted header carry the source link number. The
polynomial, bit order and worked examples are in *Sunangel-FE interface*,
section "Link format".

A frame is 256 slots of one cell each, then zero, one or two justification
cycles that carry idle words. The nominal frame has one justification cycle
and lasts 4,097 cycles. The marker is set on word 0 of slot 0. The servo uses
the justification count to steer the local frame, as described under "Servo"
below.

At a 709 ps period the 32 links carry 32 x 32 bits per cycle, 1,444.3 Gb/s.
One cycle in 4,097 is a justification cycle, which leaves 1,443.9 Gb/s of cell
words (derived), 0.27% above the target. A frame with two justification cycles
still gives 1,443.6 Gb/s.

Data path
---------

Each link has a column of its own inside its partition. Link L belongs to
partition L / 4 as its local link L % 4, so link 13 is local link 1 of
``u_group3``.

Receive and word aligner
~~~~~~~~~~~~~~~~~~~~~~~~

The receive word is registered at the pin. The PCS cuts the serial stream into
words at an unknown bit offset (0 to 31), so a sender's word usually spans two
receive words. The aligner keeps a registered 63-bit window of two consecutive
receive words and shifts it every cycle, whether or not the word is valid. In
each cycle it checks the HEC at all 32 offsets in parallel, and one priority
encoder stage picks the lowest good offset. At offset 5, for example, the
sender's word is bits [58:27] of the two receive words placed side by side
(``{rx[m], rx[m+1]}``). Valid and marker travel with each
aligned word.

The aligner has the states HUNT, PRESYNC and SYNC. It counts a word position
from 0 to 15 that advances on valid words only, so idle words between cells and
the justification cycle neither help nor hurt a link's lock. A run of good
headers 16 valid words apart reaches SYNC, and a run of bad ones returns to
HUNT. A marker on a word whose position is not 0 also returns the aligner to
HUNT, which stops a lock at a false offset that happens to show good HECs. The
state table and the word written in each state are in *Sunangel-FE interface*,
section "Word aligner".

In SYNC each header is checked again. A bad one is reported to the monitor on
``mon_hec_error`` and passed on unchanged, because the transmit side updates
the HEC incrementally and a bad header must stay bad. The aligner writes one
word into the deskew FIFO per cycle, a fixed number of cycles after the
receive register (``RX_TO_WRITE``).

Deskew FIFO and release
~~~~~~~~~~~~~~~~~~~~~~~

Each link's FIFO is one ``fakeregfile_128x64`` two-port SRAM behind the
``deskew_ram`` wrapper, written in each cycle with marker, valid and data (34
of its 64 bits). It works as a delay line. The write address advances every
cycle, and the read address trails it by the link's skew, 0 to 127 cycles,
which gives the 128 cycles of skew range.

All 32 FIFOs release on the same local frame boundary. At the release each
link's read address is loaded from the address where its latest marker was
written, provided that marker is 0 to 127 cycles old. A link whose marker was
written 40 cycles before the release reads from 40 words behind the write
address until the next release. A link without a marker in range is out of
range for that frame. It sends idle words and pulses ``mon_range_error``. The
exact rule is in *Sunangel-FE interface*, section "Deskew FIFO and release".

The SRAM leaves a read and a write of one address in the same cycle undefined,
and its model returns X for it. At skew 0 that is what the delay line asks
for, so the FIFO returns the word being written through a bypass register
and ignores the SRAM's read data in that case.

Broadcast and crossbar
~~~~~~~~~~~~~~~~~~~~~~

The FIFO output is registered at the partition's inner edge and leaves on the
136-bit aligned port (``align_*``). The top registers each partition's aligned
port in the central channel beside the partition (the spine register) and
again near the middle of the die (the relay register), and broadcasts all 32
links, 1,088 bits, from the relays back into all eight partitions on
``bcast_*``, where they are registered again at the inner edge. Each source
passes one spine register and one relay whichever partition it goes to, so all
32 sources reach every partition at the same latency and the crossbar can
choose among them in one cycle.

The crossbar slice gives each of the partition's four transmit links its
source, a 32:1 multiplexer of 34 bits in two registered stages. The first stage
reduces each group of eight links to one (four 8:1 multiplexers per output),
and the second picks one of the four groups. The slice then writes the source
link number into header bits [12:8] and updates the HEC by adding the CRC of
the changed bits. Because the CRC has no initial value or final XOR, and the
8'h55 constant cancels, the new HEC is the old HEC XOR CRC8(old[31:8] XOR
new[31:8]).

For example, a header 32'h12345629 (a good HEC) taken from link 5 has bits
[12:8] changed from 5'h16 to 5'h05. The changed bits are 24'h000013, whose
CRC8 is 8'h79, so the stamped word is 32'h12344550, and 8'h50 is indeed the
HEC of 24'h123445. Had the header arrived with HEC 8'h28, it would leave with
8'h51, still bad.

The word is registered at the link-edge pin. The transmit marker is not copied
from the source. Each partition sets ``tx_marker`` on word 0 of slot 0 from its
frame counter, so an output sends a marker in each frame even when slot 0
is unused. The source's marker is compared with it and a mismatch goes to the
monitor on ``mon_marker_mismatch``. The full case table is in *Sunangel-FE
interface*, section "Transmit word".

Pipeline and latency budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture allows at most 12 cycles from the edge at which a FIFO takes
its read address to the edge that puts the word on ``tx_*``, because the
schedule assumes that each cell leaves on its slot. The pipeline uses 8
(``READ_TO_TX``).

=====  ===================================  ==============================================
Edge   Stage                                Place
=====  ===================================  ==============================================
0      FIFO takes the read address          partition, link column
1      aligned-port register                partition, inner edge
2      spine register                       top, central channel beside the source partition
3      relay register                       top, at its lane's height ("Broadcast relay")
4      broadcast input register             partition, inner edge
5      crossbar stage 1 (8:1)               partition, crossbar band
6      crossbar stage 2 (4:1)               partition, crossbar band
7      header stamp and HEC update          partition, crossbar band
8      transmit register                    partition, link edge
=====  ===================================  ==============================================

That leaves four cycles for stages that timing closure proves necessary. Each
control that follows a word (the justification idle, the select, the transmit
marker) is delayed by the same depth parameter, so adding a stage moves them
all together. The relay stage was added that way, and it made the latency from
``frame_pulse`` to ``tx_marker`` one cycle longer, 8 cycles instead of 7.
*Sunangel-FE interface* defines that latency and the broadcast's edges in terms
of the depth, so the testbench measures it at the ports.

The timing-critical paths are these:

- SRAM read to the aligned-port register, 50 to 80 um from the FIFO's pins
  near the link edge to the inner edge
- the broadcast's two top hops, spine register to relay and relay to the
  farthest broadcast input register, each up to about 260 um along its lane
  and held to the hop limit in "Broadcast relay"
- the two crossbar stages
- the select fanout at each cell boundary, which drives 34 multiplexer
  slices
- the frame counter, which would drive 32 FIFO read enables if it were not
  copied into each partition

The selects are read one slot ahead and registered in several copies, and each
partition keeps a copy of the frame counter, as described below.

Slot table and frame timing
---------------------------

Slot table
~~~~~~~~~~

Each partition holds two slot tables, A and B, each one ``fakeram7_256x32``
single-port SRAM behind the ``slot_table_ram`` wrapper. An entry holds one byte
per local transmit link, with bit 7 as the enable and bits [4:0] as the source
link. One table is active and read by the crossbar. The other is the shadow,
and it is the only one that the ring reads and writes. Since the two roles
always sit in different macros, single-port SRAMs are enough.

The active table is read once per cell, one slot ahead, and the selects are
registered in copies before the cell boundary. After a reset table A is active
and neither table is valid, so all outputs send idle words, still with
markers, until the first swap. That keeps an old or half-written table out of
service after a core reset alone.

A swap is requested through the top's ``SWAP`` register. The sequencer sends
``seq_swap`` together with the read of the next frame's slot-0 entry, and the
partition switches both the table it reads and the table the ring writes at
that point. A request registered after the cut-off takes the following frame.
The cut-off and the rule for a ring write that meets a swap are in *Sunangel-FE
interface*, section "Slot table and swap".

Sequencer
~~~~~~~~~

The sequencer in the top's west channel owns the local frame counter (slot,
word within the cell, justification). It sends three strobes to each
partition through the same number of pipeline stages.

=============  =================================================================
Strobe         Use in the partition
=============  =================================================================
``seq_frame``  reloads the partition's slot and word counters at the release
``seq_hold``   marks a held read, and travels down the pipeline with that read
``seq_swap``   switches the active and shadow tables at the slot-0 entry read
=============  =================================================================

The partition's counter runs freely between ``seq_frame`` strobes and wraps
through the justification cycles. With one counter per partition, no signal
from the top drives 32 read enables across the die. ``frame_pulse`` leaves the
west edge at each release. After a core reset the first release comes at a
fixed edge (``FIRST_RELEASE``), and the strobe timing at the partition pins is
in *Sunangel-FE interface*, section "Partition interface timing".

Servo
~~~~~

The PI servo steers the local frame to the master's frame markers. The
partitions report each marker as it is written into a FIFO (``mon_marker``),
and the servo follows the reference link chosen in ``SERVO_CTRL``. Once per
frame, at phase 4,080 in the frame's last cell, it predicts the reference
link's skew at the next release and subtracts the set point, which by default
is the middle of the skew range. The result, taken modulo the nominal frame,
is the error e.

Each evaluation takes the last reference marker written in the window
D(k-1) - 12 < t_m <= D(k) - 12, where D(k) is the evaluation edge. The 12
cycles let a marker from the farthest partition reach the servo in the west
channel before it acts, and since the windows of successive evaluations join
up, no marker is lost between them.

In TRACK with a small error, a proportional and integral filter picks J, the
number of justification cycles that end the current frame. J = 0 moves the next
release one cycle earlier against the master, J = 2 one cycle later, so a
correction moves the frame by one cycle without dropping a cell word. The
integrator is held while the output is saturated. For example, with e = 3 and
an empty integrator, the servo gives three frames of 4,096 cycles (e falls to
2, then 1, where the integrator takes 1), and then sits at e = 0 with J = 1.

A large error is not walked off one cycle a frame, which after a reset could
take up to 2,048 frames. Instead the servo loads the frame phase directly, but
only when two evaluations with a marker, with at most one evaluation without a
marker between them, agree within two cycles, so one false marker cannot move
the frame. The candidate outlives one evaluation without a marker because a
marker that moves back and forth by one cycle across D(k) - 12, as it does for
a master whose frames alternate 4,096 and 4,098 cycles, leaves one window with
two markers and the next with none. A second evaluation without a marker in a
row clears it. The rule holds in every state. After a phase
load the servo is in TRACK, and an error above 64 cycles there again needs two
agreeing evaluations before the next load. A phase load and a change of
reference link both clear the candidate, so a candidate left over from before
can never confirm a load. The agreement is taken modulo the nominal frame like
the error itself, so errors of 2,048 and -2,048, which are one cycle apart,
match. Without a reference marker the frame runs freely with J = 1, so losing
the reference link does not stop the outputs.

A phase load cuts the current frame short or lengthens it. The partitions'
counters only realign at the next release, and the slot-0 entry for that frame
is read on the old count, so the partial frame and the next full frame are
both held idle, without markers. Traffic resumes at the second release after
the load. The evaluation rule, the states and the filter arithmetic are in
*Sunangel-FE interface*, section "Sequencer and servo".

Alignment monitor
-----------------

The monitor keeps, for each link, the aligner state, saturating counters of
HEC errors and sync losses, the skew measured at the last release in range,
and sticky alarms for out-of-range releases and marker mismatches. A release
counts as in range when it raises no range error and the marker word leaves the
partition's aligned port at the same cycle. During a partition's BIST no range
error is raised but nothing is released, so the skew stays as it was. Its per-link
logic sits in the central channel beside each partition, where the ``mon_*``
wires arrive, so none of these wires crosses the die. The registers are in
*Sunangel-FE interface*, section "Top (stop 8)".

Register ring
-------------

The host port and the ring side of both ring FIFOs sit in the top's west
channel on ``ring_clk``. The ring master beside them runs on ``clk``, like the
whole ring. The host port takes one request per ring clock, and requests and
responses cross to the core clock through the two asynchronous FIFOs. Inside the core clock domain the ring is
a narrow chain of 16-bit flits through the top's register stops and the eight
partitions, one register stage per stop. It runs east along the south row and
back west along the north row.

The partitions are identical hardened copies, so none of them can tell its
number from a strap. Ring stops are therefore addressed by their position on
the ring, as *Register ring* describes. Stop 15 writes to all eight partitions
at once. Such a broadcast write passes through every stop, and each partition
copies it on the way, so it holds the ring for 16 core cycles. A read or write
of one partition's register holds it for 21 core cycles, because the response
has to finish the circle.

A full schedule, 256 entries in each of eight partitions, is 2,048 writes.
Each of them holds the ring for 21 core cycles, which is longer than one ring
clock (14.1 core cycles), so the ring and not the host port sets the pace. The
schedule loads in about 43,000 core cycles, which is 3,050 ring clocks or
30.5 us (derived). The first plan gave 2,100 ring clocks, because it assumed
one write per ring clock, and that figure was wrong. A schedule that is the
same in all partitions takes 256 broadcast writes and loads in about 4,300 core
cycles (3.0 us).

Memory BIST and test
--------------------

Each partition has one BIST engine that runs March C- on its six memories,
through both ports of each FIFO. It is started and read through the partition's
``BIST`` register, or in all eight partitions at once through stop 15. While it
runs, the partition's transmit links and aligned port send idle words and its
tables are not valid. When it ends all six memories hold zero, and the outputs
stay idle until the next swap (*Sunangel-FE interface*, section "Memory BIST").
The top's test controller reports ``test_mode`` in its ``TEST`` register.

Clocking
--------

=============  =========  =====================================================
Clock          Period     Reaches
=============  =========  =====================================================
``clk``        709 ps     the partitions, the channels' logic, the core side
                          of both ring FIFOs
``ring_clk``   10 ns      the host port and the ring side of both ring FIFOs,
                          west channel only
=============  =========  =====================================================

``clk`` enters on the west edge. The top's tree feeds the registers in the
channels and the eight partition clock pins, and each partition has a tree of
its own. The top's tree reaches a partition clock pin earlier than the top's
registers by the partition's insertion delay, which is taken from the partition
timing view. The registers on both sides of each partition port then see the
same mean clock arrival. The port budgets in "Partition interface" assume this.
The partition's own tree has a latency of 183 ps at the slow corner with
14.2 ps of skew (run group-ring-budget-grid).

The top's tree is a trunk built by hand from the clock port to one tap per
partition column, every tap the same number of buffers and microns from the
port, and the tree builder grows trees only below the taps (run
top-clock-taps). Delay cells put each column's registers behind its partition
pins by the partition's insertion delay. The partitions' port registers must
then clock within 25 ps of the top registers across each of their ports, at
both the slow and the fast corner, and the clock report
(``make clock-report``) measures that offset.

No partition is clocked late on purpose. The first full pass did so, with two
more delay cells ahead of the partition pins at columns 0 and 2 and four at
column 3, because its single broadcast hop could not reach the end columns in
time (run top-clock-taps). That left up to about 100 ps between the two sides
of those partitions' ports and cost their outputs as much as it gave their
inputs. The relay stage shortens the broadcast's longest hop to about half,
so the offset is no longer needed.

The only paths between the two clocks are the ring FIFOs' Gray-coded pointers,
which pass through two-flop synchronizers (``sync_bit``), and the reset
crossings described below. The constraints bound these crossings with a
maximum delay instead of cutting them.

In ``shift`` mode both clocks run at 100 MHz from their pins. Clock gates
are ``ICGx1`` cells behind the ``clock_gate`` wrapper, with the test enable tied
to ``test_mode``. They gate the logic of disabled links and outputs, the BIST
engines, the ring stops and the monitor counters. The wrapper also opens the
clock while the synchronous reset is asserted, because a flop behind a closed
gate would otherwise miss its reset.

Resets
------

``rst_n`` is asserted asynchronously and released through a ``reset_sync`` in
the west channel. The synchronized reset then travels as a synchronous reset
through the same number of stages to each partition, so all eight leave reset
at the same edge. ``ring_rst_n`` does the same in the ring clock domain. Each
partition registers ``rst_n`` at its pin like every other input and leaves
reset one edge later, so the fanout to all of its registers has a whole cycle.
The reset synchronizers hold the only flops with an asynchronous reset. All
other flops reset synchronously, because the ASAP7 scan flop has no reset
pin.

Each reset is also synchronized into the other domain, and either one clears
both sides of both ring FIFOs, so queued requests and responses are discarded.
Each side of a FIFO stays in reset until the other side confirms that its
pointers are cleared. Without that handshake a short reset could clear the two
sides at different times and replay old requests. ``ring_req_ready`` falls at
once on either reset and rises only when both domains are out of reset.

A synchronized reset term that is asserted asynchronously may only reach
registers that it resets itself, or another synchronizer. The ring master and
the FIFOs' core side run on ``clk`` but are reset by the core reset's pipeline
alone, so they take either reset's assertion through two more flops, and a
fall near a ``clk`` edge reaches all of them at one edge. On the ring side
every register that the terms reach is reset by them.

While the core is in reset, receive words are ignored and transmit links send
zero. While only the ring domain is in reset, traffic, tables and core
registers are unaffected. The outcome of each reset alone, and of the first
access after it, is in *Sunangel-FE interface*, section "Resets".

Floorplan
---------

Partition
~~~~~~~~~

We size the partition from its area at 58% utilization, counting standard
cells and macros over the core. The first plan took 33,000 cells and about
3,100 um2 from an estimate. The first synthesis gave 19,053 cells and 4,619
flops, and the RTL changes since then have brought the partition to 17,735
cells with the same flops. The count is little more than half the estimate,
but the area is close to it, because the cells are larger on average than the
estimate assumed. The flops alone take about half of the cell area. ``flow/outline.tcl`` derives the outline from
the synthesized area at the first layout, as below, and the floorplan check
fails if a later netlist moves more than 2% from that area.

=====================================================  =============
Item                                                   Area (um2)
=====================================================  =============
Synthesized area, macros included                      4,549
Deskew FIFOs, 4 of 8.36 x 33.6 um                      1,123.6
Slot tables, 2 of 8.36 x 42.0 um                       702.2
Standard cells (4,549 - 1,825.8)                       2,723.2
Scan flops, 4,619 x 0.0729 um2 over the plain flop     336.7
Cells and macros                                       4,885.7
Core at 58% (derived)                                  8,423.7
=====================================================  =============

At 1.3:1 that core is 80.50 um high. Snapped to whole rows (0.27 um) and sites
(0.054 um) it becomes 298 rows by 1,939 sites, 104.706 x 80.460 um (1.30:1,
derived). The core sits two rows (0.54 um) inside the outline on every side,
so that no grid shape but the M6 straps reaches the edge, where it would
become a supply pin. The partition outline is therefore 105.786 x 81.540 um,
against 105.19 x 80.73 um in the first plan.

The synthesized cells and macros fill 58.0% of the core, and the placed ones
58.8% (floorplan check). Timing and hold repair add about 6,700 buffers and
inverters and the clock tree 169 buffers, so the routed partition stands at
64.3% and still routes without a violation (run group-ring-budget-grid).

The partition is drawn for the south row (R0), with its links on its south
edge (the link edge) and its north edge (the inner edge) facing the central
channel. The lower band holds the four link columns side by side, 26.2 um
each. Each column has its receive and transmit registers at the link edge, its
aligner, and its FIFO standing on the south edge at the east end of the column,
with its pins facing west into the column. The upper band holds the crossbar,
with table A in the north-west corner (MY) and table B in the north-east
corner (R0), their pins facing inward. North-row partitions are the same block
placed MX, so their links face the die's north edge.

The SRAM pins are on M4, so each macro's y is a multiple of the 0.048 um M4
pitch, which puts the FIFOs 0.036 um above the core edge. Each FIFO's x is
0.594 + 0.432 k um, so that the M5 tracks run beside its 24 nm pins and never
through them. Off these grids the router found no access to the pins, or
shorted neighboring pins on one M5 track (run group-fifo-pin-access).

Top
~~~

The die is built up from the partition outline and the channels. Each column's
x is rounded to the nearest multiple of 0.144 um, where the partition's M3
(0.036 um) and M5 (0.048 um) tracks fall on the top's. Off that grid the
router found no access point on any partition pin (run
top-partition-pin-access). The rounding moves each column by less than
0.08 um, and the channels between columns come out 5.96 to 6.10 um wide.

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - Region
     - x (um)
     - y (um)
     - Holds
   * - West channel
     - 0 to 11.952
     - 0 to 193.08
     - ring master, servo, sequencer, test controller, reset synchronizers
   * - Column 0
     - 11.952 to 117.738
     - 9 to 90.54, 102.54 to 184.08
     - ``u_group0`` (R0), ``u_group4`` (MX)
   * - Column 1
     - 123.840 to 229.626
     - as column 0
     - ``u_group1``, ``u_group5``
   * - Column 2
     - 235.584 to 341.370
     - as column 0
     - ``u_group2``, ``u_group6``
   * - Column 3
     - 347.328 to 453.114
     - as column 0
     - ``u_group3``, ``u_group7``
   * - Channels between columns
     - 117.738 to 123.840, 229.626 to 235.584, 341.370 to 347.328
     - 9 to 90.54, 102.54 to 184.08
     - broadcast repeaters, and the band nets' relays between columns 0
       and 1 and between columns 2 and 3
   * - East strip
     - 453.114 to 457.144
     - 0 to 193.08
     - buffers only
   * - Central channel
     - 11.952 to 453.114
     - 90.54 to 102.54
     - spine registers, monitor per-link logic, sequencer pipeline
   * - Link-edge strips
     - 11.952 to 453.114
     - 0 to 9, 184.08 to 193.08
     - port buffers, broadcast lanes, the strip nets' relays near the
       middle

The die is 12 + 4 x 105.786 + 3 x 6 + 4 = 457.144 um wide and
9 + 2 x 81.54 + 12 + 9 = 193.08 um high, 2.37:1 (derived). Links 0 to 15
leave on the south edge and 16 to 31 on the north edge, each beside its
partition. The ring, frame pulse, clock, reset and test-control ports are on
the west edge, next to the logic that uses them.

The top's own logic synthesized to 20,466 cells with 5,056 registers at the
first synthesis, and to 20,100 to 20,500 cells over the syntheses since, with
about 2,870 um2 of cells, against the first plan's 26,000 cells and
2,400 um2. The relay stage adds 1,088 registers, and the top synthesis with
it gives 6,144 registers in 22,530 cells, since each relay brings its reset
gate and an inverter. The planned size is in "Sizing parameter". The layout
adds 5,216 broadcast drivers and repeaters ("Broadcast relay"). The floorplan check
measures how much of each channel the placed cells cover, here on the
placement of run top-relay-placement, with the first full pass beside it:

=============================  ==============  ==================  ===================
Channel                        Area (um2)      Covered, relays     First full pass
=============================  ==============  ==================  ===================
West channel                   2,308           17%                 17%
Central channel                5,294           51%                 52%
Channels between columns       995, 972, 972   35%, 54%, 35%       30%, 28%, 12%
East strip                     778             5%                  5%
Link-edge strips               3,970 each      15%                 6%
=============================  ==============  ==================  ===================

The spine registers (1,088 flops) and the monitors (2,760 flops) of each
partition column stay over the central channel beside their partitions. Left
alone, placement spread them into the column channels and strips, because
they hang on their partition by a few pins only, and 542 to 584 other nets
then crossed each cut. Each column therefore gets an inclusive region over
the central channel, and a gate joins a region when every register that it
feeds belongs to that column. The broadcast drivers join their spine
register's region, while the monitors' read-back logic and the repair buffers
stay free. With the regions no spine or monitor register is placed outside
the channel, and 186 to 314 other nets cross each cut (run
top-channel-regions). The west logic has no region, because a region there
cost up to 120 ps on the reset paths to the far columns and in the servo.
The relays (``g_channel[p].u_relay``) sit in the same hierarchy as their
spine registers, but they are kept out of the column regions and placed by
lane, as "Broadcast relay" describes.

Broadcast lanes
~~~~~~~~~~~~~~~

Each broadcast net has pins in all four columns, so each vertical cut between
columns is crossed by all 1,088 of them. They run east and west on M2, M4 and
M6, and each net is given one lane, which it keeps on both of its top hops.

A partition routes its signals on M2 to M6 but leaves four horizontal M6 bands
to the top, one centered in each quarter of its height. A band is 6.784 um, or
106 tracks at the 0.064 um pitch, so the bands take 424 of the partition's
1,274 M6 tracks, one third. They are symmetric about the partition's middle,
so they line up in both rows whatever the orientation, and the partition's M6
straps stay out of them. M7 belongs to the top, for the drops to the pins and
for power.

Band nets are held to M6 and M7 and strip nets to M2 to M7, and the drops from
a band or a strip reach the pins on M7 over the partition. A net's relay,
drivers and repeaters stand at the height of its lane, so that its trunk runs
straight along it ("Broadcast relay"). With the relays every lane carries
more than its own nets across a cut, since the first hops of the nets from
the far columns run along it too, so the lanes are sized again:

=================================  ======  ===========  =================================
Lane                               Nets    Free tracks  First full pass (single hop)
=================================  ======  ===========  =================================
Eight M6 bands, 64 nets each       512     844          544 nets, 53 to 57% at cuts 1-3
Central channel                    0       699          64 nets, 19 to 27%
Two link-edge strips, 288 each     576     1,044        480 nets, 42 to 50%
Total                              1,088   2,587
=================================  ======  ===========  =================================

Free tracks are the M2, M4 and M6 tracks that no partition obstruction or
supply wire covers. The central channel also carries the spine and monitor
logic, the pin access of eight partition edges, every drop that crosses it,
the monitors' read-back, which meets near the middle of the die, and the
first hops of the band nets from columns 1 and 2. With 64 and then 16 nets of
its own the global route overflowed there by several thousand tracks, so the
channel no longer carries broadcast nets of its own (run
top-relay-placement). The global router takes a tenth of the channel's M4 and
half of its M6 away, since the band nets may use only M6 there and left their
bands for the channel's M6 when they had more of it.

The first plan put 244 nets in the channel and kept the strips at 6 um. That
route had no overflow, but detailed routing stopped with 191,672 violations in
the channel, where M6 was asked for 115% of its tracks (run
top-first-detailed-route). Following the first plan's fallback, the strips
were widened to 9 um and took most of the channel's share, and the top then
routed with no violation (run top-strip-lanes). A strip net's spine register
drives a trunk repeater in the strip over its own column, since a segment
driven from the channel up to the strip and along it missed the slew limit.
In the first full pass a strip's 240 repeaters at each column channel stood in
four windows of 12 um side by side, 48 um in all, because packed into one
window they drew about 14 W/mm2 from the strip's two M6 straps.

The first plan counted about 60 control wires across each cut, while 174 to
275 other nets cross each cut of the placed top. They still fit.

Broadcast relay
~~~~~~~~~~~~~~~

In the first full pass the broadcast had one top stage, so a spine register
drove its net across the die, about 425 um from link 0's spine register to
the east end of column 3. The best routed layout kept +4.8 ps of setup on a
grid that dropped 11.97% (run top-first-signoff), and the grid that the IR
drop needs took it to -90.1 ps (run top-bump-grid). Each broadcast net
therefore gets one relay register part way along, which splits its longest
hop in two. The eight ``broadcast_relay`` instances
(``g_channel[p].u_relay``) hold the 136 relays of partition p's aligned port,
1,088 flops in all. Each instance is reset synchronously by the same reset
copy as its partition's spine register, from the stage beside the partition
(``group_feed``).

We rejected a relay for each direction at the middle of its span. Such a relay
must also serve the columns that its first hop passed, so its second hop runs
back over the same cuts. That puts 1,632, 2,176 and 1,632 broadcast nets
across cuts 1 to 3, 119 to 126% of the M4 and M6 tracks at the middle cut.

Every top hop of the broadcast, from the spine register to the relay and from
the relay to a partition pin, must reach its pin within 400 ps of the
launching clock pin at the slow corner as placed. That is 50 ps inside the
partition's 450 ps input budget ("Partition interface"), which leaves room for
the detour and coupling of the final route. The hop report of ``make top-grt``
measures it from each launching clock pin with the 5% derate, as placed and on
the global route's wires. The limit is a delay and not a
length, because the strip lanes' vertical runs (about 92 um from the central
channel to a strip and 98 um from a strip to the far row's inner edge) make
route length a poor guide.

A band net's relay stands in the column channel on its source's side, and a
strip net's in its strip in the middle, each with its synchronous-reset gate
beside it:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lane
     - Relay
     - Spine register to relay
     - Relay to partitions
   * - M6 band
     - Nets from columns 0 and 1 in the channel between columns 0 and 1,
       nets from columns 2 and 3 in the channel between columns 2 and 3,
       within 6 um above or below the band.
     - The spine register drives the relay directly.
     - Two inverting drivers beside the relay drive the columns on either
       side, and one repeater in each further column channel drives the next
       column outward.
   * - Link-edge strip
     - In its strip, in twelve windows of 12 um, 144 um in all, centred on
       the channel between columns 1 and 2. Nets from columns 0 and 1 take
       the western half and nets from columns 2 and 3 the eastern half.
     - The spine register drives a trunk repeater in the strip, over the
       middle of its own column for columns 0 and 3 and beside the relay for
       columns 1 and 2. Nets from columns 0 and 3 pass one more repeater in
       the strip at the channel between columns 0 and 1 or 2 and 3.
     - Two inverting drivers beside the relay, one for each direction, and
       one repeater in each outer column channel.

The revised plan put every band relay between columns 1 and 2. That placement
did not route: beside the middle channel each band carried all its branches
and the first hops of two columns, up to 91% of its tracks, and the router
left 4,968 violations there and beside the strip windows (run
top-relay-placement, review row T1). With the band relays in the outer column
channels the longest band hop runs about 330 um of band instead of about
220 um, and still meets the hop limit.

Every spine register and relay is the largest scan flop (``SDFHx4``). A spine
register drives its first hop unbuffered, because that net is held to its lane
like the others. Left free, it pulled the spine registers of columns 1 and 2
towards the relays and crowded the central channel there. A relay's two
drivers load a small flop's QN with about 15 fF. The drivers are ``INVx11``, in
place of the inverter that synthesis put after each relay, the repeaters in
the column channels ``BUFx12f`` and the strips' trunk repeaters ``BUFx6f``. A
band net has two drivers and two repeaters, a strip net two drivers, two
repeaters and a trunk repeater, and each strip net from columns 0 and 3 one
more repeater on its first hop: 2,048 in the bands and 3,168 in the strips,
5,216 in all.

A band relay group (``SDFHx4``, 1.674 um wide, a ``NOR2x1`` reset gate and two
``INVx11`` drivers) takes about 3.6 um of row. The 256 in each outer column
channel cover about 250 um2 of its 972 or 995 um2, beside the 256 repeaters
of the other half of the band nets. A strip relay group takes about the same,
so a strip's 288 fill about 24% of the rows in its 144 um of relay windows
(derived). The floorplan check measures 35%, 54% and 35% of the three column
channels and 15% of each strip covered on the placement of run
top-relay-placement.

The relays' branches take all 1,088 nets across every cut between columns.
The first hop adds the nets whose spine register and relay lie on opposite
sides of a cut, and next to a relay a lane also carries the first hops that
arrive from that side. The global route with the relays placed
(``make top-grt``, run top-relay-placement, on the placement of commit
45ef0a0) gives, at the three cuts, just inside the west edge of columns 1, 2
and 3:

======  =======  ==============  =================  ==============
Cut     Layer    Bands           Central channel    Strips
======  =======  ==============  =================  ==============
1       M2       no tracks       155 of 271         328 of 403
1       M4       no tracks       147 of 249         260 of 376
1       M6       518 of 844      78 of 179          196 of 265
2       M2       no tracks       112 of 271         286 of 403
2       M4       no tracks       138 of 249         274 of 376
2       M6       483 of 844      76 of 179          173 of 265
3       M2       2, no tracks    147 of 271         261 of 403
3       M4       no tracks       168 of 249         251 of 376
3       M6       560 of 844      83 of 179          159 of 265
======  =======  ==============  =================  ==============

Each entry is the nets whose guides cross the cut in that region and layer
(broadcast and other nets together) against the free tracks there, and a net
whose guides cross a cut on two layers counts on both. That route ends with
140 tracks over on 139 gcell edges, 19 of them short of free tracks, and the
final placement, with the relay channels' M7 straps, with 120 on 118, against
85 on the first full pass. Both routed with no violation.

On that placement every top hop of the broadcast meets the hop limit: the
worst hop from a spine register to its relay takes 188 ps (a strip net) and
the worst hop from a relay to a partition pin 293 ps (a strip net), with the
band nets' worst at 101 and 212 ps. On the global route's wires 34 of the
9,792 hops are over 400 ps, the worst at 473 ps, all of them strip nets from
a relay to the far row.

Partition interface
~~~~~~~~~~~~~~~~~~~

The inner edge has 1,285 pins on M5 and M3: the 1,088 broadcast inputs, the 136
aligned outputs, 20 monitor outputs, and 41 sequencer, ring, clock, reset and
test-control pins. The broadcast pins lie between the two slot tables and are
ordered by bit, not by link, so bit b of all 32 links lies within 2.16 um
(floorplan check) and each crossbar bit slice stays local. The aligned outputs
and the monitor outputs sit above their own link columns. The clock, reset,
sequencer, ring and test-control pins are in the middle of the inner edge, so
each ring hop is one column pitch (about 112 um) in both rows, and the turn
from ``u_group3`` to ``u_group7`` only crosses the central channel.

The link edge has 288 pins: 272 for the four receive and transmit links,
grouped by link above their column, and the 16 scan pins, which meet their
scan ports on the die edge beside the partition.

Each data port of the partition is registered next to its pin, which lets us
give the top most of the cycle where its wires are long. The delays below are
the partition's input and output delays at the slow corner, counted from the
mean clock arrival at the port registers, with a minimum of 0. The next
columns split the 709 ps cycle between the partition (pin to capture for an
input, clock to pin for an output), the top and the outside of the block. The
setup uncertainty is charged to the side that captures.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Delay
     - Partition
     - Top
     - Outside the block
   * - ``bcast_*`` (in)
     - 470 ps
     - 239 ps
     - 470 ps
     -
   * - ``seq_*`` (in)
     - 450 ps
     - 259 ps
     - 450 ps
     -
   * - ``align_*``, ``mon_*`` (out)
     - 450 ps
     - 259 ps
     - 450 ps
     -
   * - ``reg_in_*`` (in)
     - 400 ps
     - 309 ps
     - 400 ps
     -
   * - ``reg_out_*`` (out)
     - 500 ps
     - 209 ps
     - 500 ps
     -
   * - ``rst_n`` (in)
     - 300 ps
     - 409 ps
     - 300 ps
     -
   * - ``rx_*``, ``scan_in``, ``test_mode``, ``scan_en`` (in)
     - 340 ps
     - 369 ps
     - 60 ps
     - 280 ps
   * - ``tx_*``, ``scan_out`` (out)
     - 370 ps
     - 339 ps
     - 50 ps
     - 320 ps
   * - every port in ``shift``
     - 5 ns
     -
     -
     -
   * - ``scan_out`` in ``shift``
     - 6 ns
     - 4 ns
     - 6 ns
     -

The relay register has 470 ps to reach the farthest broadcast pin, up to
about 260 um along its lane ("Broadcast relay"). The broadcast had 450 ps
until release 1.1, and "Closing both grades" below gives the reason for the
move. The link ports only cross the top's 6 um strip, so the
top keeps 50 to 60 ps of them. ``rst_n`` is registered at the pin, so the partition
needs little of its 409 ps.

The ring ports are split unevenly because the ring stop decodes the incoming
flit (header, hop count and field select) before its first register, which
takes about 175 ps, while ``reg_out_*`` leave a flop through an inverter and a
port buffer in about 155 ps. With 259 ps on each side the stop missed setup by
3.3 ps (run group-first-signoff), so the input side now has 50 ps more. A
ring hop goes from one partition's output register to the next partition's
input register, which leaves 709 - 209 - 309 = 191 ps for the top's 112 um of
wire (derived), as before.

The top-level port budgets are in *Sunangel-FE integration notes*, section
"Port timing".

Power grid
----------

Partition grid
~~~~~~~~~~~~~~

A partition has M1 and M2 followpin rails, vertical M5 straps and horizontal M6
straps outside the top's bands, both at a 2.7 um pitch, and a grid over the
SRAMs from their M4 power pins, with M5 straps at 1.35 um. Its M6 straps are its
power pins, so it needs no ring. The straps take 12% of the M5 tracks and a
quarter of the M6 tracks outside the bands.

We sized the pitches on the routed partition by rebuilding only its grid and
estimating the drop at the typical corner, with the SRAMs held to the power
figures in "IR budget" and the cells at an activity of 0.3 (run
group-first-signoff). These are estimates:

=============  =============  ===============  ==========  ==========
M5 pitch       M6 pitch       SRAM M5 pitch    VDD         VSS
=============  =============  ===============  ==========  ==========
5.4 um         5.4 um         2.7 um           2.07%       1.13%
2.7 um         5.4 um         2.7 um           1.10%       1.11%
5.4 um         2.7 um         2.7 um           1.66%       0.77%
2.7 um         2.7 um         2.7 um           0.66%       0.67%
2.7 um         2.7 um         1.35 um          0.64%       0.47%
=============  =============  ===============  ==========  ==========

The stock pitch of 5.4 um also left up to 15.5 um of rows without an M6 strap
beside the bands. With the last row, sign-off's IR check on the routed
partition at the workload's power reads 0.356% on VDD and 0.366% on VSS
(2.49 and 2.56 mV), against the partition's 0.8% (run
group-ring-budget-grid).

Top grid
~~~~~~~~

The top carries the supply down from the bumps. M9 (vertical) and M8
(horizontal) carry power only, as straps alternating VDD and VSS. M9 has 2 um
straps every 3.125 um, so that each rail has one every 6.25 um: 2 um is the
widest M9 wire, and wide wires must stand 1 um apart, where we leave 1.125 um.
Its strap centers fall on 25 + 3.125k um, so every bump sees the same M9
straps beneath it, three of VSS (one at its center) and four of VDD. M8 has
1.9 um straps 1.041 um apart at a 5.882 um pitch, which puts 8.5 pitches
between bump rows: each pad then has four M8 straps of each rail under it, the
nearest 1.4 to 1.5 um from its center. M8 carries the current sideways from
the bump columns to the partitions, and with M8 laid out like M9 each VSS pad
reached it through three straps and each VDD pad through four, so that VSS
dropped a third more than VDD (run top-ir-balance). Vias join the M8 and M9
straps of a net at every crossing. M7 straps 0.544 um wide at 10.8 um take the
supply down to the partitions' M6 pins and to the channels. Sign-off draws
each partition's current at the middle of each M6 pin, so every partition's
middle has a strap of each rail within 0.7 um of it, one on either side, and
each rail a second strap on the other side within 1.7 um, so that each pin
reaches its rail both ways.

M5 straps 0.216 um wide tie the followpin rails in the channels: a pair every
5.4 um, and a pair every 2.7 um from 24 um west of the channel between columns 0 and
1 to 24 um east of the one between columns 2 and 3, over the middles of the
outer columns and in the west channel, where the broadcast's repeaters,
drivers and relays draw up to 5 W/mm2. There the small vias between M5 and M6
carried over a milliamp each at the platform's M5. M6 straps along the middle
of the central channel and of each link-edge strip gather the M5 straps.

The channels between columns hold the broadcast repeaters, and those between
columns 0 and 1 and between 2 and 3 the band relays too. Each channel gets M7
straps of both rails of its own, and M6 straps join its M5 and M7 straps at
the height of each M6 supply pin of the partitions beside it, where no band
runs, one strap for each pair of pins. The two relay channels get M7 straps of
both rails every 1.4 um or so, four in each: with one of each rail, VSS
dropped 1.99% at a band repeater 3.5 um from its strap (run
top-relay-placement). With no channel strap at all the repeaters drew their
current through up to 40 um of M5, and the drop at sign-off was 28% (run
top-first-signoff). *Static IR drop* gives the currents behind each layer.

Bump map
~~~~~~~~

The package places the bumps at a 50 um pitch over the whole block, with
centers at (25 + 50i, 25 + 50j) um from the die's lower-left corner. A bump is
VDD where i + j is even and VSS where it is odd. On the 457.144 x 193.08 um die
that is 9 columns (i = 0 to 8) by 4 rows (j = 0 to 3), and the top row's pads
end 10.08 um inside the die.

============  ====  ====  ====  ====  ====  ====  ====  ====  ====
y \\ x (um)   25    75    125   175   225   275   325   375   425
============  ====  ====  ====  ====  ====  ====  ====  ====  ====
175           VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS
125           VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
75            VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS
25            VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
============  ====  ====  ====  ====  ====  ====  ====  ====  ====

Each rail has 18 bumps, each column has both rails, and each partition has
at least two bumps of each rail above it. Each bump lands on a 20.75 um pad
made of the seven M9 straps within 10.375 um of its center, which all take the
bump's net there. The bump's own straps pass through, split at the pad's edges
so that the pad is a shape of its own. The other net's straps stop 1.05 um
short of the pad, and a bar of the bump's net takes their place, joined by vias
to the M8 straps of that net beneath. Sign-off feeds each rail at one point on
each bar of its pads.

IR budget
~~~~~~~~~

The limit is 3% of the supply per rail at 1.25 times peak power. Static drop
is proportional to current, so at the workload's peak the limit is 3% / 1.25 =
2.4%. The drops of the two levels add, so we share the limit out. The top
carries the whole block's current from 18 bumps per rail across M9, M8 and M7,
while a partition carries only one eighth of it over short straps, so the top
gets two thirds.

=================================  ==============  ================  ====================  ===================
Level                              At 1.25 x peak  At workload peak  At 0.70 V (derived)   Measured at peak
=================================  ==============  ================  ====================  ===================
Top, bumps to partition M6 pins    2.0%            1.6%              11.2 mV               1.45% (VSS)
Partition, M6 pins to cells        1.0%            0.8%              5.6 mV                0.388% (VSS)
Block                              3.0%            2.4%              16.8 mV               1.84% (VSS)
=================================  ==============  ================  ====================  ===================

The measured figures are the worse rail of each level's sign-off run (runs
signoff-link_group and signoff-sunangel_fe), and the block's is their sum.

The analysis runs at the typical corner (0.70 V) with the power of the
workload run, in which all links run at full rate with random payload and the
crossbar reconfigures in each slot. The SRAMs are counted at 2.0 mW per deskew
FIFO and 0.3 mW per slot table, which is 8.6 mW per partition and 68.8 mW for
the block. A block power of P mW draws P / 0.7 mA on each rail, or P / 12.6 mA
per bump.

The kit's SRAM views carry placeholder energies of their own, 1.345 pJ per
clock edge, which come to 7.7 mW per deskew FIFO and 3.9 mW per slot table at
1.41 GHz, and sign-off adds the specification's figure to whatever power a view
holds. Counted that way the partition drew 69.4 mW, 47.4 mW of it in its
SRAMs, and the block 602 mW (runs group-ring-budget-grid and
top-first-signoff). Sign-off therefore reads each SRAM from a view with the
kit's timing and no power groups, which make writes from the kit's view, so
that the SRAMs count at exactly the specification's figures.

Scan
----

Full scan uses the ASAP7 scan flop. Chains do not mix clocks and hold at most
1,000 flops each. The SRAMs are not scanned, since BIST covers them, and the
reset synchronizers stay out of the chains.

============================  ==========  ===============  ====================================
Chains                        Count       Flops a chain    Ports
============================  ==========  ===============  ====================================
Partition p, core clock       8           577 or 578       ``scan_*[8p+7:8p]``, link edge
Top, core clock               8           about 730        ``scan_*[71:64]``, west edge
Top, ring clock               1           266              ``scan_*[72]``, west edge
============================  ==========  ===============  ====================================

The partition has 4,619 flops. We planned eight chains when the estimate was
3,900 flops, because four would have held about 975 each, too close to the
limit for an estimate, and eight still leave room. The top's own logic has
about 5,830 core-clock flops, among them 1,088 spine registers, 1,088 relays
and 2,760 monitor flops. The six chains that served before the relays would
hold about 973 each, too close to the limit, so the top has eight of about
730. Its scan ports are ``scan_*[72:0]``, with the partitions' chains 0 to 63
first, the top's core-clock chains 64 to 71 next and the ring chain 72
last.

The flops are replaced by scan flops after the floorplan and stitched by
location after the first global placement. Until the stitch the scan inputs
are left open, because a scan-enable net tied to them pulled unrelated flops
together during placement (run top-channel-regions). A partition's chains
start and end at its link edge, so no chain wire crosses a column cut. In
``shift`` mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. Our scan shift check passes on all 73 chains of the finished
netlists of both levels, the longest top chain with 732 flops.

Sizing parameter
----------------

The sizing parameter is the number of links per partition (``GROUP_LINKS``),
set to 4 with eight partitions. The requirements accept 2 to 4, but with eight
partitions a setting of L carries only 8 x L links. At 2 that is 16 links and
722 Gb/s, half the throughput target, and 32 memories instead of 48. The
parameter therefore stays at its maximum of 4 (finding R12 in *Sunangel-FE
design review*).

The planned size follows the first synthesis plus the relays. A partition is
planned at about 17,700 cells (17,735 synthesized, 17,817 with the relay
stage's longer control taps) and the top at about 20,500 cells of its own
logic plus the 1,088 relays. Each relay brings its reset gate and an
inverter, so the top synthesizes to 22,530 cells, about 165,000 for the
whole block. The first estimate of about 290,000 cells was high. We add
nothing to reach it and cut nothing, and the cell ceilings stay at 66,000 for
a partition and 52,000 for the top. Both levels are far below what sign-off
fits in one level on ASAP7 (about 110,000 cells), so nothing calls for a lower
setting. The whole block flattened would exceed that, so the partitions stay
hardened.

Speed grade of 1.5 GHz
----------------------

The block also comes in a 1.5 GHz grade, with ``clk`` at 666 ps. The RTL,
floorplan, bump map, layers, outlines and every other figure in picoseconds
are those of the 1.41 GHz grade: 21 ps of setup and 8 ps of hold
uncertainty, 5% OCV, 280 ps on the receive links, 320 ps on the transmit
links, 390 ps on ``frame_pulse`` and 5 ns on the ring ports. Both grades build
from one set of sources and scripts. ``make GRADE=1500`` builds the new grade
in ``build/1500`` and signs it off under ``signoff/*_1500.toml``, and the
constraints take the period and the partition's budgets from the grade. The
1.41 GHz grade stays the default and rebuilds release 1.0's layouts.

The bounds that the constraints state in core periods follow the clock. At
666 ps the Gray pointers and resets are held to 666 ps and a ring FIFO entry
to 1,332 ps, so that an entry never arrives later than its pointer can.

Boundary budgets
~~~~~~~~~~~~~~~~

At 666 ps the cycle is 43 ps shorter, and each boundary gives up that time on
the side that had it to spare. We measured both sides of every boundary on
the layouts of release 1.0 (runs broadcast-hops and grade-1500-closure). The
top's side is the time from the mean clock arrival to the data at the
partition pin for an input, or from the pin to the top's capture for an
output. The partition's side is its own worst slack behind the budget.

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 16 12 18

   * - Ports
     - Budget at 709 ps
     - Top's side at 709 ps
     - Partition slack at 709 ps
     - Budget at 666 ps
     - Partition slack at 666 ps
   * - ``bcast_*`` (in)
     - 450 ps
     - 489 ps
     - +26 ps
     - 470 ps
     - +12 ps
   * - ``seq_*`` (in)
     - 450 ps
     - 375 ps
     - +33 ps
     - 420 ps
     - +24 ps
   * - ``align_*`` (out)
     - 450 ps
     - 273 ps
     - +25 ps
     - 410 ps
     - +51 ps
   * - ``mon_*`` (out)
     - 450 ps
     - 410 ps
     - +19 ps
     - 410 ps
     - +56 ps
   * - ``reg_in_*`` (in)
     - 400 ps
     - 420 ps
     - +35 ps
     - 380 ps
     - +23 ps
   * - ``reg_out_*`` (out)
     - 500 ps
     - 424 ps
     - +30 ps
     - 470 ps
     - +11 ps
   * - ``rst_n`` (in)
     - 300 ps
     - 358 ps
     - +177 ps
     - 300 ps
     - +172 ps
   * - ``rx_*``, ``tx_*``
     - 340, 370 ps
     - fixed
     - +148, +81 ps
     - 340, 370 ps
     - +98, +73 ps

The broadcast is the one boundary where neither side has room. At 709 ps the
top already used 489 ps against its 450 ps, and the partition covered the
difference from its own slack. At 666 ps the budget moves to 470 ps, and the
partition's repair earns the other 20 ps with SLVT on its crossbar paths. The
strobes, aligned outputs and monitor outputs had time on the top's side, so
they give up 30 to 40 ps there. The ring hop keeps 184 ps on the top (191 ps at
709 ps) and the partition takes the rest. The reset and the link ports keep
their budgets. For the reset and ``reg_in_*`` the top's figure is above the
budget in both grades, since it counts the pipeline stage of the reset feed and
the neighbouring partition's ring output. Both close with the partition's
slack behind them, which flat timing confirms.

Broadcast hops
~~~~~~~~~~~~~~

A broadcast hop is judged on global-route wires, from the launching relay to
the partition pin, against the broadcast budget less the clock offset across
the port (the relay's clock arrival minus the mean arrival at the partition's
registers). ``make hop-report`` measures all 9,792 hops on global-route and on
extracted wires and prints the worst strip, band and channel hop. No relay
stands in the central channel, so the channel lane has no hops.

On the 1.5 GHz layout (run grade-1500-closure, run 5) the first hops keep
27 ps and more. The second hops reach 420 ps in the bands and 472 ps in the
strips on global-route wires, 2 of 9,792 over 470 ps, and 489 ps on extracted
wires, 17 over. The misses are strip hops whose relays clock 25 to 100 ps
after the partitions' mean, because the relays at the link edge hang at the far
end of their column's tree. The paths close flat, so this was a miss of the
budget split, which the clock targets of "Closing both grades" closed in
release 1.2.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT in both grades. In the 1.5 GHz grade the
layout's timing repair may also take SLVT, and it swaps a cell only where a
path needs it: in the partition mostly the crossbar paths behind the
``bcast_*`` pins, the SRAM read and the select fanout, and at the top the
paths that the repair finds late, such as the ring stop's read path. The
relays and the drivers and repeaters of the broadcast's second hop are placed
by script and take SLVT from the start. The first hop keeps LVT repeaters and
the synthesized flops, because it has time to spare and SLVT on it took the
top's own cells to 26% (run grade-1500-closure, run 3). The finished netlists
hold 8.7% SLVT in a partition, 18.6% in the top's own cells and 10.3% in the
whole block (``make check-slvt``), against 25%.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power grows with the clock by 6%, and SLVT adds leakage. The SRAMs
count at 2.13 mW per deskew FIFO and 0.32 mW per slot table. Release 1.0 read
0.39% in the partition against 0.8% and 1.45% at the top against 1.6%, so the
split moves to 0.75% for the partition and 2.25% for the top at 1.25 times the
peak (0.6% and 1.8% at the peak). The sum stays 3.0% per rail. The grid is that
of release 1.0, since the added power stays well inside both shares. The
measured figures are in the README.

Hold
~~~~

SLVT shortens hold paths as much as setup paths, and the top had 4.6 ps of
hold at FF in release 1.0. Hold repair runs at both corners at every stage
with a margin of 15 ps in the partition and 10 ps at the top, as in the
1.41 GHz grade, and no hold path is planned as SLVT. The route gate and
sign-off read hold at FF on every layout of the grade.

Closing both grades
-------------------

Release 1.1 left the top's side of several boundaries over its budget. The
clock report compared only the mean clock arrival on each side of a port, so
the broadcast relays could clock 30 to 100 ps after the partitions and the
ring stop about 200 ps after them, and their hops paid for it. This section
sets the rule per register, the clock targets that follow from it, and the
budget split that both grades now close with.

Clock of the boundary registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the top beside a partition port must clock within 25 ps of
the partitions' mean, at the slow and the fast corner. These are the relays,
the spine registers, the monitor's capture registers, the reset and
sequencer feeds, the ring master and the ring stop's output registers. The
partitions' mean is the mean over the eight partitions of the clock pin's
arrival plus the partition's own mean latency behind it, midway between early
and late as the port budgets count it. ``make clock-report`` checks each of
these registers on the flat design at both corners, besides the mean of each
side.

The top's tree has three kinds of branches below each column tap. The column's
registers hang on one branch as before. The relays of the column hang on a
branch of their own for each lane kind (link-edge strip and band), so that
they can clock at their own target. The relay branches split from the
partitions' clock at the column tap, as late as the trunk allows, because a
branch that splits earlier loses 5% OCV on the part of the clock path that it
no longer shares with the other end of each hop. The ring stop's clock gate
and the link monitors' counter gates take their clock from the tap of their
nearest column as well, each through a branch of its own (one for the ring
stop, one for each column's counter gates), since the trees behind the gates
put their registers later than the column's. Delay cells ahead of each branch
then put its port registers, or on a branch with none beside a port all its
registers, on their target. The counter registers stand beside no port, but
they are a fifth of the top's registers, and the top's port budgets count
from the mean of all its registers ("Hold at the ports").

The delay cells are set on placement estimates after the tree is built, and
then tuned one cell at a time from RVT to LVT where a branch is late. Global
routing reads the long branches 10 to 150 ps later than their routed wires, so
the pass after global routing only adds cells to a branch that still reads
early. The repair after detailed routing mends any hold miss that the cells
open.

A relay clocked d earlier gives its second hop d and takes d from its first.
The target of each relay lane is the point where the two hops keep equal
margins, as far as the 25 ps bound allows with the spread of a branch
(about 5 ps) and the error of the delay cells (about 5 ps).

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 14 16

   * - Lane and grade
     - First hop margin
     - Second hop margin
     - Equal share at
     - Target
     - Limited by
   * - strip, 1.41 GHz
     - 95 ps
     - 13 ps
     - -41 ps
     - -15 ps
     - 25 ps bound
   * - band, 1.41 GHz
     - 200 ps
     - 53 ps
     - -74 ps
     - -15 ps
     - 25 ps bound
   * - strip, 1.5 GHz
     - 109 ps
     - 12 ps
     - -48 ps
     - -15 ps
     - 25 ps bound
   * - band, 1.5 GHz
     - 203 ps
     - 57 ps
     - -73 ps
     - -15 ps
     - 25 ps bound

The margins are those of the worst hop of each lane on global-route wires with
the relays at the partitions' mean (run boundary-clock-targets). Every lane
has more than enough margin on its two hops together, so no lane needs SLVT on
its first hop. The 1.5 GHz strips aim at -20 ps, since their second hop kept
the least margin, but their branches hold only one or two delay cells and
land near -15 ps. The column registers, the ring stop and the counters aim
at the mean.

Boundary budgets in both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hop-report`` judges every boundary group on the top's side against the
partition's budget, in each grade, on global-route and on extracted wires, and
fails on any miss. The top's repair holds its side of the input groups
(``bcast``, ``seq``, ``reg_in``, ``rst_n``) from global routing on, with a
maximum delay from the launching register to each pin of the partition's
insertion delay plus the budget. These bounds live in the layout's own
sessions only (``partition_budgets.tcl``), since sign-off times the pins
through the partition's views as they are.

Two splits moved, each with a measured reason from both sides:

- ``bcast_*`` at 1.41 GHz moves from 450 to 470 ps on the top's side, as at
  1.5 GHz. Release 1.0's top used 489 ps on extracted wires with the relays
  late, and the partition kept 34 ps behind its budget (run broadcast-hops).
  The partition now keeps about 10 ps there and +9.5 ps of setup in the
  flow's own timing.
- ``scan_out`` in the shift mode moves from 5 to 6 ns on the top's side. A
  chain that ends in a partition reaches the top's ``scan_out`` port, which
  keeps half the shift period for the tester, so the two halves leave nothing
  for the top's wire (5.1 to 5.3 ns used). The chain's last flop in the
  partition has over 4 ns to spare.

The requirements give the scan ports a timing only for scan shift at 100 MHz.
In the functional mode ``scan_en`` is held low, so no scan path is active and
no path samples ``scan_out``. The functional constraints still give the scan
ports the budgets of the links beside them, so that every endpoint is timed
and no exception is needed, but the ``scan_out`` group is judged in the shift
mode, where the tester samples it. No functional split moved for it.

The ring stop's earlier clock takes about 200 ps out of the top's side of
``reg_in_*``, and the reset feed's last stage clocks at the mean, so both
groups are well inside their budgets in both grades.

The broadcast's launchers and repeaters keep at least the size that their
lane was laid out with. The repair at global route had taken 497 of them
down, some to INVx1, where the estimate showed slack, and their routed hops
then missed by up to 100 ps. After global routing they go back to their
floor.

Hold at the ports
~~~~~~~~~~~~~~~~~

The block's port budgets count from the register of the top whose clock
arrival lies nearest the mean of the top's registers, and sign-off picks it at
each corner alone. The budgets mean the mean arrival at the port registers,
which for the link ports stand in the partitions, and flat timing counts from
the mean of every register, the partitions' own included. The top's
registers therefore keep their mean on the partitions' mean at both corners:
every branch below the taps aims at it, the counter branches included. With
the counters on the column's register tree that mean stood 18 to 19 ps after
the partitions' at the slow corner and 9 to 11 ps at the fast one, which took
the receive inputs' setup margin at the top and put flat timing's port hold
that far from the layout's (run top-port-reference).

The layout's own sessions (the routed repair, the gate after routing, the
boundary and hop reports) read the constraints after the wires, so that they
pick the reference on the wires that they time, as sign-off does, and the
routed repair holds every port against it with no offset of its own.

At the fast corner of the 1.5 GHz grade the reference once clocked up to 15 ps
before the partitions (run boundary-clock-targets), so data from the receive and scan
inputs reached the partitions early. Hold delay on the top's side would stand
in the link-edge strips, which carry the broadcast: with it there, 33
broadcast pins ended over the slew limit. At 1.5 GHz the partition therefore
takes the hold of its receive and scan inputs from 25 ps before the mean and
repairs it inside, where those paths keep over 90 ps of setup. The 1.41 GHz
grade does not need it.

Link summary registers
----------------------

Four read-only summary registers give the SYNC state and the alarm state
(RANGE or MISMATCH) of all 32 links in four reads, where a host would
otherwise read ``LINK_STATUS`` of every link. ``ID`` reads 0x53464532 in
designs that have them. The interface document gives the addresses, fields
and read ordering ("Registers", "Ordering").

The summary takes the fourth words of links 28 to 31 (0x0173, 0x0177, 0x017B
and 0x017F). The register block forwards a summary read to the monitor bus
like a ``LINK_STATUS`` read, and answers a summary write and every other
fourth word at once with an error. All eight group monitors take a summary
read. Each one drives the four SYNC bits or the four alarm bits of its own
links at bits 4(g mod 4) to 4(g mod 4) + 3 of words g / 4 (SYNC) and
2 + g / 4 (alarms), and the bus ORs them as it ORs the status reads. The
monitor of group 7 masks its own ``LOSS_COUNT`` read, which its register 3
would otherwise return, during a summary read. The bits come from the same
registers that a ``LINK_STATUS`` read takes, at the same edge. The summary
term adds one AND-OR level to ``monitor_hit``, on the paths from the ring
stop's request registers through ``top_registers`` to ``monitor_req_valid``
and the response registers.

Results so far
--------------

The figures below come from the runs named in the last column, which are
recorded in runs/ with every other run. Timing that rests on the SRAMs'
typical-only models, or at the top on the partition's timing views, is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Figure
     - Partition
     - Top
     - Record
   * - Stage reached
     - GDS, whole sign-off run and release run
     - GDS, whole sign-off run and release run
     - signoff-link_group, signoff-sunangel_fe, release-1.0 (commit 0b167a6)
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - same
   * - Setup slack, slow corner
     - +26.8 ps
     - +17.8 ps
     - same
   * - Hold slack
     - +12.7 ps
     - +4.6 ps
     - same
   * - Router violations
     - 0
     - 0
     - same
   * - Static IR drop at peak, VDD and VSS
     - 0.387% and 0.388%
     - 1.35% and 1.45%
     - same
   * - Power at the workload's peak
     - 30.2 mW
     - 303.4 mW with the partitions
     - same
   * - Throughput, read to transmit
     - 1,443.9 Gb/s and 8 cycles in the workload run
     -
     - sign-off bench

The relay stage in "Broadcast relay" removed the top's setup miss on the
broadcast (-90.1 ps on the first full pass, run top-bump-grid), and the
balanced grid of "Top grid" its IR miss (run top-ir-balance).

The 1.5 GHz grade's clean-checkout run of commit 9390c59 (records
signoff-link_group_1500 and signoff-sunangel_fe_1500) met setup by +12.6 ps
in the partition and +7.8 ps at the top, hold by +1.6 and +5.3 ps, and IR
with 0.418% and 1.75% on the worse rail, at 32.0 and 327.9 mW. The bench reads
1,537.2 Gb/s with 8 cycles from read to transmit, and its ``registers`` test
fails at 666 ps, so both levels end SIGNOFF OPEN. The 1.41 GHz grade's run of
the same commit rebuilt release 1.0's layouts and passed again.

Release 1.2 signs off both grades at both levels in clean-checkout runs, with
every own check passing, the hop report and the per-register clock report
included (records signoff-* of commits 44ca9b9 and 98fd4a1, release-1.2). At
1.41 GHz setup is met by +15.9 ps in the partition and +31.7 ps at the top,
hold by +12.7 and +4.7 ps. At 1.5 GHz setup is met by +12.3 and +8.6 ps and
hold by +0.3 and +2.0 ps. Every boundary group of both grades is within its
budget on global-route and extracted wires, and every register beside a
partition port clocks within 23.4 ps of the partitions' mean.

Release 1.3 made the link summary registers as an ECO on those layouts (run
summary-registers-eco). Release 1.4 lays the top out anew from its RTL, with
the summary registers and three mends in it, and keeps the partitions of
releases 1.2 and 1.3. Sign-off passes at every level of both grades (records
signoff-* of commit 907a6ba, release-1.4). The top meets setup by +27.9 ps
at 1.41 GHz and +1.8 ps at 1.5 GHz, and hold by +3.7 and +3.5 ps. The ring
stop's output registers clock up to 35.3 ps before the partitions' mean at
the fast corner, against the 25 ps bound above, and flat timing at 1.5 GHz
misses by 1.2 ps on two transmit outputs, so the release is not signed off
by the project's own reports.

Release 1.5 lays the top out anew with the counter branches, the ring stop's
branch from its column's tap, the constraints read after the wires in the
layout's sessions and hold repair that pads only missing ends ("Clock of the
boundary registers", "Hold at the ports"; run top-port-reference). Sign-off
passes at every level of both grades with every own check and report passing
and nothing pending (records signoff-* of commit 244045b, release-1.5). The
top meets setup by +49.5 ps at 1.41 GHz and +19.5 ps at 1.5 GHz, and hold by
+4.2 and +5.4 ps. Every register beside a partition port clocks within 18.3
ps of the partitions' mean at both corners, and flat timing meets setup by
+22.9 and +17.7 ps and hold by +5.7 and +4.7 ps.
