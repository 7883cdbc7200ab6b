Release 1.5: the top laid out anew with a mended clock tree and repair
======================================================================

Release 1.4's top layouts missed two targets that release 1.3's met: the clock
of the registers beside a partition port at both grades (``make
clock-report``), and flat timing at 1.5 GHz (``make flat-timing``). Release 1.5
mends their causes in the top's flow (commits 12b1078 and 22aca49, run
top-port-reference), lays the top out anew at both grades and signs off both
levels of both grades. The RTL and the partitions are those of release 1.4.

What was run
------------

Two clean clones of commit 244045b, one a grade, each started from release
1.4's clean-checkout build of its grade (the partition built at commit 3fe8812
and the top at 907a6ba). make rebuilt everything whose inputs' content had
changed: the partition's views and the whole top, from its floorplan on, at 8
threads. Then, in each clone:

* ``make signoff SIGNOFF_ARGS=--record`` (1.41 GHz) and ``make GRADE=1500
  signoff SIGNOFF_ARGS=--record`` (1.5 GHz): sign-off of both levels, every
  own check and report, and the hand-off;
* ``signoff run CONFIG --release`` on both levels of the grade, on the same
  builds, each with its own ``--out``.

The two reports of the misses, before and after, with nothing in
``signoff/pending`` in either (the reports do not read it):

============  ==========================================  ==========================================
Report        Release 1.4 (clean runs of 907a6ba)         Release 1.5 (clean runs of 244045b)
============  ==========================================  ==========================================
clock-report  fails at both grades: ``u_stop.out_data``   passes at both grades: every register
              -35.3 ps (1.41 GHz) and -30.6 ps (1.5 GHz)  beside a port -18.3 to +15.9 ps at SS,
              from the partitions' mean at FF             -11.9 to +10.2 ps at FF
flat-timing   fails at 1.5 GHz: -1.2 ps setup at SS on    passes at both grades: +22.9 / +17.7 ps
              ``tx_data`` (passes at 1.41 GHz)            setup at SS, +5.7 / +4.7 ps hold at FF
============  ==========================================  ==========================================

The clean runs' final DEFs of the top have the same hashes as those of the run
record's layouts at 8 threads, at both grades, and the routed repair ended at
+26.1 / +5.8 ps (1.41 GHz) and +18.0 / +5.6 ps (1.5 GHz) in both.

Results
-------

Sign-off printed SIGNOFF PASS at both levels of both grades (28 checks for the
partition, 30 for the top; ``runs/signoff-*.txt``), and the make target passed
every own check and report.

==========================================  ====================  ====================
Figure                                      1.41 GHz              1.5 GHz
==========================================  ====================  ====================
Top setup at SS, sign-off                   +49.5 ps              +19.5 ps
Top hold at FF, sign-off                    +4.2 ps               +5.4 ps
Partition setup / hold, sign-off            +15.9 / +12.7 ps      +12.3 / +0.3 ps
Gate after routing, setup / hold at FF      +30.2 / +6.5 ps       +17.9 / +5.6 ps
Flat timing, setup at SS / hold at FF       +22.9 / +5.7 ps       +17.7 / +4.7 ps
Registers beside a port, SS                 -18.3 to +15.6 ps     -18.3 to +15.9 ps
Registers beside a port, FF                 -11.9 to +10.2 ps     -5.5 to +5.7 ps
Top's mean less the partitions', SS / FF    +2.3 / -0.1 ps        +2.5 / +1.8 ps
Worst strip hop, global route / extracted   436.8 / 426.6 ps      424.2 / 455.5 ps
Least boundary group margin                 22.2 ps (``rst_n``)   11.2 ps (``mon``,
                                            global route)         extracted)
Top's static drop at peak, VDD / VSS        1.40% / 1.52%         1.45% / 1.66%
Block's drop at 1.25 times peak             2.41% / 2.41%         2.44% / 2.66%
SLVT, top alone / block                     19.1% / 4.5%          23.7% / 12.9%
Power at the workload's peak                310.4 mW              328.9 mW
Top's global route overflow                 279 tracks            316 tracks
==========================================  ====================  ====================

Against release 1.4 the top's setup rose by 21.6 ps (1.41 GHz) and 17.7 ps
(1.5 GHz), since the outputs no longer carry hold buffers that met the margin
without them, and the receive inputs no longer lose the 18 to 19 ps by which
the counters drew the top's mean late. The global route's overflow rose from
230 and 229 tracks; detailed routing left no violation. The number of hold
buffers on output ports was not counted on these layouts (second trial of
the run record: none at 1.41 GHz, 89 ports at 1.5 GHz).

``signoff run --release`` on the same builds printed SIGNOFF PASS at both
levels of both grades (29 checks for the partition, 31 for the top;
``runs/release-1.5-*.txt``).

CI
--

A clean clone of commit ac5be35 (the flow of 244045b with the specification
and run record on top) ran ``.ci/run`` with an empty HOME at low priority,
beside both grades' sign-off and release runs: every part passed in 4,356 s.

Not run
-------

* The top's LEF was not compared with release 1.4's.
* Hold buffers on output ports were not counted on the release layouts.
