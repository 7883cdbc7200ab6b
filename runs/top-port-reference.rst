Top: the ring stop's clock, and the ports' reference in the layout's sessions
=============================================================================

Release 1.4's top layouts miss two targets that release 1.3's met: the clock
of the registers beside a partition port (*Sunangel-FE design specification*,
"Clock of the boundary registers") at both grades, and flat timing at
1.5 GHz. This record gives the measurements made on release 1.4's layouts
(builds of commit 907a6ba), the causes that they show, two trial layouts of
each grade, and the layouts of the flow that mends every cause (commits
12b1078 and 22aca49), which meet both targets at both grades.

The ring stop's clock
---------------------

Clock path of ``u_stop.out_data[5]`` on release 1.4's 1.41 GHz layout, top
alone on its extracted wires with the partition's views, one corner a session:

==============================================  ==========  ==========  =====
Part of the path                                SS (ps)     FF (ps)     FF/SS
==============================================  ==========  ==========  =====
Port to ``clock_spine_2`` (three BUFx12)        107.9       61.5        0.57
17 BUFx2 delay cells                            347.9       179.5       0.52
Branch buffer, clock gate, two tree levels      110.3       62.8        0.57
Clock pin                                       566.1       303.8       0.54
Partitions' mean (report ``clock_flat``)        604.8       360.3       0.60
==============================================  ==========  ==========  =====

The branch left the trunk at its third buffer, well ahead of the taps, so 17
delay cells brought it back to the partitions' mean. Cells with little wire
speed up more at the fast corner than the partitions' trees, which hold more
wire, and the ring stop's 17 output registers stood +3.5 to +6.2 ps from the
mean at SS but -32.0 to -35.3 ps at FF. Every other group of registers beside a
port moves by less than 6 ps between the corners (mean offset SS / FF, in ps):
feed +4.6 / +1.1, monitor +4.7 / +1.5, spine +3.8 / +1.1, relays -10.7 / -5.2,
ring master +5.3 / +3.6, ring stop +4.8 / -33.8.

Trial: the ring stop's branch buffer stands beside the tap of its nearest
column and takes its clock there, as the column's registers and relays do, and
aims at the mean as they do. The branch then needs one to three delay cells. On
the trial's 1.5 GHz layout ``make GRADE=1500 clock-report`` passed: the ring
stop's registers stand -1.8 to +3.7 ps from the mean at FF and +9.8 to +13.8
ps at SS, and all registers beside a port -7.3 to +15.5 ps at FF and -19.6 to
+21.5 ps at SS.

The ports' reference
--------------------

The port budgets count from the register that clocks nearest the mean
(``at_mean_arrival``), and that register is picked when the constraints are
read. Measured on release 1.4's final 1.5 GHz layout with its extracted
wires:

* Read after the wires, with both corners loaded, the register stands -1.6 ps
  from the mean at SS and -0.5 ps at FF; a session of the fast corner alone
  picks one at 0.0 ps. The hold of ``rx_data[340]`` and ``tx_data[916]`` is
  within 0.8 ps of the fast corner's own session. Timing both corners in one
  session is therefore not what moves the reference.
* Read before the wires, as the routed repair, the flow's gate after routing,
  the boundary report and the hop report read them, the register picked
  stands -12.9 ps from the mean at SS and -10.0 ps at FF once the wires are
  read.

The routed repair and the gate therefore time every port against a reference
that can be off by tens of ps in either direction, and differently in each
session. Release 1.4's scan-input offset of 24 ps (``ECO_INPUT_HOLD_PS``) made
up for one such value on one layout.

Hold buffers on the outputs: on release 1.4's layouts the repair at global
route put hold buffers on nearly every output port (1.5 GHz: 1,116 ports,
1,626 buffers; 1.41 GHz: 1,060 ports, 2,649 buffers), and the tree stage put
none. ``tx_data[916]``, timed on the tree stage's database with placement
estimates at FF, meets hold by 35.8 ps without them. Its two buffers cost 76 ps
at SS, and flat timing read -1.2 ps there. Why the repair at global route saw
these outputs short of hold: after global routing the reference register's
clock reads 39 ps later at FF than on placement estimates, and the partitions'
clock pins 17 ps later, so ``tx_data[916]`` keeps 14.6 ps of hold, and after
the stage's slew repair every transmit output keeps at least 17.0 ps, over the
10 ps margin. The router's hold repair, run on that state with the stage's
settings, still inserted 3,029 hold buffers for 224 endpoints that missed, and
put 1,937 of them on 1,122 output ports: by default it also keeps slack in hand
at ends that meet the margin. With its option that pads only the ends that
miss, it inserted 243 and none on an output (session on release 1.4's 1.5 GHz
tree-stage database, global route and repair remade in one script).

Trial: the routed repair, the gate, the boundary report and the hop report
read the constraints after the wires; the routed repair extracts first and
logs the reference's offset from each corner's mean; ``ECO_INPUT_HOLD_PS`` is
gone. In the trial the routed repair's reference stood within 0.4 ps of the
mean at both corners and both grades.

Trial layouts
-------------

First trial: working tree on e7c4dfa with both changes above, the top only, at
7 threads, the partition as in release 1.4:

=========  ========================================================================
Grade      Result
=========  ========================================================================
1.5 GHz    Routed clean. Gate: setup -0.2 ps at SS (TNS -0.3), hold +26.9 / +5.6
           ps. The miss is ``rx_data[896]`` to ``u_group7``: the port's input
           buffer alone, against the 280 ps budget and the partition's 95.4 ps
           setup, so no repair can reach it; on a reference at the mean this
           input has no margin. Output hold buffers: 1,093 ports, 1,974
           buffers, put there at global route as before.
1.41 GHz   Routed clean. Gate: setup -12.2 ps at SS (``scan_out[62]`` from
           ``u_group7``), hold +28.0 / +6.1 ps. The routed repair ended at
           -42.1 ps, and the repair at global route at -59.4 ps on a relay into
           ``u_group3``'s broadcast (release 1.4: -28.4 ps there).
=========  ========================================================================

Second trial: the same, and the repair at global route runs in the stage's
hook instead of the stock step, with the clock tree stage's repair settings,
and hold repair in both stages pads only the ends that miss:

=========  ========================================================================
Grade      Result
=========  ========================================================================
1.5 GHz    Routed clean. Gate: setup -1.0 ps at SS (TNS -3.4), hold +28.5 / +8.4
           ps. The misses are receive inputs into the partitions, as in the
           first trial (``rx_data[256]`` to ``u_group2``). Hold buffers on 89
           output ports (102 buffers), against 1,116 ports in release 1.4; 182
           hold buffers at global route.
1.41 GHz   Routed clean. Gate: setup +28.7 ps at SS, hold +11.0 / +5.7 ps; no
           hold buffer on an output port; 78 hold buffers at global route.
=========  ========================================================================

On the second trial's layouts, ``make clock-report`` passed at 1.41 GHz (every
register beside a port -8.4 to +9.2 ps from the partitions' mean at FF, -16.6
to +17.2 ps at SS). ``make GRADE=1500 flat-timing`` read +12.7 ps of setup at
SS, where release 1.4 read -1.2 ps, and failed hold at FF by -1.2 ps, from
``scan_in[64]`` to the scan input of ``g_channel[5].u_relay.relay_data[9]``, a
path of the top alone. Flat timing takes the ports' reference at the mean of
every register, the partitions' own included, while the routed repair and the
gate take it at the mean of the top's registers (the gate's worst hold at FF:
+8.4 ps). Release 1.4's 24 ps scan-input offset had covered that difference on
the scan inputs.

The top's registers' mean
-------------------------

Why the receive inputs lost their margin, and why flat timing's reference
differs from the layout's: the top's port budgets count from the register
nearest the mean of the top's own registers, while the partitions' budgets and
flat timing count from the partitions' registers (flat timing from every
register, of which the partitions hold most). On release 1.4's layouts
(reports ``clock_flat`` and ``clock_sunangel_fe``, arrivals per register):

=========  ======  =============  ===============  ===================  ==================
Grade      Corner  Top's mean     Partitions'      Counter registers    Other top
                                  mean             (1,088)              registers (4,814)
=========  ======  =============  ===============  ===================  ==================
1.41 GHz   SS      622.7 ps       604.8 ps         692.9 ps             606.8 ps
1.41 GHz   FF      369.3 ps       360.3 ps         407.7 ps             360.6 ps
1.5 GHz    SS      609.2 ps       589.9 ps         680.6 ps             593.0 ps
1.5 GHz    FF      360.6 ps       350.0 ps         399.5 ps             351.8 ps
=========  ======  =============  ===============  ===================  ==================

The link monitors' error counters (``hec_count``, ``loss_count`` and their
full flags, 34 registers a link) sit behind one clock gate a link, and the 32
gates hung on their column's register tree, so the counters clocked 86 to 88
ps after the other registers at SS and 47 to 48 ps at FF. They are 1,088 of
the top's 5,902 registers and drew the top's mean 17.9 to 19.3 ps after the
partitions' at SS and 9.0 to 10.6 ps at FF. Release 1.4's routed repair and
gate picked their reference on wrong wires, 12.9 ps before the mean at SS and
10.0 ps at FF on the 1.5 GHz layout, which nearly cancelled that offset; once
the reference was read on the wires, the receive inputs lost it (second trial:
-1.0 ps), and the scan inputs' hold, repaired against the top's mean, stood
that much short in flat timing (-1.2 ps).

Mend: each column's counter gates take their clock from a branch of their own
off the column's tap, set on the partitions' mean like the other branches (no
register of theirs stands beside a port, so the branch aims all of them). Set
on placement estimates after the tree, the counter branches hold one or two
delay cells, where the register branches hold one to four.

Layouts of the flow
-------------------

Working tree equal in content to commits 12b1078 and 22aca49 (comments
aside), the top only at 8 threads, the partitions as in release 1.4:

=========  ========================================================================
Grade      Result
=========  ========================================================================
1.41 GHz   Routed clean. Gate: setup +30.2 ps at SS, hold +20.5 / +6.5 ps. Routed
           repair's reference +0.6 / -0.6 ps from the mean. ``make flat-timing``
           passes: +22.9 ps setup at SS, +5.7 ps hold at FF. ``make
           clock-report`` passes: registers beside a port -18.3 to +15.6 ps at
           SS, -11.9 to +10.2 ps at FF. Top's mean +2.3 / -0.1 ps from the
           partitions'.
1.5 GHz    Routed clean. Gate: setup +17.9 ps at SS, hold +28.2 / +5.6 ps. Routed
           repair's reference +0.1 / -0.1 ps from the mean. ``make flat-timing``
           passes: +17.7 ps setup at SS, +4.7 ps hold at FF. ``make
           clock-report`` passes: registers beside a port -18.3 to +15.9 ps at
           SS, -5.5 to +5.7 ps at FF. Top's mean +2.5 / +1.8 ps from the
           partitions'.
=========  ========================================================================

Both reports failed on release 1.4's layouts (the clock report at both
grades, flat timing at 1.5 GHz) and pass here without pending rows. The
clean-checkout sign-off runs of the release are recorded in its own record.

Open
----

* Hold at FF stays thin at both grades: the gate's +6.5 and +5.6 ps and flat
  timing's +5.7 and +4.7 ps, against the repair's 5 ps margin.
* The pass of delay cells after global routing reads the counter branches up
  to 33 ps late on global-route wires, as it reads the other long branches
  (run boundary-clock-targets), and so adds none; the routed branches land
  near their targets.
