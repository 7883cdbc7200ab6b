Sunangel-FE integration notes
=============================

Sunangel-FE is handed to chip integration as one hard block, ``sunangel_fe``,
with its eight ``link_group`` partitions already placed and routed inside it.
The fabric element carries four copies, one per fabric plane, and each copy
serves 32 of the chip's 128 links. A copy needs the core clock, the ring clock,
two resets, its 32 receive and 32 transmit links, a ring host port, the scan
and test controls, and 36 power bumps over its footprint. Its behavior at the
ports is specified in *Sunangel-FE interface*, and its internals in
*Sunangel-FE design specification*.

Views
-----

All views are built from a clean checkout by the Makefile and written under
build/. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - View
     - Levels
     - Notes
   * - GDS
     - ``sunangel_fe``
     - merged with the partitions and the kit's cells
   * - LEF abstract
     - ``sunangel_fe``, ``link_group``
     - pins on the die edges, all layers blocked over the rest of the die
   * - Liberty
     - ``sunangel_fe``, ``link_group``
     - one view per corner, clock insertion included
   * - Verilog netlist
     - both levels
     - final routed netlists, partitions as instances in the top
   * - SPEF
     - both levels, each corner
     - extracted from the routed layouts
   * - SDC
     - both levels, ``func`` and ``shift``
     - the block's own constraints
   * - Routed databases
     - both levels
     - as DEF
   * - Power grid
     - both levels
     - the grid scripts, with the bump map and the SRAM power figures they
       assume
   * - IR reports
     - both levels
     - static drop per rail at the workload's power

The SRAM timing views are typical-only, so timing figures in these views that
involve an SRAM are estimates. So far the Makefile builds the partition's GDS,
routed DEF, LEF abstract and Liberty views (slow, typical and fast). The top
stops after global routing, so its own views, the merged GDS, the SPEF and the
IR reports are still open.

Instancing the block
--------------------

The block has no parameters to set. The instance below shows the ports in the
order of *Sunangel-FE interface*, section "Ports". The chip-side names are only
examples.

.. code-block:: systemverilog

   sunangel_fe u_plane0 (
     .clk            (core_clk),
     .rst_n          (plane0_rst_n),
     .rx_data        (plane0_rx_data),
     .rx_valid       (plane0_rx_valid),
     .rx_marker      (plane0_rx_marker),
     .tx_data        (plane0_tx_data),
     .tx_valid       (plane0_tx_valid),
     .tx_marker      (plane0_tx_marker),
     .frame_pulse    (plane0_frame_pulse),
     .ring_clk       (ring_clk),
     .ring_rst_n     (ring_rst_n),
     .ring_req_valid (plane0_req_valid),
     .ring_req_ready (plane0_req_ready),
     .ring_req_write (plane0_req_write),
     .ring_req_addr  (plane0_req_addr),
     .ring_req_wdata (plane0_req_wdata),
     .ring_rsp_valid (plane0_rsp_valid),
     .ring_rsp_rdata (plane0_rsp_rdata),
     .ring_rsp_error (plane0_rsp_error),
     .test_mode      (test_mode),
     .scan_en        (scan_en),
     .scan_in        (plane0_scan_in),
     .scan_out       (plane0_scan_out)
   );

The outline is 457.144 x 193.08 um, derived from the first synthesis in
*Sunangel-FE design specification*, section "Top". Pins sit on three edges.

=====  ==========================================================================
Edge   Pins
=====  ==========================================================================
South  links 0 to 15 (``rx_*`` and ``tx_*``), ``scan_*[31:0]``
North  links 16 to 31, ``scan_*[63:32]``
West   ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_req_*``,
       ``ring_rsp_*``, ``frame_pulse``, ``test_mode``, ``scan_en``,
       ``scan_*[70:64]``
=====  ==========================================================================

Each link pin and partition scan pin sits straight across the link-edge strip
from its partition pin, on the same layer (M3 or M5). The west pins alternate
between M4 and M6 at a 0.384 um step, centered on the central channel.

Place the block unrotated (R0), with its lower-left corner 25 um left of and
25 um below a VDD bump of the package, so that its 36 pads land on the
package's bumps (see "Power" below). A mirrored or rotated copy does not line
up with them. The block uses M1 to M9 over its whole footprint, so the chip
routes nothing across it.

Clocks and resets
-----------------

=================  =============================================================
Port               At the boundary
=================  =============================================================
``clk``            709 ps in ``func``, 10 ns in ``shift``
``ring_clk``       10 ns, asynchronous to ``clk`` in both modes
``rst_n``          asserted asynchronously, released inside through a synchronizer
``ring_rst_n``     as ``rst_n``, in the ring clock domain
``test_mode``      0 in functional use, 1 in every test mode, static
``scan_en``        0 in functional use, 1 while shifting
=================  =============================================================

The block's Liberty view carries the insertion delay from ``clk`` to its port
registers. The port budgets below count from the mean arrival at those
registers, so the chip's tree must deliver ``clk`` to the block's pin early by
that delay, as it would for any other hard block. ``ring_clk`` has no phase
relation to ``clk``, and the two clocks meet only inside the block.

Either reset can be asserted at any time and for any length, and its release
is synchronized inside, so it needs no timing relation to its clock. The clock
must run while the reset is asserted, though, because all flops other than
the reset synchronizers reset synchronously. After ``rst_n`` is released the
first frame starts at a fixed edge, given in *Sunangel-FE interface*, section
"Sequencer and servo". What each reset does to traffic and to queued ring
requests is in the same document, section "Resets". In the test modes both
resets are held high, so that the reset synchronizers, which are not on the
scan chains, keep the logic out of reset.

Port timing
-----------

The budgets below are what the block leaves to the chip at the slow corner,
counted from the mean clock arrival at the block's port registers. The minimum
delay is 0 for all ports. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and
each output sees 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 45 15 15 25

   * - Ports
     - Clock
     - Mode
     - Delay outside the block
   * - ``rx_*``, ``scan_in[69:0]``, ``test_mode``, ``scan_en``
     - ``clk``
     - ``func``
     - 280 ps in
   * - ``tx_*``, ``scan_out[69:0]``
     - ``clk``
     - ``func``
     - 320 ps out
   * - ``frame_pulse``
     - ``clk``
     - ``func``
     - 390 ps out
   * - ``ring_req_*`` inputs, ``scan_in[70]``
     - ``ring_clk``
     - ``func``
     - 5 ns in
   * - ``ring_req_ready``, ``ring_rsp_*``, ``scan_out[70]``
     - ``ring_clk``
     - ``func``
     - 5 ns out
   * - every port
     - both
     - ``shift``
     - 5 ns in and out

For example, a chip register that drives ``rx_data`` may use up to 280 ps of
the 709 ps cycle from its clock edge to the block's pin, and the chip's path
from ``tx_data`` to its capturing register, setup included, may use up to
320 ps. ``frame_pulse`` is a registered one-cycle pulse at each local frame
release, meant for the neighboring cores. ``rst_n`` and ``ring_rst_n`` are
asynchronous and carry no budget.

Power
-----

The block assumes the package's bumps at a 50 um pitch in a checkerboard, 9
columns by 4 rows, with 18 VDD and 18 VSS bumps. *Sunangel-FE design
specification*, section "Bump map", gives all positions. Each bump lands on a
20.75 um pad of seven 2 um M9 bars of the same net, and the block's grid runs
from these pads down through M8, M7 and the partitions' M6 straps. The block
has no other supply pins.

The block's static IR drop is held to 3% of the supply per rail at 1.25 times
its peak power, counted from its pads to its cells. The drop in the package
and the bumps comes on top and is the chip's to budget. The grid assumes
2.0 mW per deskew FIFO and 0.3 mW per slot table, 68.8 mW for the block's 48
SRAMs. The standard cells' power comes from the sustained workload with all
links at full rate, random payload and the crossbar reconfigured in each slot.
One routed partition draws 30.7 mW in that workload at the typical corner,
its SRAMs at the figures above, and the whole block 294.2 mW (run
top-bump-grid in runs/). The kit's SRAM views carry placeholder energies of
their own, which sign-off leaves out.

Register ring host
------------------

The host port runs on ``ring_clk``. A request is accepted at a rising edge
where ``ring_req_valid`` and ``ring_req_ready`` are both high, and the host
holds the write flag, address and data with valid until then. At most one
request is accepted per ring clock. Every accepted request gets exactly one
response, in request order, after any number of ring clocks. The response is a
one-cycle ``ring_rsp_valid`` strobe that the host must take when it comes,
because it cannot be stalled. ``ring_rsp_error`` marks a refused request (an
unmapped address, a write to a read-only register, or a table access while
BIST runs).

The address holds the stop in bits [19:16] and the register in bits [15:0].
Stops 0 to 7 are the partitions ``u_group0`` to ``u_group7``, stop 8 is the
top, and stop 15 writes to all eight partitions at once. The registers are
listed in *Sunangel-FE interface*, section "Registers".

A core reset discards the requests still queued in the block, and those
requests get no response. The chip's reset control knows when it resets a
core, so the host should drop its outstanding requests at that point and wait
for ``ring_req_ready`` before it starts again.

The table below brings a plane into service. Transmit link O is local output
O % 4 of partition O / 4, and byte o of a slot entry belongs to local output o.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Step
     - Address
     - Data
     - Result
   * - read ``ID``
     - 0x80000
     -
     - 0x53464531
   * - reference link 12, set point 64
     - 0x80001
     - 0x0000400C
     - the servo locks to link 12
   * - slot 3 of output 9 takes link 5
     - 0x20003
     - 0x00008500
     - ``SHADOW[3]`` of ``u_group2``, byte 1 = enable and source 5, the
       other three outputs disabled in that slot
   * - request a swap
     - 0x80002
     - 0x00000001
     - the shadow goes into service at a frame boundary
   * - poll the swap
     - 0x80002
     -
     - bit 0 (``PENDING``) reads 0 once the swap has happened

A write sets all four outputs of a slot, so to change one output the host
reads the shadow entry first. After a swap the shadow holds the schedule that
was active before it, so the host brings it up to date before changing
individual entries again. A full schedule for all eight partitions is 2,048
writes. Each of them holds the block's internal ring for 21 core cycles, so the
schedule loads in about 3,050 ring clocks (30.5 us), not at one write per ring
clock. A schedule that is the same in every partition is faster as 256 writes
to stop 15, about 4,300 core cycles (3.0 us), as *Register ring*, section
"Throughput", derives.

Memory BIST is started in all partitions by writing 1 to 0xF0101, and each
partition's result is read from its ``BIST`` register (0x00101 to 0x70101)
once ``DONE`` is set. A partition sends idle words while its BIST runs and
until the next swap after it ends, and its memories hold zero afterwards, so a
schedule must be loaded and swapped in again.

Status
------

The outline follows from the first synthesis, and the floorplan check holds
later netlists within 2% of its area, so we expect it to stay. The 36 bumps
hold for any die between 433 and 483 um wide and between 183 and 233 um high
(derived from the 16 um pads), so a small change of the outline would not move
them.

The read-to-transmit latency is 7 cycles, as the workload run measures, and
may grow up to 12 if timing closure needs more stages. The chip would see that
only as a longer delay from ``frame_pulse`` to ``tx_marker``.

The partition is routed and has been through sign-off, where every layout,
timing and IR check passes. The top is placed and has a clock tree, but it
misses setup by about 196 ps on global routes, and it is not yet detailed
routed. Timing, power and IR figures of the block therefore come later, and
the Liberty views that the chip team uses are only as good as the
typical-only SRAM models under them. Until both levels pass sign-off, each
open item stands in the sign-off configuration's pending list with its figure,
and the README says whether the block is signed off.
