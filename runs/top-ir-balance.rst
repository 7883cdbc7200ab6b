Top: the two rails balanced
===========================

The top's whole sign-off run on the layout of commit 1c519c9
(``runs/signoff-sunangel_fe.txt``) failed only its IR check, on VSS::

   fail drop/VSS: 1.9833 % (at most 1.6), 13.9 mV at u_group3 (400.221, 47.853)

VDD passed with 1.50%, over straps that looked the same for both rails. This
record gives the three causes found in that layout's grid, the trials that
judged each fix, and the figures of the layout built with them.

How the trials were run
-----------------------

Each trial took the routed database that the sign-off run had read, removed
its supply wiring and every signal wire, built the grid again with a variant
of the grid script and the bump script, and solved both rails with the script
that the sign-off run's IR check had written, with that run's powers and feed
points. Only the database differed. The 819 cells of the bottom row and its
followpin rails were left out, because the solver read that rail as
unconnected in the rebuilt grid (the layout flow's own grid tool joins it);
they draw next to nothing. The base trial, with the grid script of 1c519c9,
gave the sign-off run's figures to within 0.01 mV (VDD 10.43 mV, VSS
13.875 mV at ``u_group3``), so the trials compare like with like. They are
estimates between runs, and the figures that count are the sign-off run's
below.

Causes
------

1. **The partition middles.** Sign-off draws each partition's current at the
   middle of each of its 20 VSS and 18 VDD M6 pins, all at the partition's
   middle x (the solver ties one node to the pins there), and each pin carries
   it along M6 to the nearest M7 strap of its rail, at 1.3 ohm/um. The grid
   script placed one strap of a rail at each middle unless one already stood
   within 1.5 um. At ``u_group3`` the grid's VSS strap stood 1.38 um off, so
   no VSS strap was added, while VDD got one 0.5 um off.
2. **M5 in the dense spans.** Each extra M5 pair was written as two one-net
   straps 0.288 um apart. The layout tool kept the VDD ones and dropped every
   VSS one without a message: 427 VDD M5 shapes against 243 VSS. The band
   repeaters in the channel between columns 2 and 3 had one VSS M5 strap
   across the 6 um channel, and read 13.4 mV on VSS against 5.4 mV on VDD.
3. **M8 under the pads.** M8 and M9 both had their straps' centers on
   25 + 3.125 k um, so every bump had seven straps under its pad with a VSS
   one in the middle: four VDD and three VSS straps on each layer. Each VSS
   pad therefore reached the grid through three M8 straps and each VDD pad
   through four. M8 carries the current sideways from the bump columns to the
   partitions' middles, 25 um away in column 3.

Trials
------

=====  ==================================================  ========  ========  =================
Trial  Grid                                                VDD       VSS       VSS worst node
=====  ==================================================  ========  ========  =================
base   grid script of 1c519c9                              1.50%     1.98%     ``u_group3``
a      base, and each dense M5 pair as one two-net strap   1.50%     1.98%     ``u_group3``
b      a, and both rails' straps beside each middle        1.40%     1.64%     ``u_group3``
c      b, and M8 offset by half a pitch                    1.81%     1.44%     a spine register
c2     b, and the M8 nets named in the other order         1.40%     1.64%     ``u_group3``
d      b, and M8 of 1.9 um at a 5.882 um pitch             1.38%     1.42%     a spine register
e      b, and a second strap of each rail on each side     1.39%     1.61%     ``u_group3``
=====  ==================================================  ========  ========  =================

Trial a changed nothing at the worst node but took the channel repeater from
13.4 mV to the level of its neighbours. In b the middle straps stand 0.43 to
0.67 um from the middle for the near strap of each rail, and 1.2 to 1.6 um on
the other side for the second. Trial c swapped the rails' counts on M8 and
swapped their drops, which showed that M8 decides the difference; its VDD
worst node moved to the south strip, where the shifted M8 left the strip
without its lowest VDD strap. Trial c2 left the grid as it was. In d, 8.5
pitches fit between bump rows, so that each pad has four straps of each rail
under it, the nearest 1.4 to 1.5 um from its center, and the spacing (1.041
um) stays above the 1 um that the rules ask for between wide M8 straps.
Trial e's extra M7 straps gained 0.2 mV and were not kept, since they would
take M7 tracks from the broadcast over the partitions.

The grid script of commit 4a3c7d5 takes a, b and d.

Results
-------

The layout was built again from placement with the grid script of 4a3c7d5
and the routed ECO of a81e9c7, and judged by the route gate and by sign-off's
``--only power,levels,ir,slack,electrical`` and ``--only drc,lvs,routing`` on
that routed database. The whole clean-checkout run is recorded in
``runs/signoff-sunangel_fe.txt``.

================================  ==================  ==================
Figure                            layout of 1c519c9   layout of 4a3c7d5
================================  ==================  ==================
IR drop VDD (sign-off)            1.50%               1.35% (9.48 mV)
IR drop VSS (sign-off)            1.98%               1.45% (10.2 mV)
IR drop at 1.25x peak, VDD/VSS    not run             1.69% / 1.81%
global route, edges over          118                 191
global route, tracks over         120                 195 (M6 168, M4 48)
detailed route violations         0                   0
setup at SS (sign-off)            +45.4 ps            +17.8 ps
hold at FF (sign-off)             +5.2 ps             +4.6 ps
power (sign-off)                  304.4 mW            303.4 mW
================================  ==================  ==================

The VDD worst node is at ``u_group7`` (400.221, 143.493), the VSS worst node
at a spine register in channel 7 (376.569, 100.98), with ``u_group3`` at
9.9 mV. The M8 straps of 4a3c7d5 take M6 and M4 tracks at their vias in the
strips, which is where the extra global-route overflow stands; detailed
routing ended clean. Setup lost 28 ps to the new M8 coupling and via
blockage on the strip nets and is still met.

The first routed ECO on this layout had no list of cells not to use: its slew
repair strung HB1xp67 delay cells on a broadcast strip net and left 12
endpoints at -358 ps (worst -370 ps). With the flow's list passed to the ECO
(commits 66d93ae and a81e9c7) the same stage ended at +22.9 ps setup and
+5.3 ps hold in its own report.
