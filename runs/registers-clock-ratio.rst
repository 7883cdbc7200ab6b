Registers test across clock ratios
==================================

The bench's ``registers`` test failed in the 1.5 GHz grade's sign-off run and
passed at 709, 690 and 680 ps on the same RTL::

   fail run/test=registers: BENCH FAIL, after: ERROR at 13548.3 ns:
        LINK_STATUS 1 reads 00006b01, expected SYNC, RANGE 0, MISMATCH 1

Nine reads missed their alarm bits: ``RANGE`` of link 27 and ``MISMATCH`` of
the eight outputs that take link 27 in slot 0. We ran the test of release 1.1
(9390c59) at 666 and 709 ps in the simulator with a copy of the bench top that
also printed every release, the accept cycle of every ring access and the
cycle at which each alarm changed in the design and in the model. The copy was
not kept. Releases R0 to R5 came at cycles 24, 4,121, 8,233, 12,330, 16,427
and 20,524 in all three runs below, and R3 is the first normal one after lock.

Timeline
--------

===================================  =====================  =======================  =====================
Event                                709 ps, release 1.1    666 ps, release 1.1      666 ps, fixed
===================================  =====================  =======================  =====================
257 shadow writes, accepted          62 to 4,237            69 to 4,258              69 to 4,258
swap request                         4,336                  4,363                    4,363
SERVO_STATUS polls                   4,533 and 8,243        4,574 and 8,252          4,574 and 8,252
``SWAP`` read after the swap         R3+17, answered R3+74  R3+21, answered R3+81    R3+21, answered R3+81
alarm check, 96 accesses             R3+116 to R3+2,161     R4+114 to R4+2,156       R3+126 to R3+2,424
                                                                                     in four windows
alarm clear, 32 writes               R3+2,302 to R3+2,937   R4+2,306 to R4+2,936     R4+114 to R4+744
``LINK_STATUS`` read-back, 32 reads  R4+11 to R4+645        R4+3,102 to R4+3,732     R5+116 to R5+746
RANGE of all links set, design       R0+3                   R0+3                     R0+3
RANGE of all links set, model        R0                     R0                       R0
RANGE cleared, design                R3+2,314 to R3+2,996   R4+2,318 to R4+3,000     R4+126 to R4+808
RANGE cleared, model                 R3+2,310 to R3+2,747   R4+2,314 to R4+2,779     R4+122 to R4+587
RANGE 27 set again, design / model   R4+3 / R4              R5+3 / R5, after reads   R5+3 / R5
MISMATCH set, design / model         R3+10 / R3             R3+10 / R3               R3+10 / R3
MISMATCH cleared, design             R3+2,336 to R3+2,952   R4+2,340 to R4+2,956     R4+148 to R4+764
MISMATCH cleared, model              R3+2,324 to R3+2,719   R4+2,329 to R4+2,749     R4+137 to R4+557
MISMATCH set again, design / model   R4+10 / R4             R5+10 / R5, after reads  R5+10 / R5
===================================  =====================  =======================  =====================

Cause
-----

Both the design and the model follow the interface's alarm rules in every run.
Each ``RANGE`` alarm is set at the release where its link is out of range (all
links at R0, link 27 at every release) and each ``MISMATCH`` alarm at slot 0
of a frame whose source is out of range. The counter writes with 0xC leave
every alarm set, and a ``LINK_STATUS`` write of 1 clears it. No event met its
clear in the same cycle. The two clear the alarms some cycles apart because
each ring port accepts and answers on its own timing, which the interface
leaves free. So the fault is in the test.

After the swap the test read ``SWAP`` and then waited for phase 100 of the
current frame. The read is accepted about one ring clock after R3 and answered
four ring clocks later, and the bench judges it on a falling ring edge. That
came at R3+95 at 709 ps, R3+90 at 690 ps, R3+97 at 680 ps and R3+104 at
666 ps, so at 666 ps alone the wait fell through to R4+100 and the alarm check
and clear ran one frame later. The read-back then waited for release R4 by
its index. At 709 ps that was the release after the clear, and at 666 ps it
had already passed, so the reads came before any release could set the alarms
again.

Fix
---

The registers test now ties its frame-dependent steps to the frame phase. A
window opens at phase 100 and a step may start up to phase 2,400, which
leaves room for 32 accesses of two ring clocks at 15.02 core clocks each and
their responses. A step that ends after the next release fails the run. The
alarm check goes in four windows of eight links, so that a link's counter
writes and its ``RANGE`` read see no release between them. The clear takes one
window, and the read-back waits for the release that follows the clear's frame
and then for its window. The set point change and the ``LINK_ENABLE`` writes
before BIST already had their windows. A plusarg, ``+ring_phase_ns``, places
the ring clock's first rising edge (3.3 ns by default, as before), and the
wait of the swap and resets runs for a point clear of ring edges now follows
it.

We listed every ring access of the run with its expected outcome. At 709 and
at 666 ps the fixed test posts the same accesses as release 1.1 at 709 ps, in
the same order and with the same expected values, masks and model
comparisons: 1,439 with an expected outcome of their own, among them every
refusal, and the 32 ``LINK_STATUS`` reads that the test judges itself. Only
the number of polls of ``LINK_STATUS`` 0 while a link regains SYNC differs, by
one. The run is one frame longer (69,600 cycles at 709 ps). The interface now
states the ring clock's range, 14.10 to 15.02 core clocks a ring clock at any
phase.

Results
-------

==========================================================  ==========================  ==========================
Run                                                         Release 1.1                 Fixed (3d02b94 and later)
==========================================================  ==========================  ==========================
sign-off bench, 1.41 GHz (``--only lock,bench``)            6 of 6 runs pass            6 of 6 runs pass
sign-off bench, 1.5 GHz (``--only lock,bench``)             5 of 6, registers fails     6 of 6 runs pass
``make bench-ratio``, 4 periods by 2 ring phases            6 of 8, both 666 ps fail    8 of 8 pass
registers, 10 periods from 666 to 709 ps by 7 phases        not run                     70 of 70 pass
other five runs at 666, 680, 690, 709 ps by 1.1 and 7.7 ns  not run                     40 of 40 pass
==========================================================  ==========================  ==========================

The 1.5 GHz sign-off bench run ends SIGNOFF FAIL for one reason only::

   fail pending/run/test=registers: nothing fails under the pending row
        sunangel_fe_1500:bench:run/test=registers: remove the row

The release 1.1 column of ``make bench-ratio`` is the same target with the test
body of 9390c59 (``BENCH_RATIO_TESTBENCH``), which fails at 666 ps at both
phases with the same nine reads. The sweep of 70 runs used phases of 0.5 to
9.3 ns. Every run above was on the RTL, in the simulator for ``make
bench-ratio`` and the sweeps and in Verilator for sign-off.

Mutants (caught of 30 drawn over all modules, and of 20 in control logic) and
coverage (lines, branches) come from ``signoff run --only mutants,coverage`` on
the fixed test, against release 1.1's sign-off runs. At 1.5 GHz those stopped
on the failing test before any mutant ran.

=================  ===============  ===============  ===============  ===============
Level and grade    Mutants, 1.1     Mutants, fixed   Coverage, 1.1    Coverage, fixed
=================  ===============  ===============  ===============  ===============
link_group         29/30, 18/20     29/30, 18/20     100%, 100%       100%, 100%
link_group_1500    stopped          29/30, 18/20     stopped          100%, 100%
sunangel_fe        29/30, 20/20     29/30, 20/20     99.5%, 99.1%     99.5%, 99.1%
sunangel_fe_1500   stopped          29/30, 20/20     stopped          99.5%, 99.1%
=================  ===============  ===============  ===============  ===============

The survivors are those of release 1.1, and none of them changes a port. At
the partition they are 11 (a column's clock gate held open by ``test_mode``,
which costs only power), 92 (a slot entry's enable bit loaded in every cycle,
which takes the same value) and 109 (a FIFO write address without reset,
which only moves the delay line's origin), as the bench's README explains. At
the top, 15 forces ``packet_write`` to 0 in the response data's select, but
the master has already cleared ``packet_data`` when a write's answer arrives,
so the response is zero either way. Both 1.5 GHz runs end SIGNOFF FAIL only on
their pending rows for mutants and coverage, which nothing fails under now.

Other runs
----------

No other run leans on a fixed ratio of ring clocks to frames. The shared
bring-up's wait for phase 100 slips a frame at 666 ps in every run (the
resets run reaches traffic at cycle 17,314 against 13,215 at 709 ps), but only
the registers test took its expectations from the release index. The
workload run measures the frames after the lock by index from recorded
releases. The receive and servo runs place their reads 200 cycles after a
master frame starts or just after a release, and the servo run's
``SERVO_CTRL`` writes start before phase 3,000, so each read lands about
4,000 cycles before the next evaluation. The swap run aims its requests from
the latency that it measures. The resets run reads ``SERVO_STATUS`` at its
reset value 247 cycles after the first release that follows a core reset, well
before the first evaluation at phase 4,080.

Not checked
-----------

Sign-off's netlist runs (gatesim) were not run, so the pending rows of the
registers test on the netlists at 1.5 GHz are unconfirmed. Outside the legal
range the fixed test was run only at 600 and 780 ps (16.7 and 12.8 core
clocks a ring clock, phase 3.3 ns), and it passed at both.
