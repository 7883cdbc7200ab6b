Partition: ring budget and grid
===============================

This run follows the first sign-off with the two changes that it asked for,
50 ps of the ring hop moved from ``reg_out_*`` to ``reg_in_*`` and the M5 and
M6 straps at 2.7 um. Meanwhile the testbench and the bench part of
``designs/link_group.json`` had come in, so every check could run.

Runs
----

The first whole run was stopped after equiv::

   fail registers: 20 of 4619 registers' next states differ from the synthesised netlist:
   u_ring_stop.emit_index[0], u_ring_stop.emit_index[1], u_ring_stop.emitting, ...

``rtl/top/ring_stop.sv`` was being changed, and the partition had been
synthesized again from it after the layout was made. We rebuilt the layout
and ran again twice, the second time from the committed ring stop
(``1ed43b2``) and with ``--record``, which wrote the partition's rows of
``runs/signoff.csv``. Both runs passed every layout, timing and logic check,
with the same figures as below, and failed on the bench. Its servo and resets
runs stopped on the top's ``SERVO_STATUS``::

   ERROR at 5928.3 ns: SERVO_STATUS reads fff10107, model fff10105

and on both netlists the registers run failed as well. These stood in
``signoff/pending`` until the servo fix (``a68deff``) and the bench update
that followed it. On the same layout the next run passed them all, and
failed only on our pending rows, under which nothing failed any more. With
the rows removed, the last run on that layout ends::

   SIGNOFF PASS link_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Results
-------

Lines from the last run::

   setup/func/SS: 0.015857 ns (at least 0), bcast_data[611] to u_crossbar.g_slice[3].u_slice.lane_q[19]$_DFF_P_/D
   hold/func/FF: 0.01257 ns (at least 0), g_column[2].u_column.enable_history_q[4]$_DFF_P_/QN to ...stamp_data_q[30]$_DFF_P_/SI
   drop/VDD: 0.35586 % (at most 0.8), 2.49 mV at clkbuf_leaf_41_clk (12.312, 70.47)
   drop/VSS: 0.36557 % (at most 0.8), 2.56 mV at clkbuf_leaf_41_clk (12.312, 70.74)
   lines: 100 % (at least 90), 565 of 565 covered
   all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

=============================  =====================  =====================
Figure                         First sign-off         Last run
=============================  =====================  =====================
verdict                        FAIL, 19 passed        PASS, 28 passed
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

On the same layout the project's scan shift check passes (8 chains, 4,619
flops, the longest 578) and so does the four-state reset check of the routed
partition (no unknown control output in 9,999 cycles). Not checked here:
flat timing across the hierarchy, and the top's use of the new views.
