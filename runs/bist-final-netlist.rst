Memory BIST on the final netlists
=================================

The block is finished only when memory BIST passes on the final netlist,
which ``check-bist-final`` runs. The top's routed netlist is simulated
with all eight partition instances bound to the partition's routed netlist,
and one broadcast write of ``BIST.START`` starts March C- on all 48 SRAMs. The
bench then reads every partition's ``BIST`` register back over the ring.
``check-bist-final-fault`` repeats the run with a stuck cell in one deskew
FIFO and one slot table, and ``check-bist-final-selftest`` gives the same
cells to the plain check, which must fail. The bench and the plusargs are
described in "Checks beside sign-off", section "Memory BIST".

Netlists
--------

Both netlists were written from the ``6_final`` databases on the working tree
over ``7cae7ef``:

============  ===========================================  ==================
Level         Database                                     Netlist sha256
============  ===========================================  ==================
link_group    rebuilt from the RTL with the new pipeline   ``510194558b51...``
              depth
sunangel_fe   previous RTL, broadcast with one stage       ``6e7461758438...``
============  ===========================================  ==================

The top was not yet rebuilt from the current RTL, so the pair is not one
release. The partition's ports are the same in both releases, and the top's
change (an extra broadcast stage and two more scan chains) lies outside the
ring and the test logic, so the pair can show the BIST path. The run must
still be repeated on the next top database, which ``make signoff`` does because
``checks`` now holds both BIST targets.

The RTL in the working tree was mid-change while this was run, so make would
have rebuilt both layouts. The databases were kept with ``-o``, and the
netlists and logs went under ``build/checks/bist_dev``::

   make CHECKS=build/checks/bist_dev CHECK_THREADS=2 \
     -o $PWD/build/link_group/results/asap7/link_group/base/6_final.odb \
     -o $PWD/build/sunangel_fe/results/asap7/sunangel_fe/base/6_final.odb \
     check-bist-final     # then check-bist-final-fault, check-bist-final-selftest

Results
-------

The plain run::

   bist_final: ID 0x53464531, error 0, at cycle 738
   bist_final: START broadcast answered at cycle 1500, error 0
   bist_final: every partition done by cycle 4716, 3216 cycles after START, 5 rounds of reads
   bist_final: u_group0 BIST 0x00000002: running 0, done 1, fail 000000, expected fail 000000
   ...
   bist_final: 8 partitions, 48 memories, 0 failing
   bist_final: PASS

March C- itself takes 2,560 memory cycles. The rest of the 3,216 cycles is
the drain of the last compares and the time between two reads of the same
partition.

The fault run, with ``tests/cases/bist/stuck_cells.f``::

   bist_final_tb.dut.u_group2.g_column[1].u_column.u_fifo.u_ram.u_macro: stuck-at-1 cell at word 77, bit 40
   bist_final_tb.dut.u_group5.u_table.g_table[1].u_ram.u_macro: stuck-at-0 cell at word 200, bit 17
   bist_final: u_group2 BIST 0x00000202: running 0, done 1, fail 000010, expected fail 000010
   bist_final: u_group5 BIST 0x00002002: running 0, done 1, fail 100000, expected fail 100000
   bist_final: 8 partitions, 48 memories, 2 failing
   bist_final: PASS

The plain check on the same cells::

   bist_final: u_group2 fail 000010, expected 000000
   bist_final: u_group5 fail 100000, expected 000000
   ERROR: checks/bist_final_tb.sv:109: bist_final: FAIL, 2 errors

==============================  ===========================  ==================  ===========  =========
Target                          Stuck cells                  Failing memories    Result       Wall time
==============================  ===========================  ==================  ===========  =========
``check-bist-final``            none                         none                PASS         9.2 s
``check-bist-final-fault``      FIFO 1 of ``u_group2``,      exactly those two   PASS         7.6 s
                                table B of ``u_group5``
``check-bist-final-selftest``   the same                     the same two        FAIL, as     6.5 s
                                                                                 it must
==============================  ===========================  ==================  ===========  =========

The first figure includes writing both netlists. Each run used two threads and
about 0.6 GB. The same bench on the RTL gives the same cycle numbers.

Final netlists
--------------

Both runs were repeated with ``make checks`` on the finished databases of the
layouts that sign-off judged, the partition of commit e9adbea and the top of
commit 1c519c9, whose broadcast has its relay stage. They read the same lines
as above: every partition DONE with no FAIL bit in the plain run, exactly FIFO
1 of ``u_group2`` and table B of ``u_group5`` failing in the fault run, both
ending ``bist_final: PASS``::

   bist_final: every partition done by cycle 4716, 3216 cycles after START, 5 rounds of reads
   bist_final: 8 partitions, 48 memories, 0 failing
   bist_final: PASS
   bist_final: u_group2 BIST 0x00000202: running 0, done 1, fail 000010, expected fail 000010
   bist_final: u_group5 BIST 0x00002002: running 0, done 1, fail 100000, expected fail 100000
   bist_final: 8 partitions, 48 memories, 2 failing
   bist_final: PASS

Release layouts
---------------

``make signoff`` ran both targets once more from a clean checkout of commit
0b167a6, on the partition and top databases that the same run routed and
sign-off judged (both SIGNOFF PASS, ``runs/signoff-link_group.txt`` and
``runs/signoff-sunangel_fe.txt``). The lines of its log are the same as
above::

   bist_final: every partition done by cycle 4716, 3216 cycles after START, 5 rounds of reads
   bist_final: 8 partitions, 48 memories, 0 failing
   bist_final: PASS
   bist_final_tb.dut.u_group2.g_column[1].u_column.u_fifo.u_ram.u_macro: stuck-at-1 cell at word 77, bit 40
   bist_final_tb.dut.u_group5.u_table.g_table[1].u_ram.u_macro: stuck-at-0 cell at word 200, bit 17
   bist_final: u_group2 BIST 0x00000202: running 0, done 1, fail 000010, expected fail 000010
   bist_final: u_group5 BIST 0x00002002: running 0, done 1, fail 100000, expected fail 100000
   bist_final: 8 partitions, 48 memories, 2 failing
   bist_final: PASS

Not checked
-----------

The SRAMs are behavioral models, so the runs cover the test logic and the ring
path of the routed netlists and not the macros themselves. Sign-off's bench,
which also reads the models with their stuck-cell plusargs, passed on the RTL
with them (bench, coverage and mutants, run on the relay stage's RTL).
