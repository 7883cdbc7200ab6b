Partition: first whole sign-off
===============================

The first routed partition (0 router violations, 64% utilization) went
through a whole sign-off run. It ended ``SIGNOFF FAIL`` with 19 checks passed.
The bench of ``designs/link_group.json`` is still empty, so design (its bench
item), bench, coverage, mutants, gatesim, power and ir could not run, and the
record had no row yet. Two findings decided the next run.

Ring-stop setup
---------------

The only timing miss was setup at the slow corner, from the ring input::

   fail setup/func/SS: -0.003254 ns (at least 0), reg_in_valid to u_ring_stop.reg_req_wdata[1]$_DFFE_PP_/D;
   14 of 9652 endpoints miss, by 0.03074 ns in all

The ring stop decodes the incoming flit (header, hop count, field select)
before its first register, and its clock gate's enable comes straight from
``reg_in_valid``. That is about 175 ps of logic inside the 259 ps that the
plan gives the partition behind ``reg_in_*``. The other side of a ring hop,
``reg_out_*``, leaves from a flop through an inverter and a port buffer in
about 155 ps and met with 59 ps to spare (our own timing of the routed
database, slow corner). We moved 50 ps of the hop from the output side to the
input side: ``reg_in_*`` now have 400 ps outside and ``reg_out_*`` 500 ps, in
the functional SDC and in the configuration's port budgets. The top keeps the
191 ps between the two registers. The plan's budget table now shows the same
split.

IR drop
-------

Sign-off's ir check needs the workload, so we estimated the drop ourselves on
the routed database at the typical corner. The SRAMs were held to the
specification's 2.0 and 0.3 mW (through run-time copies of their Liberty with
the clock energy scaled), the cells ran at an activity of 0.3 with 0.5 on the
inputs, and every M6 pin fed the grid. This is an estimate and stands in for
nothing in sign-off.

The stock pitch of 5.4 um on M5 and M6 gave 2.07% on VDD and 1.13% on VSS,
against the partition's 0.8%. Its M6 pattern also falls badly against the
bands: no M6 strap ran between 1.6 and 17.1 um, or between 23.2 and 38.7 um.
Rebuilding only the grid on the routed database gave these drops:

==================  ==================  ===============  =========  =========
M5 pitch            M6 pitch            SRAM M5 pitch    VDD        VSS
==================  ==================  ===============  =========  =========
5.4 um              5.4 um              2.7 um           2.07%      1.13%
2.7 um              5.4 um              2.7 um           1.10%      1.11%
5.4 um              2.7 um              2.7 um           1.66%      0.77%
2.7 um              2.7 um              2.7 um           0.66%      0.67%
2.7 um              2.7 um              1.35 um          0.64%      0.47%
==================  ==================  ===============  =========  =========

The grid now uses the last row. Its straps take 12% of the M5 tracks and a
quarter of the M6 tracks outside the bands.
