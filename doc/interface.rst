Sunangel-FE interface
=====================

Sunangel-FE is one plane of the fabric element's cell path. It takes 32 receive
links, finds the cell boundaries in each, lines all links up on one local frame
and switches them onto 32 transmit links by a slot table. This document gives
what is seen at the ports and through the registers, in enough detail to build
a cycle-accurate model. The plan and its floorplan are in the Sunangel-FE
design specification.

All core-clock times below are counted in rising edges of ``clk``. "Edge t"
means the rising edge numbered t, and a registered output that "changes at
edge t" holds its new value from edge t to edge t + 1.

Ports
-----

Top level (``sunangel_fe``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  =====  ============  ==================================================
Port                          Dir    Clock         Function
============================  =====  ============  ==================================================
``clk``                       in                   core clock, 1.41 GHz (709 ps)
``rst_n``                     in     async         core reset, active low, asserted asynchronously
``rx_data[1023:0]``           in     ``clk``       receive word of link L in bits [32L+31:32L]
``rx_valid[31:0]``            in     ``clk``       receive valid, one bit a link
``rx_marker[31:0]``           in     ``clk``       receive frame marker, one bit a link
``tx_data[1023:0]``           out    ``clk``       transmit word of link L in bits [32L+31:32L]
``tx_valid[31:0]``            out    ``clk``       transmit valid
``tx_marker[31:0]``           out    ``clk``       transmit frame marker
``frame_pulse``               out    ``clk``       one-cycle pulse at every local frame release
``ring_clk``                  in                   register-ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``                in     async         ring reset, active low, asserted asynchronously
``ring_req_valid``            in     ``ring_clk``  host request valid
``ring_req_ready``            out    ``ring_clk``  request accepted in a cycle with valid and ready high
``ring_req_write``            in     ``ring_clk``  1 for a write, 0 for a read
``ring_req_addr[19:0]``       in     ``ring_clk``  stop [19:16] and register [15:0]
``ring_req_wdata[31:0]``      in     ``ring_clk``  write data
``ring_rsp_valid``            out    ``ring_clk``  one-cycle response strobe; the host can't stall it
``ring_rsp_rdata[31:0]``      out    ``ring_clk``  read data, 0 for writes and errors
``ring_rsp_error``            out    ``ring_clk``  request refused (unmapped, read-only, busy)
``test_mode``                 in     static        1 in every test mode; clock gates open, held 0 in use
``scan_en``                   in     static        scan shift enable (``shift`` mode)
``scan_in[72:0]``             in     both          scan chain inputs, one bit a chain
``scan_out[72:0]``            out    both          scan chain outputs, one bit a chain
============================  =====  ============  ==================================================

Links 0 to 15 leave on the south edge and 16 to 31 on the north edge. Link L
belongs to partition L / 4 (instance ``u_group0`` to ``u_group7``) as its local
link L % 4.

Scan chain c runs from ``scan_in[c]`` to ``scan_out[c]``. Chains never mix
clocks and hold at most 1,000 flops each. They shift while ``test_mode`` and
``scan_en`` are 1, with both clocks at 100 MHz.

===========  ============  ====================================================
Chains       Clock         Flops
===========  ============  ====================================================
8p to 8p+7   ``clk``       partition p (``u_group0`` to ``u_group7``), whose
                           chain i is chain 8p + i
64 to 71     ``clk``       the top's core-clock logic
72           ``ring_clk``  the top's ring-clock logic
===========  ============  ====================================================

Partition (``link_group``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================  =====  ======================================================
Port                                              Dir    Function
================================================  =====  ======================================================
``clk``                                           in     core clock
``rst_n``                                         in     synchronous reset, active low, from the top's synchronizer
``rx_data[127:0]``, ``rx_valid[3:0]``,            in     receive links, local link l in bits [32l+31:32l] and l
``rx_marker[3:0]``
``tx_data[127:0]``, ``tx_valid[3:0]``,            out    transmit links
``tx_marker[3:0]``
``align_data[127:0]``, ``align_valid[3:0]``,      out    aligned port: FIFO output of each local link
``align_marker[3:0]``
``bcast_data[1023:0]``, ``bcast_valid[31:0]``,    in     broadcast: aligned words of all 32 links
``bcast_marker[31:0]``
``seq_frame``, ``seq_hold``, ``seq_swap``         in     sequencer strobes
``mon_sync[3:0]``                                 out    receive link l in SYNC
``mon_marker[3:0]``                               out    marker written into FIFO l
``mon_hec_error[3:0]``                            out    header CRC error on link l in SYNC
``mon_range_error[3:0]``                          out    link l out of range at a release
``mon_marker_mismatch[3:0]``                      out    marker mismatch on transmit link l
``reg_in_valid``, ``reg_in_data[15:0]``           in     register ring, upstream
``reg_out_valid``, ``reg_out_data[15:0]``         out    register ring, downstream
``test_mode``, ``scan_en``                        in     test controls
``scan_in[7:0]``, ``scan_out[7:0]``               both   scan chains
================================================  =====  ======================================================

The partition ports are internal to the block. Their timing is given in
"Partition interface timing" below.

Link format
-----------

A link carries one 32-bit word, a valid bit and a frame marker every cycle,
with no backpressure. Words with valid low are idle words. A transmit idle
word has zero data.

A cell is 16 valid words, and word 0 is its header. Header bits [31:8] are
free to the sender, except bits [12:8], which carry the source link number on
every transmit link. Header bits [7:0] carry the header error check (HEC)::

   HEC = CRC8(header[31:8]) XOR 8'h55

CRC8 uses the polynomial x^8 + x^2 + x + 1, an initial value of zero and no
reflection, and takes bit 31 first. The constant 8'h55 keeps an all-zero word
from passing as a header. Examples:

=================  ===========  =======
header[31:8]       CRC8         HEC
=================  ===========  =======
24'h000000         8'h00        8'h55
24'h000001         8'h07        8'h52
24'h123456         8'h7C        8'h29
24'hABCDEF         8'h23        8'h76
=================  ===========  =======

A frame is 256 slots of one cell each, followed by zero, one or two
justification cycles with idle words. The nominal frame, with one justification
cycle, is 4,097 cycles. The marker is set on word 0 of slot 0. A sender whose
slot is unused sends 16 idle words there, and a transmit link sends its marker
even when slot 0 is idle.

Receive bit offset
~~~~~~~~~~~~~~~~~~

The PCS cuts the serial stream into 32-bit receive words at an offset k
(0 to 31) that is unknown to the block. The stream's first bit is bit 31 of a
receive word. The sender's word m occupies stream bits [32m + k, 32m + k + 31],
so it starts in receive word m and, for k above 0, ends in receive word m + 1::

   sender word m = { rx[m], rx[m+1] }[63 - k : 32 - k]

The valid and marker bits of sender word m arrive with receive word m.

Receive path
------------

Word aligner
~~~~~~~~~~~~

Each receive link has an aligner with the states HUNT, PRESYNC and SYNC. It
looks at every candidate word (receive word m with its 32 offsets). Only
candidates whose valid bit is set are examined, and idle words count as neither
good nor bad headers. The aligner keeps a word position (0 to 15) that advances
on every valid word, so headers are expected 16 valid words apart whatever the
number of idle words between cells.

=========  =====================================================  ==========================
State      Event at a valid word                                  Next
=========  =====================================================  ==========================
HUNT       any offset's HEC is good: take the lowest such offset  PRESYNC, 1 good, position 1
PRESYNC    position 0 and HEC good, 6 good headers reached        SYNC
PRESYNC    position 0 and HEC good                                PRESYNC, good + 1
PRESYNC    position 0 and HEC bad                                 HUNT
SYNC       position 0 and HEC good                                SYNC, bad count 0
SYNC       position 0 and HEC bad, 7th bad header in a row        HUNT (sync loss)
SYNC       position 0 and HEC bad                                 SYNC, bad count + 1
=========  =====================================================  ==========================

In PRESYNC and SYNC, a marker on any word (valid or idle) whose position is not
0 sends the aligner to HUNT. In SYNC that counts as a sync loss. A word that
sends the aligner to HUNT is not examined again at other offsets. A disabled
receive link is held in HUNT.

A bad header in SYNC is counted as a HEC error (``mon_hec_error``) and passed
on unchanged, except the 7th in a row, which ends SYNC and is written idle. In
PRESYNC it is not counted.

The aligner writes one word into the deskew FIFO every cycle. The word is the
candidate at the chosen offset with its own data, valid and marker when the
aligner is in SYNC after examining it, and an idle word (zero data, valid and
marker low) otherwise. The word that completes SYNC is written with its flags,
and the word that ends SYNC is written idle.

The aligned word that starts in receive word m, sampled by the receive
register at edge s, is written into the FIFO at edge s + 6 (``RX_TO_WRITE``).

Deskew FIFO and release
~~~~~~~~~~~~~~~~~~~~~~~

Each link's FIFO is a delay line of 128 words. The write address advances every
cycle. The FIFO remembers the address and the age of the last marker that it
wrote.

Every link releases on the same local frame boundary, the release edge R. At R
the FIFO takes the read address of slot 0 word 0:

- If the last marker was written at edge t_m with d = R - t_m between 0 and
  127, the read at R returns that marker's word, and the read at R + n returns
  the word written at t_m + n. d is the link's skew. At d = 0 the word is the
  one being written at R, taken from a bypass register.
- Otherwise (no marker, or d of 128 or more) the link is out of range for the
  frame. Every read until the next release returns an idle word, and
  ``mon_range_error`` pulses once.

Between releases the read address advances every cycle, justification cycles
included, so a frame is read as one contiguous run of words.

Frame timing
------------

Read and transmit
~~~~~~~~~~~~~~~~~

The local frame starts at the release edge R(k). Its read cycles are numbered by
the phase p = t - R(k). Reads at p = 0 to 4,095 are slot p / 16, word p % 16.
Reads at p = 4,096 to 4,095 + J(k) are justification cycles, where J(k) is 0,
1 or 2. The next release is R(k+1) = R(k) + 4,096 + J(k).

``frame_pulse`` changes to 1 at edge R(k) and back to 0 at edge R(k) + 1.

The word read at edge t leaves on ``tx_*``, changed at edge
t + ``READ_TO_TX`` (t + 8). Slot 0 word 0 is read at R(k), so in a frame
that is not held the ``tx_marker`` of each enabled transmit link changes to 1
at edge R(k) + 8. The testbench therefore sees 8 cycles from the rising edge
of ``frame_pulse`` to that of ``tx_marker``. The depth can grow to 12 cycles if
timing closure needs it. Every time in this document that depends on it is
given in terms of ``READ_TO_TX``, with its present value in parentheses.

Transmit word
~~~~~~~~~~~~~

Transmit link o of partition p is output link O = 4p + o. For the read at
phase p in slot s, word w, its source entry is byte o of the active slot table's
entry s: bit 7 enables the output and bits [4:0] give the source link S. The
transmit word is:

===============================================  ========================  =====  ===========
Case                                             Data                      Valid  Marker
===============================================  ========================  =====  ===========
transmit link disabled (``LINK_ENABLE``)         0                         0      0
held read (justification or after a phase load)  0                         0      0
no valid tables, or entry disabled               0                         0      s = w = 0
source word X valid, w = 0                       X.data, stamped (below)   1      s = w = 0
source word X valid, w > 0                       X.data                    1      s = w = 0
source word X not valid                          0                         0      s = w = 0
===============================================  ========================  =====  ===========

X is the word that source link S's FIFO returned at the same read (an idle word
for an out-of-range link). The stamp writes S into bits [12:8] and updates the
HEC incrementally, so a header that arrived with a bad HEC leaves with one::

   data[31:8] = { X.data[31:13], S }
   data[7:0]  = X.data[7:0] XOR CRC8(X.data[31:8] XOR data[31:8])

Between the end of a core reset and edge R(0) + ``READ_TO_TX`` (R(0) + 8) the
transmit links send zero. The word read at R(0) is the first to leave, at that
edge.

For an output enabled in ``LINK_ENABLE`` whose entry has bit 7 set, with valid
tables and a read that is not held, a marker mismatch (``mon_marker_mismatch``, sticky alarm ``MISMATCH``) is reported in
every word where X's marker differs from the transmit marker.

Sequencer and servo
~~~~~~~~~~~~~~~~~~~

After a core reset the first release R(0) is edge 24, where edge 0 is the
first rising edge of ``clk`` that samples ``rst_n`` high. Frames then follow
with J = 1 until the servo acts.

The servo steers the local frame to the reference link chosen by
``SERVO_CTRL.REF``. It is evaluated once a frame, at D(k) = R(k) + 4,080. It
uses the last marker of the reference link written into its FIFO at an edge t_m
with D(k-1) - 12 < t_m <= D(k) - 12 (for k = 0, since the reset). The 12 cycles
let the marker reach the servo from the farthest partition before it acts. A
write to ``SERVO_CTRL`` counts at D(k) if it lands at least 16 cycles before
D(k), so the host writes it early in a frame. From a = D(k) - t_m it
forms the predicted skew at the next release with J = 1, a + 17, and the error::

   e = a + 17 - SETPOINT, taken modulo 4,097 into -2,048 .. 2,048

The servo is in ACQUIRE after a reset and after a write to ``SERVO_CTRL`` that
changes the reference link, and in TRACK after a phase load. A write that changes
the reference link also clears the candidate at once, so every phase load is
confirmed by two evaluations of the same link. A write that keeps the reference
link changes only the set point. At each evaluation:

===================================  ======================================================================
Condition                            Action
===================================  ======================================================================
no reference marker                  J = 1; a candidate is kept at the first such evaluation in a row and
                                     cleared at the second; the integrator holds
ACQUIRE, or TRACK with ``|e| > 64``  if a candidate c exists and ``|e - c| <= 2``: phase load; else c = e and J = 1;
                                     e - c is taken modulo 4,097 like e
TRACK with ``|e| <= 64``             candidate cleared; proportional and integral step below
===================================  ======================================================================

A candidate outlives one evaluation without a marker because a master whose
frames alternate 4,096 and 4,098 cycles, with its marker one cycle from
D(k) - 12, leaves one window with two markers and the next with none.

The proportional and integral step uses a 16-bit signed integrator I (0 after
every phase load)::

   u = e + floor(I / 16)
   J = 0 if u > 0, 2 if u < 0, 1 if u = 0
   I = I + e (saturating) only if -1 <= u <= 1

A phase load moves the next release to R' = t_m + SETPOINT + 4,097 n, the first
such edge after D(k). The frame is cut short or lengthened to end there. Every
read after D(k) up to the end of the frame that starts at R' is held, so the
outputs send idle words without markers; normal traffic resumes at the second
release after the load. A held frame keeps its normal length and evaluation.
A phase load clears the candidate, and ``SERVO_STATUS`` then reads J = 1 with the
error e of the evaluation that made the load.

Slot table and swap
~~~~~~~~~~~~~~~~~~~

Each partition has two slot tables, A and B. One is active and is read by the
crossbar. The other is the shadow, and it is the only one that the ring can
read and write. After a reset, A is active and no table is valid, so every
output sends idle words (with markers) until the first swap.

A write of 1 to ``SWAP.REQUEST`` asks for a swap. The sequencer records the
phase p at which it registers the request (``SWAP.PHASE``). The swap is made at
the first read at phase 4,088 that comes at least 16 cycles after the request
was registered, and takes effect at the release that follows it. In a normal
frame a request registered at p <= 4,072 therefore takes effect at the next
release R(k+1), and a later one at the release after that. A phase load that
skips phase 4,088 delays the swap to the next frame that reaches it. From the
swap the ring reads and writes the former active table. From the release that
follows it, the former shadow is active for every slot. ``TABLE_STATUS``
(``ACTIVE`` and ``VALID``) changes at the swap, and ``SWAP.PENDING`` falls and
``SWAP.ACTIVE`` changes at the release at which the swap takes effect. A ring write to a table that lands in the partition in
the same cycle as the swap, or after it, goes to the new shadow. The host should
read ``SWAP.PENDING`` as 0 before writing the next schedule.

Registers
---------

The host port accepts at most one request a ring clock. Every accepted request
gets exactly one response, in the order of the requests. Responses can be
delayed by any number of ring clocks, and a request is performed in the core
clock domain before its response is sent. ``ring_req_addr[19:16]`` selects the
stop: 0 to 7 for the partitions ``u_group0`` to ``u_group7``, 8 for the top, and
15 for a write to every partition at once (a read there is an error). A
partition that runs BIST ignores a broadcast write to its table while the
others take it. The response to a broadcast write never reports an error, so
the host reads ``BIST`` of each partition to know which ones ran. Addresses count 32-bit
registers, and reserved bits read as 0. An unmapped address, a write to a read-only register
and a table access while BIST runs give ``ring_rsp_error`` = 1 and do nothing.

The ring clock may run at any ratio from 14.10 to 15.02 core clocks a ring
clock (100 MHz against core periods from 709 ps down to 666 ps) and at any
phase to the core clock, and every rule in this document holds across that
range. A run of requests spans a different number of core cycles at each ratio,
so a host that needs a request in a given part of a frame places it by the
frame phase.

Top (stop 8)
~~~~~~~~~~~~

===========================  ======  ==========  ============================================================
Address                      Access  Reset       Fields
===========================  ======  ==========  ============================================================
0x0000 ``ID``                R       0x53464532  fixed (0x53464531 up to release 1.2)
0x0001 ``SERVO_CTRL``        RW      0x00004000  [4:0] REF reference link, [14:8] SETPOINT
0x0002 ``SWAP``              RW      0           write [0] REQUEST; read [0] PENDING, [1] ACTIVE (0 = A),
                                                 [28:16] PHASE of the last request
0x0003 ``SERVO_STATUS``      R       0           [0] TRACK, [1] CANDIDATE, [2] MARKER seen at the last
                                                 evaluation, [9:8] last J, [31:16] error e of the last
                                                 evaluation with a reference marker
0x0004 ``FRAME_COUNT``       R       0           releases since reset
0x0005 ``TEST``              R       0           [0] ``test_mode``
0x0100 + 4L ``LINK_STATUS``  RW      0           [0] SYNC, [2] RANGE alarm, [3] MISMATCH alarm of output L,
                                                 [14:8] SKEW at the last release in range; write 1 to
                                                 clear [2] and [3]
0x0101 + 4L ``HEC_COUNT``    RW      0           [15:0] HEC errors on link L, saturating; a write clears
0x0102 + 4L ``LOSS_COUNT``   RW      0           [15:0] sync losses on link L, saturating; a write clears
0x0173 ``SYNC_SUMMARY0``     R       0           [15:0] SYNC of links 0 to 15, bit i for link i
0x0177 ``SYNC_SUMMARY1``     R       0           [15:0] SYNC of links 16 to 31, bit i for link 16 + i
0x017B ``ALARM_SUMMARY0``    R       0           [15:0] RANGE or MISMATCH alarm of links 0 to 15, bit i for
                                                 link i
0x017F ``ALARM_SUMMARY1``    R       0           [15:0] RANGE or MISMATCH alarm of links 16 to 31, bit i
                                                 for link 16 + i
===========================  ======  ==========  ============================================================

The fourth word of link L's block (0x0103 + 4L) is unmapped for links 0 to 27,
so 0x0103 to 0x016F in steps of four are refused. The fourth words of links 28
to 31 hold the link summary, with which a host finds the links that need
attention in four reads instead of 32 ``LINK_STATUS`` reads. A summary bit is the ``SYNC`` bit, or the OR of the ``RANGE`` and
``MISMATCH`` bits, that a ``LINK_STATUS`` read of that link would return if it
were taken in the same cycle. A summary read clears nothing, and a write to a
summary register is refused like any write to a read-only register. A
summary read is answered as late as a ``LINK_STATUS`` read. A disabled
receive link is out of SYNC, so its ``SYNC`` bit reads 0.

Alarms set by an event in the same cycle as a clearing write stay set. A
counter that counts in the same cycle as its clearing write ends at 1.

A ``LINK_STATUS`` read and a summary read take the link state at the same
core clock edge of the access, the one at which the group monitor registers
its answer. That is the second edge after the one at which the top's register
block takes the request. A
change that lands at that edge is not seen by the read and is seen by every
later one. This holds for an alarm being set by its event, an alarm being
cleared by a ``LINK_STATUS`` write, and a link entering or leaving SYNC:
the read returns the state that the link had before that edge, and both
kinds of read return the same bits for a link when taken at the same edge.

Partition (stops 0 to 7, and 15 for writes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ======  =====  ==========================================================
Address                         Access  Reset  Fields
==============================  ======  =====  ==========================================================
0x0000 + s ``SHADOW[s]``        RW      none   entry of slot s in the shadow table; byte o is transmit link
                                               o: [7] enable, [4:0] source link; bits [6:5] are stored
0x0100 ``LINK_ENABLE``          RW      0xFF   [3:0] receive links enabled, [7:4] transmit links enabled
0x0101 ``BIST``                 RW      0      write [0] START; read [0] RUNNING, [1] DONE,
                                               [13:8] FAIL: FIFOs 0 to 3, table A, table B
0x0102 ``TABLE_STATUS``         R       0      [0] ACTIVE (0 = A), [1] VALID
==============================  ======  =====  ==========================================================

A disabled receive link is held in HUNT and writes idle words. A disabled
transmit link drives zero on data, valid and marker.

Memory BIST
~~~~~~~~~~~

A write of 1 to ``BIST.START`` starts March C- on the partition's six memories
(both FIFO ports), unless it is running. A start clears ``DONE`` and ``FAIL``.
From the start, the partition's transmit links send idle words, its aligned
port sends idle words from the start up to the first release after BIST ends,
and its tables are not valid. A swap while BIST runs switches that partition's
tables as in the others, and they stay not valid. Its aligners keep running,
but nothing is written into its FIFOs, so ``mon_marker`` stays low, and its
links are neither released nor reported out of range. A release while BIST
runs changes no ``SKEW`` of its links. When BIST ends, ``DONE`` is set, every
memory holds zero, the FIFOs are written again at once, the next release
follows the normal rule, and the outputs stay idle until the next swap. A
start written while BIST runs is ignored.

Resets
------

=================================  ===================================================================
Event                              Outcome
=================================  ===================================================================
``rst_n`` low (core alone)         every core register returns to reset; receive words are ignored,
                                   and after the reset they are examined from the one sampled at
                                   edge 5, counted as under "Sequencer and servo";
                                   transmit links send zero from the 8th edge after ``rst_n`` falls
                                   at the latest; both ring FIFOs are emptied on both
                                   sides, so queued requests are never performed and their
                                   responses are never sent; ``ring_req_ready`` falls at once
``ring_rst_n`` low (ring alone)    ring-clock logic returns to reset; both FIFOs are emptied;
                                   traffic, tables and core registers are unchanged; a request
                                   already in the core is still performed, without a response
both                               as both rows
end of either reset                ``ring_req_ready`` rises only when both domains are out of reset
                                   and both sides of both FIFOs have been cleared, at the fourth or
                                   fifth rising edge of ``ring_clk`` after the later reset ends; the
                                   first request accepted then is performed and answered normally
=================================  ===================================================================

No port accepts a transfer while the logic behind it is in reset.

Ordering
--------

======================================  ==============================================================
Requests that meet                      Outcome
======================================  ==============================================================
ring write to a table and a swap        the write goes to the table that is the shadow in the cycle it
                                        lands; at or after the swap that is the new shadow
two swap requests before one cut-off    one swap
swap request and a servo phase load     independent; the swap follows the release rule above
BIST start and traffic                  BIST wins; traffic on that partition is idle until the next
                                        swap after BIST ends
table access during BIST                error response, no effect
BIST start during BIST                  ignored, normal response
reference change and a marker           the evaluation uses the reference in force at D(k)
alarm or counter event and its clear    the event wins
``LINK_STATUS`` or summary read and an  the read returns the state before the change; the next read
alarm set, alarm clear or SYNC change   returns the new state
core reset and a queued request         the request is discarded without a response
ring reset and a request in the core    performed, no response
======================================  ==============================================================

Partition interface timing
--------------------------

The partition ports are inside the block, but both levels are built to the
timing below, and the top-level testbench sees its result. Times are for the
FIFO read at edge t.

=====================================  ===============================================================
Signal                                 Timing
=====================================  ===============================================================
``seq_frame``                          sampled high at edge t - 1 for the release read at edge t
``seq_hold``                           sampled high at edge t - 1 for every held read at edge t
``seq_swap``                           sampled high at edge t - 1 for the read at phase 4,088, which
                                       reads slot 0's entry of the next frame from the new active table
``align_*``                            changes at edge t + 1 with the word read at edge t
``bcast_*``                            driven by the top's relay register, which changes at edge
                                       t + ``READ_TO_TX`` - 5 (t + 3), and sampled by the partition at
                                       edge t + ``READ_TO_TX`` - 4 (t + 4)
``tx_*``                               changes at edge t + ``READ_TO_TX`` (t + 8)
``mon_marker[l]``                      high from edge t_m + 1 to t_m + 2 for a marker written at t_m
``mon_range_error[l]``                 high from edge R + 1 to R + 2 for a link out of range at R
``mon_sync[l]``                        level, the aligner's state after the word written at edge w,
                                       from edge w + 1
``mon_hec_error[l]``                   one cycle for each HEC error counted
``mon_marker_mismatch[o]``             one cycle for each mismatching word on transmit link o
``reg_in_*``, ``reg_out_*``            register-ring flits, one a cycle; see the ring stop
``rst_n``                              synchronous; the top releases every partition at the same edge
=====================================  ===============================================================

The partition's own counter is loaded with phase 0 by ``seq_frame`` and counts
every cycle, so it wraps through the justification cycles and is loaded again at
the next release. It reads the slot table for slot s + 1 at phase 16s + 8 and
the entry of slot 0 at phase 4,088.
