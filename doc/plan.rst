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
port once in the central channel (the spine register) and broadcasts all 32
links, 1,088 bits, back into all eight partitions on ``bcast_*``, where they are
registered again at the inner edge.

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
schedule assumes that each cell leaves on its slot. The pipeline uses 7
(``READ_TO_TX``).

=====  ===================================  ===============================
Edge   Stage                                Place
=====  ===================================  ===============================
0      FIFO takes the read address          partition, link column
1      aligned-port register                partition, inner edge
2      spine register                       top, central channel
3      broadcast input register             partition, inner edge
4      crossbar stage 1 (8:1)               partition, crossbar band
5      crossbar stage 2 (4:1)               partition, crossbar band
6      header stamp and HEC update          partition, crossbar band
7      transmit register                    partition, link edge
=====  ===================================  ===============================

That leaves five cycles for stages that timing closure proves necessary. Each
control that follows a word (the justification idle, the select, the transmit
marker) is delayed by the same depth parameter, so adding a stage moves them
all together. *Sunangel-FE interface* defines the latency from ``frame_pulse``
to ``tx_marker``, so the testbench measures it at the ports.

The timing-critical paths are these:

- SRAM read to the aligned-port register, 50 to 80 um from the FIFO's pins
  near the link edge to the inner edge
- spine register to the farthest broadcast input register, about 425 um
  (from link 0's spine register to the east end of column 3)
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
frame, during the frame's last cell, it predicts the reference link's skew at
the next release and subtracts the set point, which by default is the middle of
the skew range. The result, taken modulo the nominal frame, is the error e.

In TRACK with a small error, a proportional and integral filter picks J, the
number of justification cycles that end the current frame. J = 0 moves the next
release one cycle earlier against the master, J = 2 one cycle later, so a
correction moves the frame by one cycle without dropping a cell word. The
integrator is held while the output is saturated. For example, with e = 3 and
an empty integrator, the servo gives three frames of 4,096 cycles (e falls to
2, then 1, where the integrator takes 1), and then sits at e = 0 with J = 1.

A large error is not walked off one cycle a frame, which after a reset could
take up to 2,048 frames. Instead the servo loads the frame phase directly, but
only when two successive evaluations agree within two cycles, so one false
marker cannot move the frame. Without a reference marker the frame runs freely
with J = 1, so losing the reference link does not stop the outputs.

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
and sticky alarms for out-of-range releases and marker mismatches. Its per-link
logic sits in the central channel beside each partition, where the ``mon_*``
wires arrive, so none of these wires crosses the die. The registers are in
*Sunangel-FE interface*, section "Top (stop 8)".

Register ring
-------------

The ring master sits in the top's west channel on ``ring_clk``. The host port
takes one request per ring clock, and requests and responses cross to the core
clock through two asynchronous FIFOs. Inside the core clock domain the ring is
a narrow chain of 16-bit flits through the top's register stops and the eight
partitions, one register stage per stop. It runs east along the south row and
back west along the north row.

The partitions are identical hardened copies, so none of them can tell its
number from a strap. Ring stops are therefore addressed by their position on
the ring, as *Register ring* describes. Stop 15 writes to all eight partitions
at once.

A full schedule, 256 entries in each of eight partitions, is 2,048 writes, and
at one request per ring clock it loads in about 2,100 ring clocks (21 us). A
schedule that is the same in all partitions takes 256 writes to stop 15.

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
``ring_clk``   10 ns      the ring master and the ring side of both ring FIFOs,
                          west channel only
=============  =========  =====================================================

``clk`` enters on the west edge. The top's tree feeds the registers in the
channels and the eight partition clock pins, and each partition has a tree of
its own. The top's tree reaches a partition clock pin earlier than the top's
registers by the partition's insertion delay, which is taken from the partition
timing view. The registers on both sides of each partition port then see the
same mean clock arrival. The port budgets in "Partition interface" assume this.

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
at the same edge. ``ring_rst_n`` does the same in the ring clock domain.
The reset synchronizers hold the only flops with an asynchronous reset. All
other flops reset synchronously, because the ASAP7 scan flop has no reset
pin.

Each reset is also synchronized into the other domain, and either one clears
both sides of both ring FIFOs, so queued requests and responses are discarded.
Each side of a FIFO stays in reset until the other side confirms that its
pointers are cleared. Without that handshake a short reset could clear the two
sides at different times and replay old requests. ``ring_req_ready`` falls at
once on either reset and rises only when both domains are out of reset.

While the core is in reset, receive words are ignored and transmit links send
zero. While only the ring domain is in reset, traffic, tables and core
registers are unaffected. The outcome of each reset alone, and of the first
access after it, is in *Sunangel-FE interface*, section "Resets".

Floorplan
---------

Partition
~~~~~~~~~

We size the partition from its area at 58% utilization, counting standard
cells and macros over the core.

=====================================  ============  =====================
Item                                   Count         Area (um2)
=====================================  ============  =====================
Standard cells (estimate)              33,000        3,100
Deskew FIFOs, 8.36 x 33.6 um           4             1,123.6
Slot tables, 8.36 x 42.0 um            2             702.2
Total                                                4,925.8
Core at 58% (derived)                                8,493
=====================================  ============  =====================

At 1.3:1 that is 105.1 x 80.8 um. Snapped to whole rows (0.27 um) and sites
(0.054 um) it becomes 299 rows by 1,948 sites, 105.192 x 80.730 um (1.30:1,
derived), and the core fills the outline. The cell area is corrected from the
first synthesis, and the outline is then recomputed the same way so that the
placed utilization stays at 58%. The first synthesis figures are recorded in
the runs table in runs/.

The partition is drawn for the south row (R0), with its links on its south
edge (the link edge) and its north edge (the inner edge) facing the central
channel. The lower band holds the four link columns side by side, 26.3 um each.
Each column has its receive and transmit registers at the link edge, its
aligner, and its FIFO standing on the south edge with its pins facing the link
logic. The upper band holds the crossbar, with the two slot tables in the
north-west and north-east corners and their pins facing inward. North-row
partitions are the same block placed MX, so their links face the die's north
edge.

Top
~~~

The die is built up from the partition outline and the channels.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Region
     - x (um)
     - y (um)
     - Holds
   * - West channel, 12 um
     - 0 to 12
     - 0 to 185.46
     - ring master, servo, sequencer, test controller, reset synchronizers
   * - Column 0
     - 12 to 117.19
     - 6 to 86.73, 98.73 to 179.46
     - ``u_group0`` (R0), ``u_group4`` (MX)
   * - Column 1
     - 123.19 to 228.38
     - as column 0
     - ``u_group1``, ``u_group5``
   * - Column 2
     - 234.38 to 339.58
     - as column 0
     - ``u_group2``, ``u_group6``
   * - Column 3
     - 345.58 to 450.77
     - as column 0
     - ``u_group3``, ``u_group7``
   * - Channels between columns, 6 um
     - 117.19 to 123.19, 228.38 to 234.38, 339.58 to 345.58
     - 6 to 86.73, 98.73 to 179.46
     - buffers only
   * - East strip, 4 um
     - 450.77 to 454.77
     - 0 to 185.46
     - buffers only
   * - Central channel, 12 um
     - 12 to 450.77
     - 86.73 to 98.73
     - spine registers, monitor per-link logic, sequencer pipeline
   * - Link-edge strips, 6 um
     - 12 to 450.77
     - 0 to 6, 179.46 to 185.46
     - port buffers

The die is 12 + 4 x 105.19 + 3 x 6 + 4 = 454.77 um wide and
6 + 2 x 80.73 + 12 + 6 = 185.46 um high, 2.45:1 (derived). Links 0 to 15 leave
on the south edge and 16 to 31 on the north edge, each beside its partition.
The ring, frame pulse, clock, reset and test-control ports are on the west
edge, next to the logic that uses them.

The channels hold 2,226 um2 (west) and 5,265 um2 (central) of placement area
(derived). Each channel's cell area is budgeted from the first synthesis. For
scale, the 26,000-cell estimate for the top is about 2,400 um2, and an earlier
plan with the monitor in the west channel filled it to 76% before the clock
tree and hold buffers were added.

Broadcast tracks and M6 sharing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each broadcast net has pins in all four columns, so each vertical cut between
columns is crossed by all 1,088 of them. They run east and west, on the
horizontal layers M2, M4 and M6.

======================================  ===========  ==================================
East-west supply at one cut             Tracks       Derivation
======================================  ===========  ==================================
Top's third of M6 over the south row    420          4 bands of 105 tracks (6.72 um)
Top's third of M6 over the north row    420          as above
Central channel M4                      250          12 um / 0.048 um
Central channel M6                      187          12 um / 0.064 um
Central channel M2                      about 100    what the channel's cells leave
Total                                   about 1,380
======================================  ===========  ==================================

The demand is the 1,088 broadcast nets plus about 60 control wires (the two
ring segments of 17 wires each, the sequencer strobes and resets of the
partitions further east, the monitor's read path and the servo's reference
marker), near 1,150 or 83% of the raw supply. We keep the other control wires
from crossing the columns, so the monitor logic stays local, the scan chains
leave at the link edges and the ring stays narrow. The router's default 25%
reserve would leave about 1,030 tracks, which is not enough, so the spine gets
its tracks from a separate script in the M6 bands and the central channel.
The top's first global route with the partition abstracts must show this
without overflow. If it does not, the link-edge strips are widened up to 12 um
and opened to the spine.

A partition routes on M1 to M6 but leaves one third of its 1,261 M6 tracks to
the top, as four horizontal bands of 105 tracks, one centered in each quarter
of its height. The bands are symmetric about the partition's middle, so they
line up in both rows whatever the orientation, and the partition's M6 power
straps sit between them. M7 belongs to the top, for vertical drops and power.
The broadcast pins are on vertical layers at the inner edge, so each net drops
from its track to the pins through M7 in the central channel.

Partition interface
~~~~~~~~~~~~~~~~~~~

The inner edge has 1,285 pins on M5 and M3: the 1,088 broadcast inputs, the 136
aligned outputs, 20 monitor outputs, and 41 sequencer, ring, clock, reset and
test-control pins. The broadcast pins lie between the two slot tables and are
ordered by bit, not by link, so bit b of all 32 links arrives within about
2.5 um (84.5 um over 34 bits) and each crossbar bit slice stays local. The
aligned outputs and the monitor outputs sit above their own link columns. The
clock, reset, sequencer, ring and test-control pins are in the middle of the
inner edge, so each ring hop is one column pitch (111 um) in both rows, and
the turn from ``u_group3`` to ``u_group7`` only crosses the central channel.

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
   * - ``bcast_*``, ``seq_*``, ``reg_in_*`` (in)
     - 450 ps
     - 259 ps
     - 450 ps
     -
   * - ``align_*``, ``mon_*``, ``reg_out_*`` (out)
     - 450 ps
     - 259 ps
     - 450 ps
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

The spine register has 450 ps to reach the farthest broadcast pin, about
425 um away. The reset gets more of the cycle inside the partition because it
fans out to all registers there. The link ports only cross the top's 6 um
strip, so the top keeps 50 to 60 ps of them. A ring hop goes from one
partition's output register to the next partition's input register, which
leaves 709 - 259 - 259 = 191 ps for the top's 111 um of wire (derived).

The top-level port budgets are in *Sunangel-FE integration notes*, section
"Port timing".

Power grid
----------

Grid
~~~~

A partition has M1 and M2 followpin rails, vertical M5 straps and horizontal M6
straps outside the top's bands, and a macro grid from the SRAMs' M4 power pins
up to M5 and M6. Its M6 straps are its power pins, so it needs no ring.

The top carries the supply down from the bumps. M9 (vertical) and M8
(horizontal) carry power only, as straps alternating VDD and VSS that join the
pads of the same net. M7 straps take the supply down to the partitions' M6
pins and to the channels. In the channels the followpin rails are tied to M7
through via stacks, and no M4 or M6 straps are placed there, so the central
channel's tracks stay with the spine. Strap widths and pitches are set when
the grid is sized at the first full pass, for the worse rail, and recorded with
the IR results.

Bump map
~~~~~~~~

The package places the bumps at a 50 um pitch over the whole block, with
centers at (25 + 50i, 25 + 50j) um from the die's lower-left corner. A bump is
VDD where i + j is even and VSS where it is odd. On the 454.77 x 185.46 um die
that is 9 columns (i = 0 to 8) by 4 rows (j = 0 to 3), and the top row's pads
end 2.5 um inside the die.

============  ====  ====  ====  ====  ====  ====  ====  ====  ====
y \\ x (um)   25    75    125   175   225   275   325   375   425
============  ====  ====  ====  ====  ====  ====  ====  ====  ====
175           VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS
125           VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
75            VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS
25            VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
============  ====  ====  ====  ====  ====  ====  ====  ====  ====

Each rail has 18 bumps, each column has both rails, and each partition has
at least two bumps of each rail above it. Inside a 16 x 16 um square centered
on each bump, all M9 straps belong to the bump's net, and together they form
its pad. The other net's straps stop short of the pad. For the IR analysis the
sources are points on the pad's straps, one per strap on the bump's center
line. M9 is thin, so a single point per bump would read a drop that the real
bump does not have.

IR budget
~~~~~~~~~

The limit is 3% of the supply per rail at 1.25 times peak power. Static drop
is proportional to current, so at the workload's peak the limit is 3% / 1.25 =
2.4%. The drops of the two levels add, so we share the limit out. The top
carries the whole block's current from 18 bumps per rail across M9, M8 and M7,
while a partition carries only one eighth of it over short straps, so the top
gets two thirds.

=================================  ==============  ================  ====================
Level                              At 1.25 x peak  At workload peak  At 0.70 V (derived)
=================================  ==============  ================  ====================
Top, bumps to partition M6 pins    2.0%            1.6%              11.2 mV
Partition, M6 pins to cells        1.0%            0.8%              5.6 mV
Block                              3.0%            2.4%              16.8 mV
=================================  ==============  ================  ====================

The analysis runs at the typical corner (0.70 V) with the power of the
workload run, in which all links run at full rate with random payload and the
crossbar reconfigures in each slot. The SRAMs are counted at 2.0 mW per deskew
FIFO and 0.3 mW per slot table, which is 8.6 mW per partition and 68.8 mW for
the block. A block power of P mW draws P / 0.7 mA on each rail, or P / 12.6 mA
per bump. The SRAMs alone draw 98 mA, about 5.5 mA per bump. The standard
cells' share comes from the workload on the first netlist.

Scan
----

Full scan uses the ASAP7 scan flop. Chains do not mix clocks and hold at most
1,000 flops each. The SRAMs are not scanned, since BIST covers them, and the
reset synchronizers stay out of the chains.

============================  ==========  ====================================
Chains                        Count       Ports
============================  ==========  ====================================
Partition p, core clock       8           ``scan_*[8p+7:8p]``, link edge
Top, core clock               6           ``scan_*[69:64]``, west edge
Top, ring clock               1           ``scan_*[70]``, west edge
============================  ==========  ====================================

A partition has about 3,900 flops by estimate. The data path alone accounts for
2,312 of them (derived): 136 each in the receive, aligned-port, crossbar stage
2, stamp and transmit registers, 1,088 in the broadcast input register, and
544 in crossbar stage 1. The aligners, FIFO control, select copies, counters,
ring stop and BIST engine make up the rest. Four chains would hold about 975
flops each, within 3% of the limit and inside the estimate's error, so we use
eight, about 490 each. The top's core-clock chains start from 1,088 spine
flops and about 1,350 monitor flops (32 links with two 16-bit counters and ten
status bits, derived), about 610 a chain before the sequencer, servo and ring
stops. The flop counts of both levels come from the first synthesis.

The flops are replaced by scan flops after the floorplan and stitched by
location after the first global placement. A partition's chains start and end
at its link edge, so no chain wire crosses a column cut. In ``shift`` mode
``test_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz.

Sizing parameter
----------------

The sizing parameter is the number of links per partition (``GROUP_LINKS``),
set to 4 with eight partitions. The requirements accept 2 to 4, but with eight
partitions a setting of L carries only 8 x L links. At 2 that is 16 links and
722 Gb/s, half the throughput target, and 32 memories instead of 48. The
estimates of 33,000 cells per partition and 26,000 at the top are also well
below what sign-off fits in one level on ASAP7 (about 110,000 cells), so
nothing calls for a lower setting, and the parameter stays at 4.

Figures still to come
---------------------

The cell and flop counts of both levels, the corrected partition outline, the
channel budgets, timing, power and the per-rail IR drop all come from the first
synthesis and the layout runs that follow, and are recorded in the runs table
in runs/. Until then the figures marked as estimates above are the plan's.
