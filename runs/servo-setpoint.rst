Servo integrator held above its window
======================================

The PI step takes the error into the integrator only where -1 <= u <= 1
(*Sunangel-FE interface*, section "Sequencer and servo"). Run servo-integrator
tested the window's lower bound with a step of two cycles in the master's
phase. No run took a PI step with u > 1 while the servo tracked, so nothing at
the ports depended on the upper compare. With line 181 of ``pi_servo``
changed to ``term_integrate <= (phase_error >= balance_low);`` (the
integrator also taking the error where u > 1), sign-off's faults check on the
bench of commit 23fe370 printed, at both grades::

   FAIL  faults       7 of 8 items passed, 179 s
           fail integrate_upper_dropped: no item of bench went from pass to fail

Run servo-integrator had said that u > 1 needs a master that steps earlier or
at least 16 master frames of 4,096 cycles. That was wrong. A write that keeps
the reference link changes only the set point, and e = a + 17 - SETPOINT, so
a set point written 40 lower in TRACK gives e = u = 40 at the next evaluation.

Fix
---

The servo run now writes ``SERVO_CTRL`` with the same reference and a set
point of 24 early in one frame, after the step of two cycles, and writes 64
again early in the next. The bench reads ``SERVO_STATUS`` after each of the
six evaluations that follow, against its own values and the model, checks
each local frame to the cycle, and then checks that the reference's skew is
64 again. Every word stays under the exact check. No RTL, constraint or flow
changed.

==========  ===  ===  ===  =======  ======  ================  ===========================
Evaluation  e    u    J    I after  Cycles  ``SERVO_STATUS``  Upper compare removed
==========  ===  ===  ===  =======  ======  ================  ===========================
1           40   40   0    0        4,096   0x00280005        I = 40
2           -1   -1   2    -1       4,098   0xFFFF0205        u = 1, J = 0, 4,096 cycles
3           0    -1   2    -1       4,098   0x00000205
4           1    0    1    0        4,097   0x00010105
5           1    1    0    1        4,096   0x00010005
6           0    0    1    1        4,097   0x00000105
==========  ===  ===  ===  =======  ======  ================  ===========================

The fault is planted as ``tests/cases/faults/integrate_upper_dropped.patch``
in sign-off's faults check of the top at both grades. Its first failure at
1.41 GHz is the release after evaluation 2, two cycles before the model's::

   ERROR at 53794.7 ns: cycle 75833 differs from the model: frame_pulse 1 against 0, ...
   ERROR at 53795.4 ns: frame 2 of the set point step lasts 4096 cycles up to release 18, expected 4098
   ERROR at 53928.3 ns: SERVO_STATUS after evaluation 2 of the set point step: 80003 reads ffff0005 (error 0), expected ffff0205 under ffff0307

At 1.5 GHz the same sequence starts at cycle 79930 (release 19). The servo
run grows from 110,200 to 134,800 cycles. The six runs were timed one after
another on an otherwise idle machine, twice each, from sign-off's bench
builds at 709 ps:

===============  ==================  ==================
Bench            Six runs, CPU       Servo run, CPU
===============  ==================  ==================
commit 23fe370   25.0 s, 26.6 s      7.7 s, 7.4 s
commit b5a474b   28.2 s, 27.0 s      10.0 s, 9.0 s
===============  ==================  ==================

Run servo-integrator recorded 37.1 s for the six runs of the bench of
6cbad50, whose runs are those of 23fe370. That figure was not taken this way,
and this timing is the one that the testbench's notes and the README quote.

Runs
----

=====================================================  ==============================================
Run                                                    Result
=====================================================  ==============================================
``signoff run --only lock,design,bench,faults`` on     bench 10 of 10, faults 7 of 8 at both grades
23fe370 with the new fault listed                      (``integrate_upper_dropped`` not caught)
``signoff run --only lock,design,bench,faults`` on     bench 10 of 10, faults 8 of 8 at both grades
the working tree of b5a474b
``make signoff SIGNOFF_ARGS=--record`` at both         SIGNOFF PASS at both levels of both grades,
grades, in clean checkouts of 23fe370 whose            faults 8 of 8, every own check and report
layouts make built from scratch, moved to b5a474b      passing, figures equal to release 1.5's
                                                       (``signoff-*.txt``)
=====================================================  ==============================================
