Partition: ring budget and grid
===============================

This run follows the first sign-off with the two changes that it asked for,
50 ps of the ring hop moved from ``reg_out_*`` to ``reg_in_*`` and the M5 and
M6 straps at 2.7 um. Meanwhile the testbench and the bench part of
``designs/link_group.json`` had come in, so every check could run.

A first attempt at the whole run was stopped after equiv::

   fail registers: 20 of 4619 registers' next states differ from the synthesised netlist:
   u_ring_stop.emit_index[0], u_ring_stop.emit_index[1], u_ring_stop.emitting, ...

``rtl/top/ring_stop.sv`` had changed in the working tree, and the partition
was synthesized again from it after the layout was made. We rebuilt the
layout from that netlist and ran sign-off again (``--record``, which wrote the
partition's rows of ``runs/signoff.csv``).

Results
-------

The run ends ``SIGNOFF FAIL`` with 23 checks passed. Every layout, timing
and logic check passes::

   PASS  slack        36 of 36 items passed
   setup/func/SS: 0.015857 ns (at least 0), bcast_data[611] to u_crossbar.g_slice[3].u_slice.lane_q[19]$_DFF_P_/D
   hold/func/FF: 0.01257 ns (at least 0), g_column[2].u_column.enable_history_q[4]$_DFF_P_/QN to ...stamp_data_q[30]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed
   drop/VDD: 0.356 % (at most 0.8), 2.49 mV at clkbuf_leaf_41_clk (12.312, 70.47)
   drop/VSS: 0.36571 % (at most 0.8), 2.56 mV at clkbuf_leaf_41_clk (12.312, 70.74)

The four failing checks (bench, coverage, mutants and gatesim) fail on the
RTL and so do not depend on the layout. Five of the six bench runs stop at
5928.3 ns::

   ERROR at 5928.3 ns: SERVO_STATUS reads fff10107, model fff10105

The servo is top logic, and the workload run passes, on the RTL and on both
netlists. These rows stand in ``signoff/pending``.

=============================  =====================  =====================
Figure                         First sign-off         This run
=============================  =====================  =====================
setup slack, SS                -3.3 ps (14 ends)      +15.9 ps
hold slack, FF                 +11.7 ps               +12.6 ps
static drop VDD / VSS          not run (no bench)     0.356% / 0.366%
power at the workload, TT      not run (no bench)     69.4 mW
router violations, DRC         0, 0                   0, 0
utilization                    64.2%                  64.3%
wire length                    122,306 um             121,790 um
clock latency SS, skew         189 ps, 11.4 ps        183 ps, 14.2 ps
port register skew             6.6 ps                 6.8 ps
=============================  =====================  =====================

The power includes the SRAMs' Liberty power plus the specification's 2.0 and
0.3 mW for each FIFO and slot table (47.4 mW of macro power in all). The SRAM
timing views are typical only, so slacks on paths through them are
estimates.

Not checked here: flat timing across the hierarchy, a scan shift simulation
(the chains were traced in the routed netlist by hand, 577 or 578 flops each
from scan_in to scan_out), and the top's use of the new views.
