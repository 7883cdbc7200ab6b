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
The master takes one request from its FIFO, sends it as a packet, waits until
the answering packet has come round, hands the response to the response FIFO
and only then takes the next request. There is never more than one packet on
the ring, so a stop never has to forward a flit while it sends one of its own,
and responses leave in the order of the requests.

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
[12]      ``ERROR``       set by the stop that refused the access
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

A stop that takes a packet removes it from the ring, so nothing is forwarded
while it holds it. One cycle after the last flit it raises ``reg_req_valid`` for
one cycle with the address, the write flag and the data. The local registers
answer with one ``reg_rsp_valid`` 1 to 16 cycles later, and the stop then sends
its response downstream, where every further stop passes it on unchanged.
Responses and packets for other stops keep their header as it is, only a
unicast request on its way has its ``HOPS`` counted down.

A round trip takes about 25 core cycles with a local answer after two cycles,
which is a little under two ring clocks. The top's own registers answer after
one cycle, and the per-link monitor registers, which sit beside the partitions,
after four.

Each stop runs on a clock of its own behind a clock gate. The gate is open
while a flit arrives or leaves, while an access is open and during reset.

Broadcast writes
----------------

A write to stop 15 is sent with ``BROADCAST`` set. The top stop passes it on.
Every partition stop takes it, performs the write locally, and once its
registers have answered sends the same four flits on with ``ERROR`` set if it
was set before or the local write failed. The packet thus visits the eight
partitions one after the other and returns to the master after ``u_group4``.
The master answers the host with one response whose error flag is that of the
returning packet.

Resets
------

Both resets are synchronized in both domains. Either of them resets both sides
of both FIFOs, so requests still queued are lost and so are their responses.

A FIFO side is released from reset only when the other side has confirmed,
through a two-flop synchronizer, that it has been reset as well. Each side
drives a cleared flag for this, which drops at once with the reset that acts on
that side and rises one clock after the reset ends. Without the confirmation a
short ``rst_n`` pulse would release the core side within a few core cycles,
while the write pointer on the ring side still held its old value until the
next ``ring_clk`` edge. The core side would then read old entries as new
requests.

``ring_req_ready`` and ``ring_rsp_valid`` are gated by the ring-side reset
term, so both fall at once when either reset is asserted. ``ring_req_ready``
rises again only when both domains are out of reset and the confirmation has
arrived, four to five ring clocks after the later reset ends.

A ring reset leaves the core logic and the ring itself running. A request that
the master has already taken from the FIFO is completed, but its response is
dropped, because the host side that asked for it has been emptied. A core
reset also resets the master and every stop at the same edge, so a request on
the ring is lost without a response.

The master also keeps a copy of the receive-enable bits of every partition's
``LINK_ENABLE`` register, taken from each write to that register as it leaves
for the ring. The alignment monitor uses the copy to tell a disabled link from
a sync loss.
