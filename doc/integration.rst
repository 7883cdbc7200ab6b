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

Measured figures below name the run that produced them, and the runs are
recorded in runs/. Where no release is named they come from release 1.0
(commit 0b167a6): the layouts that ``make signoff`` built from a clean
checkout of that commit, and that sign-off passed at both levels.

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

``make handoff`` writes these views to build/handoff, one folder a level, and
the files below with them. A level's folder is written only when its layout,
constraints and other build inputs are the ones that its last sign-off run
read.

The SDC files of the hand-off (``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``)
stand alone. Our own constraints take the period and the partition budgets
from GRADE, and count each port budget from the mean clock arrival through a
helper of the sign-off tools, which a chip's timing tool does not have. So
``make handoff-sdc`` reads them as sign-off does, on the routed database with
the clock tree built and the extracted parasitics at the slow, typical and
fast corners, and writes them out again as plain SDC commands and numbers for
the grade being built. Each port delay keeps its budget and names as its
``-reference_pin`` the register clock pin that lies nearest the mean arrival
at all three corners together, and the file's header gives that pin's arrival
and the mean at each corner. ``make handoff-sdc-check`` then reads each file
at the slow and the fast corner in a session that holds only the Liberty of
the corner, the routed netlist, its SPEF and the file, with GRADE unset and
the helper out of reach. It fails on any warning or error while the file is
read, and unless the file holds the same constraints as our own (read as
sign-off reads them) but for the reference pins. Its report, handed over as
``LEVEL.MODE.sdc_check.txt``, puts the worst port slack of both side by side.
Note that sign-off takes the pin nearest the mean at each corner on its own,
so where the clock tree spreads differently from corner to corner, as at the
top, port slacks with the handed-over file can differ from sign-off's by a
few picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - File
     - Folder
     - Contents
   * - ``LEVEL.odb``
     - each level
     - routed database after fill (at the top also after the routed timing
       ECO), which writes the DEF that sign-off read
   * - ``LEVEL_pdn.tcl``
     - each level
     - power grid script, as the commit holds it
   * - ``sunangel_fe_bumps.tcl``, ``sunangel_fe_outline.tcl``
     - ``sunangel_fe``
     - bump pad script, and the outline figures that the top's grid scripts
       read
   * - ``sunangel_fe_bump_map.csv``
     - ``sunangel_fe``
     - one line a bump with its index, column, row, rail, center and pad size
       in um, written by the bump pad script
   * - ``LEVEL_ir_RAIL.log``, ``.voltage.csv``, ``.current.csv``
     - each level
     - sign-off's static IR analysis of each rail at the workload's peak
   * - ``LEVEL_signoff.txt``
     - each level
     - the sign-off run that the views were checked against, with its verdict
       and the hashes of the files it read
   * - ``macro_power.csv``
     - build/handoff
     - SRAM power per instance as sign-off takes it, and over the block's 48
       SRAMs
   * - ``ir_report.txt``
     - build/handoff
     - drop per rail of each level at peak and at 1.25 times peak, and the
       block's sum
   * - ``MANIFEST``
     - every folder
     - the commit, the tracked files that differ from it, and the size and
       SHA-256 of every file below the folder

The SRAM timing views are typical-only, so timing figures in these views that
involve an SRAM are estimates. The sign-off file in each folder gives the
verdict of the sign-off run that read that layout, so until the top is signed
off its views are handed over from the best routed layout with its failing
verdict beside them.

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

Outline and pins
----------------

The die is 457.144 x 193.080 um (2.37:1), built up from the partitions at 58%
utilization and the channels between them, as *Sunangel-FE design
specification*, section "Top", derives. Pins sit on three edges, and the east
edge has none.

=====  ====================================================  ==============================
Edge   Ports                                                 Layer
=====  ====================================================  ==============================
South  links 0 to 15 (``rx_*`` and ``tx_*``),                M3 or M5, as the partition pin
       ``scan_*[31:0]``                                      across the strip
North  links 16 to 31, ``scan_*[63:32]``                     M3 or M5, as above
West   ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,     M4 and M6 in turn
       ``frame_pulse``, ``test_mode``, ``scan_en``,
       ``ring_req_*``, ``ring_rsp_*``, ``scan_*[72:64]``
=====  ====================================================  ==============================

Each link pin and partition scan pin sits straight across the 9 um link-edge
strip from its partition pin, on the same layer, so the pins of a link lie
within the x range of its partition's column. The 114 west pins are placed
at a 0.384 um step over a 43.8 um stretch centered at y = 96.54 um, the middle
of the central channel (derived from the pin script). From the bottom they are
``clk`` (on M4), ``rst_n`` (on M6), ``ring_clk``, ``ring_rst_n``,
``frame_pulse``, ``test_mode``, ``scan_en``, ``ring_req_valid``,
``ring_req_ready``, ``ring_req_write``, ``ring_rsp_valid``, ``ring_rsp_error``,
``ring_req_addr[0]`` to ``[19]``, the pairs ``ring_req_wdata[b]`` and
``ring_rsp_rdata[b]`` for b = 0 to 31, and the pairs ``scan_in[c]`` and
``scan_out[c]`` for c = 64 to 72.

The partitions are placed in four columns and two rows. For reference, a
partition outline is 105.786 x 81.540 um with its core 0.54 um inside it. It
routes on M1 to M6 and leaves four M6 bands to the top.

======  =====================  ===================================  ===================================
Column  x (um)                 South row, y 9 to 90.54 um, R0       North row, y 102.54 to 184.08 um, MX
======  =====================  ===================================  ===================================
0       11.952 to 117.738      ``u_group0``, links 0 to 3,          ``u_group4``, links 16 to 19,
                               chains 0 to 7                        chains 32 to 39
1       123.840 to 229.626     ``u_group1``, links 4 to 7,          ``u_group5``, links 20 to 23,
                               chains 8 to 15                       chains 40 to 47
2       235.584 to 341.370     ``u_group2``, links 8 to 11,         ``u_group6``, links 24 to 27,
                               chains 16 to 23                      chains 48 to 55
3       347.328 to 453.114     ``u_group3``, links 12 to 15,        ``u_group7``, links 28 to 31,
                               chains 24 to 31                      chains 56 to 63
======  =====================  ===================================  ===================================

Place the block unrotated (R0), with its lower-left corner 25 um left of and
25 um below a VDD bump of the package, so that its 36 pads land on the
package's bumps (see "Power" below). A mirrored or rotated copy does not line
up with them. The block uses M1 to M9 over its whole footprint, so the chip
routes nothing across it.

Clocks
------

===============  ==========  ==========  ========================================================
Clock            ``func``    ``shift``   Reaches
===============  ==========  ==========  ========================================================
``clk``          709 ps      10 ns       the partitions, the logic in the channels and the core
                                         side of both ring FIFOs
``ring_clk``     10 ns       10 ns       the host port and the ring side of both ring FIFOs, in
                                         the west channel only; the ring master runs on ``clk``
===============  ==========  ==========  ========================================================

Both clocks carry 21 ps of setup and 8 ps of hold uncertainty in both modes,
and the constraints derate all delays by 5% each way for OCV. ``ring_clk``
has no phase relation to ``clk``, and the two clocks meet only inside the
block, in the ring FIFOs and the reset handshake. In ``shift`` the two clocks
come from separate tester channels and stay asynchronous.

``clk`` enters on the west edge. A trunk built by hand carries it to one tap
per partition column, every tap the same number of buffers and microns from the
pin, and each tap drives its two partition clock pins and three kinds of
branch: the column's registers, and the broadcast relays of the column's
link-edge strips and of its bands. The ring stop's clock gate takes its clock
from the trunk along the central channel. The partitions have trees of their
own, and delay cells set every branch so that each register of the top beside
a partition port clocks within 25 ps of the partitions' mean at both corners
(the relays about 15 ps early, which gives their second hop the time). The
link port registers are inside the partitions, so the insertion delay that
the chip sees at them is the top's trunk plus the partition's tree.

The block's Liberty view carries the insertion delay from ``clk`` to its port
registers. The port budgets below count from the mean arrival at those
registers, so the chip's tree must deliver ``clk`` to the block's pin early by
that delay, as it would for any other hard block. The table below gives the
figures of release 1.2 at the slow and the fast corner (``make clock-report``
on the routed top of the clean-checkout run of commit 44ca9b9).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Slow corner
     - Fast corner
   * - ``clk`` pin to the partition clock pins
     - 420 to 431 ps
     - 251 to 258 ps
   * - ``clk`` pin to the partitions' registers (mean)
     - 598 ps
     - 355 ps
   * - ``clk`` pin to the top's registers
     - 581 to 699 ps (mean 616 ps)
     - 342 to 410 ps (mean 364 ps)
   * - registers beside a partition port, against the partitions' mean
     - -16.8 to +11.7 ps, against 25 ps
     - -12.9 to +5.9 ps
   * - mean arrival on the two sides of a partition port
     - at most 15.8 ps apart
     - at most 11.5 ps apart
   * - partition skew inside the routed top
     - 11.9 ps
     - 13.7 ps

The figures rest on the partition's timing views and the top's extracted
wires. Release 1.1 reached the partition pins 10 to 20 ps later and the top's
registers up to 797 ps, because the ring stop clocked about 200 ps after the
partitions. Note that the delay to the link port registers is nearly one
period of ``clk``, so the chip's tree must reach the block's clock pin about a
whole period ahead of the chip registers that talk to the block.

Inside the block each partition port has a budget of the cycle on the
partition's side, which the chip does not see but which a change of either
level must keep. The figures are the partition's input and output delays.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition ports
     - 1.41 GHz
     - 1.5 GHz
   * - ``bcast_*`` (in)
     - 470 ps (450 ps until release 1.1)
     - 470 ps
   * - ``seq_*`` (in)
     - 450 ps
     - 420 ps
   * - ``align_*``, ``mon_*`` (out)
     - 450 ps
     - 410 ps
   * - ``reg_in_*`` (in), ``reg_out_*`` (out)
     - 400 ps, 500 ps
     - 380 ps, 470 ps
   * - ``rst_n`` (in)
     - 300 ps
     - 300 ps
   * - ``rx_*``, ``scan_in``, hold
     - from the mean
     - from 25 ps before the mean (release 1.2)
   * - ``scan_out`` in ``shift``
     - 6 ns (5 ns until release 1.1)
     - 6 ns

Resets
------

``rst_n`` is the core reset and ``ring_rst_n`` the ring reset, both active low.
Either reset can be asserted at any time and for any length, and its release
is synchronized inside, so it needs no timing relation to its clock. The clock
must run while the reset is asserted, though, because all flops other than
the reset synchronizers reset synchronously. In the test modes both resets
are held high, so that the reset synchronizers, which are not on the scan
chains, keep the logic out of reset.

What each reset does at the ports is given in *Sunangel-FE interface*, section
"Resets", and the table below sums it up.

=================================  ===============================================================
Event                              Outcome
=================================  ===============================================================
``rst_n`` low                      All core registers return to reset and receive words are
                                   ignored. The transmit links send zero from the 8th edge after
                                   ``rst_n`` falls at the latest. Both ring FIFOs are emptied,
                                   so queued requests are dropped without a response, and
                                   ``ring_req_ready`` falls at once.
``ring_rst_n`` low                 The ring-clock logic returns to reset and both ring FIFOs are
                                   emptied. Traffic, tables and core registers are unchanged. A
                                   request already in the core is still performed, without a
                                   response.
end of either reset                ``ring_req_ready`` rises when both domains are out of reset
                                   and both sides of both FIFOs are cleared, at the fourth or
                                   fifth rising edge of ``ring_clk`` after the later reset ends.
                                   The first request accepted then is performed and answered
                                   normally.
release of ``rst_n``               The first frame release comes at edge 24, where edge 0 is the
                                   first rising edge of ``clk`` that samples ``rst_n`` high, and
                                   ``frame_pulse`` is high from edge 24 to edge 25. The transmit
                                   links send zero until edge 32, where the word read at that
                                   release leaves.
=================================  ===============================================================

After a core reset table A is active and neither slot table is valid, so all
transmit links send idle words with markers until the host has loaded a
schedule and requested a swap. A core reset also resets the ring master and
every ring stop, so a broadcast write cut off by it may have reached only some
of the partitions. The chip's reset control knows when it resets a core, so
the host should drop its outstanding requests at that point and wait for
``ring_req_ready`` before it starts again.

Port timing
-----------

The budgets below are what the block leaves to the chip at the slow corner
(SS, 0.63 V, 100 C) for setup, counted from the mean clock arrival at the
block's port registers, with the uncertainty and derating of "Clocks". Hold
is timed at the slow and the fast corner with a minimum delay of 0 on all
ports. Each input is driven by a
``BUFx2_ASAP7_75t_R`` and each output sees 10 fF. In ``func`` the constraints
hold ``test_mode`` and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 50 16 17 17

   * - Ports in ``func``
     - Clock
     - Input delay
     - Output delay
   * - ``rx_data``, ``rx_valid``, ``rx_marker``
     - ``clk``
     - 280 ps
     -
   * - ``scan_in[71:0]``, ``test_mode``, ``scan_en``
     - ``clk``
     - 280 ps
     -
   * - ``tx_data``, ``tx_valid``, ``tx_marker``, ``scan_out[71:0]``
     - ``clk``
     -
     - 320 ps
   * - ``frame_pulse``
     - ``clk``
     -
     - 390 ps
   * - ``ring_req_valid``, ``ring_req_write``, ``ring_req_addr``,
       ``ring_req_wdata``, ``scan_in[72]``
     - ``ring_clk``
     - 5 ns
     -
   * - ``ring_req_ready``, ``ring_rsp_valid``, ``ring_rsp_rdata``,
       ``ring_rsp_error``, ``scan_out[72]``
     - ``ring_clk``
     -
     - 5 ns

For example, a chip register that drives ``rx_data`` may use up to 280 ps of
the 709 ps cycle from its clock edge to the block's pin, and the chip's path
from ``tx_data`` to its capturing register, setup included, may use up to
320 ps. ``frame_pulse`` is a registered one-cycle pulse at each local frame
release, meant for the neighboring cores, which get 390 ps of the cycle for
it. ``rst_n`` and ``ring_rst_n`` are asynchronous and carry no budget, and
inside the block their paths to the reset synchronizers are held to one core
period.

In ``shift`` the constraints hold ``test_mode`` and ``scan_en`` at 1, and each
port gets half the 10 ns shift period.

.. list-table::
   :header-rows: 1
   :widths: 50 16 17 17

   * - Ports in ``shift``
     - Clock
     - Input delay
     - Output delay
   * - ``scan_in[71:0]``, ``rx_*``, ``test_mode``, ``scan_en``
     - ``clk``
     - 5 ns
     -
   * - ``scan_out[71:0]``, ``tx_*``, ``frame_pulse``
     - ``clk``
     -
     - 5 ns
   * - ``ring_req_*`` inputs, ``scan_in[72]``
     - ``ring_clk``
     - 5 ns
     -
   * - ``ring_req_ready``, ``ring_rsp_*``, ``scan_out[72]``
     - ``ring_clk``
     -
     - 5 ns

The block is constrained in these two modes only, and no capture mode is timed.

Scan
----

The block has 73 scan chains of the ASAP7 scan flop. Chain c runs from
``scan_in[c]`` to ``scan_out[c]``, and no chain mixes clocks or holds more than
1,000 flops. The SRAMs are not scanned, because memory BIST covers them, and
the reset synchronizers stay out of the chains.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 22 24

   * - Chains
     - Clock
     - Flops
     - Ports
     - Flops a chain
   * - 8p to 8p+7
     - ``clk``
     - partition p, whose chain i is chain 8p + i
     - link edge, south for p = 0 to 3 and north for p = 4 to 7
     - 577 or 578, the longest 578 (run group-ring-budget-grid)
   * - 64 to 71
     - ``clk``
     - the top's core-clock logic
     - west edge
     - about 730, planned
   * - 72
     - ``ring_clk``
     - the top's ring-clock logic
     - west edge
     - 266, planned

``test_mode`` and ``scan_en`` are static controls, both 0 in functional use.
To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets high, and run
both clocks at 100 MHz. ``test_mode`` opens all clock gates. The scan flop
(``SDFH``) has only an inverting output, so each flop inverts the bit it
passes on, and a chain delivers its input inverted when it holds an odd number
of inversions. The length and polarity of each chain follow from the handed-off
netlist, where the scan shift check (``make check-scan-shift-sunangel_fe``)
traces them before it shifts a random pattern through every chain.

That check passes on all 73 chains of the finished netlists of both levels
(``make checks``): eight of 579 flops or fewer in each partition, eight of
732 at the top and the ring chain of 266.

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
top, and stop 15 writes to all eight partitions at once. A read of stop 15 and
any access to stops 9 to 14 are refused. The registers are listed in
*Sunangel-FE interface*, section "Registers".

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
     - 0x53464532 (0x53464531 up to release 1.2)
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

A host that polls the links reads the four summary registers of the top stop
(0x80173 and 0x80177 for SYNC of links 0 to 15 and 16 to 31, 0x8017B and
0x8017F for their alarms), and reads ``LINK_STATUS`` only of the links whose
bits call for it. A write to a summary register is refused, and the other
fourth words of the link blocks stay unmapped.

A write sets all four outputs of a slot, so to change one output the host
reads the shadow entry first. After a swap the shadow holds the schedule that
was active before it, so the host brings it up to date before changing
individual entries again. A full schedule for all eight partitions is 2,048
writes. Each of them holds the block's internal ring for 21 core cycles, so the
schedule loads in about 3,050 ring clocks (30.5 us), not at one write per ring
clock. A schedule that is the same in every partition is faster as 256 writes
to stop 15, about 4,300 core cycles (3.0 us), as *Register ring*, section
"Throughput", derives.

Memory BIST and test controller
-------------------------------

Each partition has one BIST engine, which runs March C- on its six memories
(the four deskew FIFOs through both ports, and slot tables A and B). It is
started and read through the partition's ``BIST`` register at 0x0101, and a
write to stop 15 starts it in all eight partitions at once. BIST runs on
``clk`` in functional mode, with ``test_mode`` and ``scan_en`` at 0 as in run
bist-final-netlist.

==========  =========  =====  ============================================================
Bits        Field      Reset  Meaning
==========  =========  =====  ============================================================
[0]         START      0      write 1 to start, ignored while BIST runs; a start clears DONE
                              and FAIL
[0]         RUNNING    0      read, BIST is running
[1]         DONE       0      read, BIST has ended
[11:8]      FAIL       0      read, FIFO of local link 0 to 3 failed (bit 8 is link 0)
[12]        FAIL       0      read, slot table A failed
[13]        FAIL       0      read, slot table B failed
==========  =========  =====  ============================================================

The steps below run BIST in all partitions and read the results.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - Step
     - Address
     - Data
     - Result
   * - start BIST in all partitions
     - 0xF0101
     - 0x00000001
     - a response with ``ring_rsp_error`` at 0, whether or not a partition
       started
   * - poll each partition's ``BIST``
     - 0x00101 to 0x70101
     -
     - bit 0 set while it runs, 0x00000002 once it has ended with no failure
   * - example of a failure
     - 0x20101
     -
     - 0x00000202, ``u_group2`` is done and FIFO 1 (link 9) failed
   * - load a schedule and swap
     - as above
     -
     - traffic resumes at the release after the swap

The host must see ``DONE`` in the ``BIST`` register of each partition,
because the broadcast's response reports nothing about the partitions. On the
routed netlists all partitions were done 3,216 core cycles (about 2.3 us)
after the start, of which March C- takes 2,560 memory cycles (run
bist-final-netlist). In the same run a stuck cell in FIFO 1 of ``u_group2``
read 0x00000202 and one in table B of ``u_group5`` read 0x00002002.

While its BIST runs, a partition sends idle words on its transmit links, its
tables are not valid, and a table access through the ring is refused with
``ring_rsp_error``. Its aligned port sends idle words from the start up to the
first release after BIST ends. A broadcast write to the tables is ignored there
while the other partitions take it, and a swap switches its tables as in the
others, which stay not valid. When BIST ends all six
memories hold zero and the outputs stay idle until the next swap. Note that
the other table then also holds zero, so the host writes the whole next
schedule before the swap after that.

The top's test controller reports ``test_mode`` in its read-only ``TEST``
register (0x80005, bit 0). Reading it back is a simple check that the chip's
test control reaches the block, since it must read 0 in functional use.

Power
-----

The block assumes the package's bumps at a 50 um pitch over its whole
footprint, with centers at (25 + 50i, 25 + 50j) um from the die's lower-left
corner. A bump is VDD where i + j is even and VSS where it is odd. On this die
that is 9 columns by 4 rows, 18 VDD and 18 VSS bumps, and each partition has
at least two bumps of each rail above it. *Sunangel-FE design
specification*, section "Bump map", draws the map. ``make handoff`` writes it
as ``sunangel_fe_bump_map.csv`` in the top's folder, one line a bump with its
index, column, row, rail, center and pad size in um. The block has no other
supply pins.

Each bump lands on a 20.75 um pad made of the seven 2 um M9 bars within
10.375 um of its center, all of the bump's net. M9 (vertical) and M8
(horizontal) carry power only, as straps that alternate VDD and VSS. M9 has
2 um straps every 3.125 um with centers on 25 + 3.125k um, so each bump sees
the same M9 straps beneath it; M8 has 1.9 um straps at a 5.882 um pitch, so
that each pad has four M8 straps of each rail under it. The straps of the
other net stop 1.05 um short of a pad, and vias join the M8 and M9 straps of a
net at every crossing. M7 straps 0.544 um wide, each rail every 10.8 um, take
the supply down to the partitions' M6 straps, which are their supply pins, and
to the grid of the channels, with straps of both rails beside the middle of
every partition. The grid scripts in
the hand-off build the straps and pads from the same rule, and the bump pad
script writes the bump map.

The grid is sized for the power figures below. The SRAM figures are the
specification's, and sign-off counts each SRAM at that figure, from views
without the kit's placeholder power. The workload is the testbench's
sustained run with all links at full rate, random payload and the crossbar
reconfigured in each slot, analysed at the typical corner (0.70 V).

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Figure
     - Value
     - Record
   * - deskew FIFO, 32 in the block
     - 2.0 mW each
     - *Sunangel-FE design specification*, section "IR budget"
   * - slot table, 16 in the block
     - 0.3 mW each
     - the same
   * - SRAMs of one partition, of the block
     - 8.6 mW, 68.8 mW
     - derived
   * - one routed partition at the workload's peak
     - 30.2 mW
     - partition sign-off (run signoff-link_group)
   * - the block at the workload's peak
     - 303 mW
     - top sign-off (run signoff-sunangel_fe)
   * - current per rail, and per bump
     - 433 mA, about 24 mA (30 mA at 1.25 times peak)
     - derived from the block's 303 mW

The static drop is held to 3% of the supply per rail at 1.25 times peak
power, counted from the pads to the cells, which is 2.4% at the workload's
peak. *Static IR drop* shares it out between the levels. The drop in the
package and the bumps comes on top and is the chip's to budget.

=========================================  ======  ========================  ===========================
Drop                                       Limit   Measured, VDD and VSS     Record
=========================================  ======  ========================  ===========================
top at peak, bump pads to partition pins   1.6%    1.35% and 1.45%           run signoff-sunangel_fe
partition at peak, M6 pins to the cells    0.8%    0.387% and 0.388%         run signoff-link_group
block at 1.25 times peak, pads to cells    3.0%    2.18% and 2.30%           ``make ir-report`` on the
                                                                             same layouts
=========================================  ======  ========================  ===========================

M7 straps of both rails also stand over every partition's middle and across
the two relay channels, and M5 is twice as dense where the broadcast's
repeaters and relays stand (*Sunangel-FE design specification*, section
"Top grid"). At 1.25 times peak the top alone reads 1.69% and 1.81% against
its 2.0% share, and the partition 0.484% and 0.485% against its 1.0%.

The 1.5 GHz grade
-----------------

The block also comes as a 1.5 GHz grade, built from the same RTL with
``make GRADE=1500`` and handed over from ``build/1500/handoff`` in the same
form. Its pins, outline, bumps, grid, modes, resets, scan, ring and BIST are
those above. What changes for the chip is the clock, the SLVT content and the
power. The figures below come from the grade's clean-checkout sign-off run of
commit 98fd4a1 and the reports of that run (records
``signoff-sunangel_fe_1500``, ``signoff-link_group_1500``), which ended
SIGNOFF PASS at both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk`` period in ``func``
     - 666 ps
     - 666 ps
   * - ``clk`` pin to the partition clock pins
     - 424 to 430 ps
     - 253 to 257 ps
   * - ``clk`` pin to the partitions' registers (mean)
     - 587 ps
     - 348 ps
   * - ``clk`` pin to the top's registers
     - 566 to 683 ps (mean 604 ps)
     - 324 to 401 ps (mean 357 ps)
   * - registers beside a partition port, against the partitions' mean
     - -21.2 to +9.1 ps
     - -23.4 to +6.8 ps
   * - mean arrival on the two sides of a partition port
     - at most 10.9 ps apart
     - at most 4.8 ps apart

The port budgets are the same figures in picoseconds as in "Port timing":
280 ps on the receive links and the core-clock scan inputs, 320 ps on the
transmit links and scan outputs, 390 ps on ``frame_pulse`` and 5 ns on the
ring ports, now out of a 666 ps cycle. A chip register that drives
``rx_data`` may thus use 280 ps of the 666 ps cycle, as before. Setup is met
by +8.6 ps at the slow corner and hold by +2.0 ps at the fast corner in the
top's sign-off. The crossings and resets are held to 666 and 1,332 ps inside
the block.

The grade uses SLVT cells: 11.1% of a partition's cells, 24.8% of the top's
own and 13.2% of the whole block. The block draws 329.0 mW at the workload's
peak (32.1 mW a partition, with the SRAMs at 2.13 mW per deskew FIFO and
0.32 mW per slot table), about 470 mA per rail. The grid is that of the
1.41 GHz grade. Its static drop at the peak is 1.62% (VDD) and 1.78% (VSS)
at the top against 1.8%, and 0.510% and 0.470% in a partition against 0.6%.
At 1.25 times the peak the block reads 2.66% and 2.82% against 3.0%.

Release 1.4
-----------

Release 1.4 mends three faults of the top's RTL (*Sunangel-FE design review*,
rows I13 to I15). The top is laid out anew from its RTL at both grades, with
the link summary registers of release 1.3 in it, and the partitions are those
of releases 1.2 and 1.3. For chip integration the block keeps its footprint,
pins, bumps, grid, modes and port timing.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Changed
     - What the chip sees
   * - ``SKEW`` and BIST
     - a release while a partition's BIST runs leaves ``SKEW`` of its links
       as it was; release 1.3 stored the age of the marker written before
       BIST
   * - servo acquisition
     - a candidate outlives one evaluation without a reference marker, so a
       master whose frames alternate 4,096 and 4,098 cycles with its marker at
       the window's edge is acquired within three evaluations; release 1.3
       never acquired it
   * - reset assertion
     - the ring master and the FIFOs' core side see either reset two or three
       ``clk`` edges after it falls, never split across one edge;
       ``ring_req_ready`` falls at once and rises at the same ``ring_clk``
       edge as before
   * - top netlist, DEF, GDS, database, Liberty and SPEF
     - new, from the top's own flow on the mended RTL
   * - hand-off SDC
     - the same constraints; its header names the new commit and the mean
       clock arrival it was written with

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unchanged
     - How it was shown
   * - register map and ``ID``
     - *Sunangel-FE interface*, section "Registers"; ``ID`` reads 0x53464532
       as in release 1.3 (BIST run on the final netlists)
   * - partitions
     - the partition's synthesized netlist and DEF body have the hashes of
       release 1.2's clean build at both grades (run release-1.4)
   * - ports, pins, outline, bumps and grid scripts
     - the top's floorplan, pin, grid and bump scripts are those of release
       1.2, and sign-off's placement, grid and routing checks pass at both
       grades
   * - scan chains and test
     - the 73 chains (``make check-scan-shift``)

Release 1.5
-----------

Release 1.5 lays the top out anew at both grades from the RTL of release 1.4,
with a mended clock tree and repair (README, section "Release 1.5"; run
top-port-reference). The partitions are those of release 1.4. For chip
integration the block keeps its footprint, pins, bumps, grid, modes, RTL,
register map and port timing; the top's netlist, DEF, GDS, database, Liberty
and SPEF are new. The top's registers now clock on the partitions' mean, so
the port budgets count from the same point as in the partitions' own
constraints. The figures come from the clean-checkout sign-off runs of commit
244045b (reports ``clock_flat`` of each grade).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.41 GHz, SS
     - 1.41 GHz, FF
     - 1.5 GHz, SS
     - 1.5 GHz, FF
   * - ``clk`` pin to the partition clock pins
     - 424 to 427 ps
     - 255 to 257 ps
     - 428 to 435 ps
     - 256 to 261 ps
   * - ``clk`` pin to the partitions' registers (mean)
     - 600 ps
     - 357 ps
     - 591 ps
     - 351 ps
   * - ``clk`` pin to the top's registers
     - 581 to 616 ps (mean 602 ps)
     - 345 to 368 ps (mean 357 ps)
     - 573 to 609 ps (mean 594 ps)
     - 346 to 361 ps (mean 353 ps)
   * - registers beside a partition port, against the partitions' mean
     - -18.3 to +15.6 ps
     - -11.9 to +10.2 ps
     - -18.3 to +15.9 ps
     - -5.5 to +5.7 ps
   * - mean arrival on the two sides of a partition port
     - at most 12.2 ps apart
     - at most 8.9 ps apart
     - at most 11.1 ps apart
     - at most 4.7 ps apart

Top setup and hold in sign-off: +49.5 and +4.2 ps at 1.41 GHz, +19.5 and +5.4
ps at 1.5 GHz; flat timing +22.9 and +5.7 ps, and +17.7 and +4.7 ps. Power at
the workload's peak is 310.4 mW and 328.9 mW.

Open items
----------

Both levels of both grades pass sign-off (SIGNOFF PASS in the clean-checkout
runs of release 1.5), and every own check and report passes, with nothing in
``signoff/pending``. The items below are the weaknesses that the README's
section "Open" lists, with their figures.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Item
     - Figure
     - Record
   * - timing margins
     - 1.5 GHz: hold +0.3 ps in the partition and +5.4 ps at the top;
       1.41 GHz: hold +4.2 ps at the top; flat hold +5.7 ps (1.41 GHz) and
       +4.7 ps (1.5 GHz)
     - runs signoff-link_group_1500, signoff-sunangel_fe_1500,
       signoff-sunangel_fe; ``make flat-timing``
   * - band relays in the column channels on their source's side, not
       between columns 1 and 2 as first planned
     - with every relay in the middle, 4,968 router violations were left
     - run top-relay-placement
   * - the top's global route overflow
     - 279 tracks at 1.41 GHz and 316 at 1.5 GHz; detailed routing leaves
       no violation
     - runs signoff-sunangel_fe, signoff-sunangel_fe_1500
   * - mutant survivors
     - three in the partition and one at the top, none seen at a port
     - run registers-clock-ratio, with *Sunangel-FE design review*, rows I6
       and I9
   * - full slot-table load
     - about 3,050 ring clocks, where the first plan had 2,100
     - README, with *Sunangel-FE design review*, row I3

The read-to-transmit latency is 8 cycles, one more than before the relay
stage. The chip sees it as 8 cycles from the rising edge of ``frame_pulse`` to
that of ``tx_marker``, and no other functional timing at the ports changes.
It may grow up to 12 cycles if timing closure needs more stages, which the
chip would again see only in that delay.

The outline follows from the first synthesis, and the floorplan check holds
later netlists within 2% of its area, so it is expected to stay. The 36 bumps
stay as they are for any die from 435.4 to 475 um wide and from 185.4 to
225 um high (derived from the bump rule and the 20.75 um pads), so a small
change of the outline would not move them.
