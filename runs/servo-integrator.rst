Servo integrator held while the output is saturated
===================================================

The PI step takes the error into the integrator only where -1 <= u <= 1
(*Sunangel-FE interface*, section "Sequencer and servo"). In ``pi_servo`` that
window is the AND of two compares of the error against bounds prepared from
the integrator. With the two compares ORed, the integrator takes the error at
every PI step, and every bench run still passed, because no run gave the
servo an error between 2 and 64 cycles while it tracked. The lock from reset,
the 2,049-cycle step and the reference changes all load the phase, and the
other steps keep the error at 0.

The servo run now steps the master's phase by two cycles after the relock
that follows the 2,049-cycle step, with master frames of 4,099 and 4,096
cycles. The bench checks the three local frames that follow and
``SERVO_STATUS`` after each evaluation, against its own values and against the
model, and every word of the step stays in the exact window:

==========  ========  ====  ==============  ================  ====================
Evaluation  Error e   u     J               Local frame       With the ORed window
==========  ========  ====  ==============  ================  ====================
1           -2        -2    2, I stays 0    4,098 cycles      I = -2
2           0         0     1               4,097 cycles      u = -1, J = 2, 4,098
3           0         0     1               4,097 cycles
==========  ========  ====  ==============  ================  ====================

The fault is planted as ``tests/cases/faults/integrate_ored.patch`` in
sign-off's faults check of the top at both grades. Its first failure is the
release after evaluation 2, one cycle after the model's::

   ERROR at 45081.8 ns: cycle 63544 differs from the model: frame_pulse 0 against 1, ...
   ERROR at 45083.2 ns: frame 2 after the small step lasts 4098 cycles up to release 15, expected 4097
   ERROR at 45198.3 ns: SERVO_STATUS after evaluation 2 of the small step: 80003 reads 00000205 (error 0), expected 00000105 under ffff0307

The bench of commit f17612a passes with the fault applied. The servo run grows
from about 93,800 to 110,200 cycles, and the six runs took 37.1 s of CPU time
together, one after another on an otherwise idle machine, against 34.3 s
before.

Runs
----

==================================================  ==============================================
Run                                                 Result
==================================================  ==============================================
``signoff run --only lock,design,bench,faults`` on  bench 10 of 10, faults 7 of 7 at both grades
the working tree of 6cbad50
``make signoff SIGNOFF_ARGS=--record`` at both      SIGNOFF PASS at both levels of both grades,
grades, in clean checkouts of f17612a whose         every own check and report passing, figures
layouts make built from scratch, moved to 6cbad50   equal to release 1.5's (``signoff-*.txt``)
==================================================  ==============================================
