Register ring
=============

The register ring carries host accesses from the ring master in the west
channel to the top's own stop and the eight partitions, and carries the answers
back. It runs on ``clk`` as a chain of 16-bit flits with a valid bit, one
register stage at every stop, in this order:

   master, top stop, ``u_group0``, ``u_group1``, ``u_group2``, ``u_group3``,
   ``u_group7``, ``u_group6``, ``u_group5``, ``u_group4``, master

The host port itself is on ``ring_clk``. Requests cross to the core clock
through a four-entry asynchronous FIFO and responses come back through another.
The master takes one request from its FIFO, sends it as a packet and waits
until the answering packet has come round. At the edge where it hands the
response to the response FIFO it already takes the next request, so the
crossings of later requests and earlier responses overlap with the ring
traffic. There is never more than one packet on the ring, so a stop never has
to forward a flit while it sends one of its own, and responses leave in the
order of the requests.

Flits and packets
-----------------

Every packet starts with a header flit. The rest of the packet follows in the
next cycles without gaps, and its length follows from the header.

========  ==============  ======================================================
Bits      Field           Meaning
========  ==============  ======================================================
[15]      ``RESPONSE``    1 in a response, 0 in a request
[14]      ``BROADCAST``   1 in a write to stop 15
[13]      ``WRITE``       1 for a write, 0 for a read
[12]      ``ERROR``       set in a response by the stop that refused the access
[11:4]    zero
[3:0]     ``HOPS``        stops still to pass before the target, in a request
========  ==============  ======================================================

=======================  =====  =========================================
Packet                   Flits  Flits after the header
=======================  =====  =========================================
read request             2      register address
write request            4      register address, data [31:16], data [15:0]
broadcast write          4      register address, data [31:16], data [15:0]
write response           1      none
read response            3      read data [31:16], read data [15:0]
=======================  =====  =========================================

A read response that carries an error still has its two data flits. The
master returns zero read data for writes and errors, whatever the flits hold.

Addressing by position
----------------------

The partitions are eight copies of one hardened block, so a stop cannot know
its own number. The master puts the ring distance of the target into ``HOPS``
instead, and every stop that passes a unicast request on counts it down by one.
The stop that receives a request with ``HOPS`` = 0 takes it.

======================  =====
Stop (address [19:16])  HOPS
======================  =====
8 (top)                 0
0, 1, 2, 3              1, 2, 3, 4
7, 6, 5, 4              5, 6, 7, 8
======================  =====

For example, a write to ``u_group6`` leaves the master with ``HOPS`` = 6. The top
stop and ``u_group0`` to ``u_group3`` pass it on with 5, 4, 3, 2 and 1, and
``u_group7`` hands it to ``u_group6`` with 0, where it is taken.

Requests for stops 9 to 14 and reads of stop 15 never enter the ring. The
master answers them at once with ``ring_rsp_error`` = 1.

Local access
------------

A stop that takes a unicast request removes it from the ring, so nothing is
forwarded while it holds it. One cycle after the last flit it raises
``reg_req_valid`` for one cycle with the address, the write flag and the data.
The local registers answer with one ``reg_rsp_valid`` 1 to 16 cycles later, and
the stop then sends its response downstream, where every further stop passes it
on unchanged. Responses, broadcasts and packets for other stops keep their
header as it is, and only a unicast request on its way has its ``HOPS`` counted
down.

Each stop runs on a clock of its own behind a clock gate. The gate is open
while a flit arrives or leaves, while an access is open and during reset.

Broadcast writes
----------------

A write to stop 15 is sent with ``BROADCAST`` set and stays on the ring for the
whole circle. The top stop passes it on like a packet for another stop. Every
partition stop also passes each flit on at once, through its one register
stage, and copies the packet on the way. One cycle after the last flit it
issues the write to its own registers, as for a unicast write, while the packet
is already moving on. The answer of that local write is dropped. A partition
that runs BIST refuses a write to its table, and since nobody hears the refusal
that partition simply keeps its table while the others take the write. The
packet returns to the master after ``u_group4`` with its header unchanged, and
once its last flit is in, the master answers the host with
``ring_rsp_error`` = 0. The host reads ``BIST`` of each partition to find out
which ones ran.

The local write is still open after the packet has gone, so we have to be sure
that it is finished before the next packet reaches the same stop. The master
sends the next packet only after the last flit of the broadcast has come back,
and that packet reaches every partition stop 12 cycles after the stop issued
its local write at the earliest. The partition registers answer in three
cycles. A partition's local registers must therefore answer a write within 11
cycles, otherwise the stop would take the next packet while the write is still
open.

Throughput
----------

The master is busy with one request from the edge that takes it to the edge
that takes the next one. For a unicast request this time does not depend on
the stop's position, because the response finishes the circle that the request
started.

============================================  ===========
Request                                       Core cycles
============================================  ===========
broadcast write                               16
partition register, read or write             21
top register                                  19
per-link monitor register                     22
============================================  ===========

The host port accepts at most one request a ring clock, which is 14.1 core
cycles. The ring therefore sets the pace, and a slot table loaded by 256
broadcast writes takes about 4,300 core cycles (3.0 us). The same table
written to each partition on its own is 2,048 writes and takes about 43,000
core cycles (31 us).

Resets
------

Both resets are synchronized in both domains. Either of them resets both sides
of both FIFOs, so requests still queued are lost and so are their responses.

A FIFO side is released from reset only when the other side has confirmed,
through a two-flop synchronizer, that it has been reset as well. Each side
drives a cleared flag for this, which drops at once with the reset that acts on
that side and rises only after that side's pointers have been cleared. Without the confirmation a
short ``rst_n`` pulse would release the core side within a few core cycles,
while the write pointer on the ring side still held its old value until the
next ``ring_clk`` edge. The core side would then read old entries as new
requests.

``ring_req_ready`` and ``ring_rsp_valid`` are gated by the ring-side reset
term, so both fall at once when either reset is asserted. ``ring_req_ready``
rises again only when both domains are out of reset and the confirmation has
arrived, at the fourth or fifth rising edge of ``ring_clk`` after the later
reset ends.

The master and the core side of both FIFOs run on ``clk`` and take the
assertion of either reset through two more flops, so a reset that falls near a
``clk`` edge reaches all of them at one edge. The master then takes a request
whole or not at all.

A ring reset leaves the core logic and the ring itself running. The master
takes no request while the core side of the FIFOs is held in reset. A request that it has
already taken from the FIFO is completed, but its response is dropped, because
the host side that asked for it has been emptied. A broadcast cut off this way
has still been written into every partition that was not running BIST. A core
reset also resets the master and every stop at the same edge, so a request on
the ring is lost without a response, and a broadcast may have reached only
some of the partitions.

The master also keeps a copy of the receive-enable bits of every partition's
``LINK_ENABLE`` register, taken from each write to that register as it leaves
for the ring. The alignment monitor uses the copy to tell a disabled link from
a sync loss.
