Release 1.4: three mends in the top's RTL, the top laid out anew
================================================================

Release 1.4 mends three faults of the top's RTL (*Sunangel-FE design review*,
rows I13 to I15): ``SKEW`` changed by a release during a partition's BIST, a
servo that never acquired a master alternating 4,096- and 4,098-cycle frames
with its marker at the window's edge, and a reset term that reached the ring
master's registers through gates alone. Release 1.3 had made the link summary
registers as an ECO on release 1.2's layouts. Its patches were applied to the
sources themselves (commit 3b81d65), so that make builds every layout from the
RTL again, and the mends followed (c3c1036).

What was run
------------

Two clean clones of the repository were made at commit 3fe8812, each with its
own empty build folder, and built the partition and its views at 8 threads,
one at each grade (``make route-link_group abstract``). The partition's RTL and
scripts are those of release 1.2, and the bodies of its synthesized netlist and
DEF have the hashes of release 1.2's clean build (``eco/release-1.2*.sha256``,
labels ``link_group/synth`` and ``link_group/def``) at both grades. The clones
then followed main, and make rebuilt only what changed: the top, from its
synthesis on.

First layout of the mended RTL
------------------------------

At commit c3c1036 the 1.41 GHz top routed clean and passed the gate after
routing (+21.6 ps setup at SS, +2.3 ps hold at FF on the flow's extraction).
The 1.5 GHz top routed clean but failed the gate::

   sunangel_fe_1500 routing drc: 0 violations pass
   sunangel_fe_1500 slack setup/slow: -1.5 ps FAIL
   sunangel_fe_1500 slack hold/slow: +28.0 ps pass
   sunangel_fe_1500 slack hold/fast: -0.8 ps FAIL

A sign-off run of that layout (not recorded) failed one check::

   fail setup/func/SS: -0.011909 ns (at least 0), rx_data[340] to u_group2/rx_data[84];
   1 of 22387 endpoints miss, by 0.01191 ns in all

The setup path is a receive input into a partition through one input buffer.
The router had taken the port net up over the partition on M7 and back, 32.3 um
of wire for a pin box of 4.6 um, and the wire cost 20 ps ahead of the buffer.
No other input port net ran more than 2 um beyond its box. The routed repair
could only size the buffer.

The hold misses were the scan inputs into four partitions (-0.8 to -0.6 ps) and
one input of a top chain (-0.3 ps). The routed repair times both corners in one
session and saw +5.1 ps there. In that session the ports' reference latency at
the fast corner was 328.4 ps, against 304.4 ps in a session of the fast corner
alone, so the repair saw the scan inputs' hold 24 ps better than the gate and
sign-off. The repair already took 15 ps off the hold of the top's own scan
inputs for this reason (run boundary-clock-targets), but not off the inputs
into the partitions, and 15 ps no longer covered the difference.

Fix (commit 716cea5)
--------------------

Each step was tried on the first layout's router database in a scratch folder
before it went into the flow:

======================================================  ===============  ===============
Repair on the same router database                      setup, SS        hold, FF
======================================================  ===============  ===============
as built (gate)                                         -1.5 ps          -0.8 ps
24 ps off every core-clock scan input                   -0.9 ps          +2.2 ps
24 ps, then the detoured port net routed again          +14.8 ps         +2.2 ps
======================================================  ===============  ===============

With 15 ps the partitions' scan inputs stood at +8.3 ps in the repair's view
(+23.3 ps less 15), above its 5 ps margin, so it ended as before (-1.5 and +5.1 ps in its own view); the
gate was not run on that database. A new stage after the repair
(``flow/sunangel_fe/port_reroute.tcl``) takes the wire off every input port
net that runs more than 5 um beyond its pins' box and routes it again alone.
Here that was ``rx_data[340]`` alone, which came back with 4.7 um on M2 to M5
and no router violation. The 1.41 GHz grade has no such net, and keeps no
offset on its scan inputs.

Slew of the scan-enable tree (commit 907a6ba)
---------------------------------------------

The 1.41 GHz top's sign-off run at commit 716cea5 then failed one check::

   fail slew/func/SS: 10 pins over; worst rebuffer7235/A 0.3431 ns (at most 0.32),
   rebuffer7237/A 0.343 ns (at most 0.32)
   fail slew/shift/SS: 10 pins over; worst rebuffer7235/A 0.3431 ns (at most 0.32),
   rebuffer7237/A 0.343 ns (at most 0.32)

The ten pins are the inverter inputs of one rebuffered ``scan_en`` net, which
an INVx1 drives over 46 um. The routed repair reads the functional SDC, where
``scan_en`` is held at 0, so the tree was out of its view. It already freed
``test_mode`` for the same reason. With both ports free and their paths false,
the repair on the same router databases sized and buffered the tree, and the
flow's extraction with both ports free then showed no slew violation at
1.41 GHz (361 ps before). At 1.5 GHz the repair added 7 buffers in 6 nets of
the tree. The setup and hold that the repair saw stayed as before.

Sign-off runs (commit 907a6ba)
------------------------------

Both clones then ran ``make signoff SIGNOFF_ARGS=--record`` (and ``GRADE=1500``)
at commit 907a6ba, which rebuilt the top from its floorplan, since the
floorplan's stamp no longer lists the ECO's scripts. The route gate read:

=======================  ===============  ===========================
Figure                   1.41 GHz         1.5 GHz
=======================  ===============  ===========================
router violations        0                0
setup at SS (flow)       +21.5 ps         +13.1 ps
hold at FF (flow)        +2.3 ps          +2.3 ps
port nets routed again   none             ``rx_data[340]``, 4.56 um
=======================  ===============  ===========================

==========================================  ======================  ======================
Figure                                      1.41 GHz                1.5 GHz
==========================================  ======================  ======================
partition sign-off                          PASS, 28 checks         PASS, 28 checks
top sign-off                                PASS, 30 checks         PASS, 30 checks
partition setup at SS / hold at FF          +15.9 / +12.7 ps        +12.3 / +0.3 ps
top setup at SS / hold at FF                +27.9 / +3.7 ps         +1.8 / +3.5 ps
power, top with partitions                  310.7 mW                328.9 mW
top static drop at peak, VDD / VSS          1.36 / 1.55%            1.44 / 1.66%
SLVT, top's own cells                       20.6%                   22.9%
flat timing, setup at SS / hold at FF       +9.0 / +5.3 ps          -1.2 / +5.1 ps
registers beside a port, SS                 -19.6 to +21.7 ps       -17.3 to +17.7 ps
registers beside a port, FF                 -35.3 to +12.7 ps       -30.6 to +11.4 ps
worst strip hop, global route / extracted   443.6 / 414.8 ps        451.5 / 454.5 ps
planted faults failing the bench            6 of 6                  6 of 6
==========================================  ======================  ======================

The partitions' figures equal release 1.2's. Sign-off passed every check at
both levels of both grades, and so did BIST on the final netlists (48 of 48,
and the fault run finds exactly its two), the four-state checks, scan shift
through 73 chains, the SLVT share, the IR report, the hop report and the
hand-off. Two own reports missed, and ``signoff/pending`` lists them:

- The clock report at both grades. The ring stop's 17 output registers,
  which launch into ``u_group0``'s ring input, clock 3.5 to 6.2 ps after the
  partitions' mean at SS but 32.0 to 35.3 ps before it at FF (1.41 GHz;
  7.6 ps after and 24.6 to 30.6 ps before at 1.5 GHz), against 25 ps. In
  release 1.3 every register beside a port stood within -13.2 ps at FF at
  1.41 GHz. The branch behind
  the ring stop's clock gate is mostly cells, which speed up more at FF than
  the partitions' trees, and the delay cells that aim it (15 ps late) move it
  about half as far at FF as at SS, so no count of them meets both corners.
- Flat timing at 1.5 GHz: -1.2 ps on ``tx_data[916]`` and ``tx_data[404]``,
  each behind two hold buffers (76 ps at SS) that the routed repair added to
  the output. The repair's two-corner session reads the ports' reference
  latency 24 ps later at the fast corner than a session of that corner
  alone, as on the scan inputs above, so the outputs' hold looked 24 ps worse
  to it than to sign-off.

``signoff run --release`` on the same builds printed SIGNOFF PASS at both
levels of both grades, 29 checks for the partition and 31 for the top
(``runs/release-1.4-*.txt``).

Not run: the top's LEF was not compared with release 1.3's, whose build is
not at hand.
