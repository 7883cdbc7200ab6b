Flat timing: drivers without parasitics
=======================================

On the release 1.0 layouts ``make flat-timing`` met every slack but read
``unannotated_drivers 2543`` in every corner and mode, and which drivers these
were had not been looked into. A net without parasitics is timed with no wire at
all, so a missing SPEF for one partition copy would look the same as a
harmless count. We listed them, sorted them into classes, and made the check
fail on any driver outside an explained class.

How it was run
--------------

The release 1.0 layouts were rebuilt from the scripts of commit 0b167a6
(partition ``6_final.odb`` sha256 ``00b60684c3a8...``, top ``fabc48d8dbf8...``).
With ``RELEASE`` set to that build folder::

   make flat-timing LAYOUT_THREADS=2 \
     FLAT_GROUP_DATABASE=$RELEASE/link_group/results/asap7/link_group/base/6_final.odb \
     FLAT_GROUP_VIEWS=$RELEASE/link_group/views \
     FLAT_TOP_DATABASE=$RELEASE/sunangel_fe/results/asap7/sunangel_fe/base/6_final.odb \
     REPORT_DIR=build/flat/reports REPORT_INPUTS=build/flat/inputs REPORT_SELFTEST=build/flat/selftest

The first run used the scripts of 66d95ac and the second the new ones. The
same command with ``flat-timing-selftest`` ran the fault cases.

Cause
-----

``report_parasitic_annotation -report_unannotated`` lists every one of the
2,543 drivers. Each is an output of a full adder (``FAx1``) whose net has no
other pin:

=========  =========================  ==================
Level      Output                     Count
=========  =========================  ==================
top        ``CON`` (inverted carry)   46
top        ``SN`` (inverted sum)      1
partition  ``CON``                    312 in each copy
=========  =========================  ==================

In the routed databases the partition has 312 signal nets with a single pin
and the top has 47. All of them are these adder outputs, and none has a wire.
Every signal net with two or more pins has one. The router has nothing to
connect on a net with one pin, so extraction writes no net for it and the SPEF
has nothing to annotate. Timing it with no wire is exact.

Note that ``CON`` is not a dead end inside the cell. The kit's ``FAx1`` has
timing arcs from ``CON`` to ``SN``, so the slew on ``CON`` enters the sum's
paths. That slew is taken at zero load, which is right because the layout has
no wire there.

Fix
---

Nothing needed annotating. The flat session now sorts every driver that the
tool lists into one class per level and writes a table into its log and into
``flat_MODE_CORNER.drivers``, followed by the drivers themselves:

================  ==========  =====================================================
Class             Explained   Meaning
================  ==========  =====================================================
``unconnected``   yes         the net reaches no other pin or port, so no wire
``loaded``        no          drives a pin or port but has no parasitics
``partial``       no          the tool found parasitics for only part of the net
================  ==========  =====================================================

The summary gains ``unannotated_unconnected``, ``unannotated_loaded`` and
``partially_annotated_drivers``. ``make flat-timing`` prints the four tables
and fails when ``loaded`` or ``partial`` is above zero, when the classes do not
add up to the tool's own count, or when a summary lacks any of these lines.
A line of the tool's report that does not parse, or a driver that cannot be
found, stops the session. The release gives::

   class        explained      top u_group0 u_group1 u_group2 u_group3 u_group4 u_group5 u_group6 u_group7    total
   unconnected  yes             47      312      312      312      312      312      312      312      312     2543
   loaded       no               0        0        0        0        0        0        0        0        0        0
   partial      no               0        0        0        0        0        0        0        0        0        0

``make flat-timing-selftest`` now also reads the partition SPEF under seven
copies only (``FLAT_SPEF_COPIES``, from ``tests/cases/flat_timing/missing_copy.txt``,
without ``u_group3``). The check fails as it should::

   FAIL .../missing_copy/flat_func_slow.txt: unannotated_loaded 24619
   unannotated_loaded 24619 against 0

The same run also counts 1,107 partially annotated drivers. Of these, 1,090
are top drivers whose nets continue into ``u_group3`` and 17 are inside it.
Setup slack stays at +4.3 ps there, so the slack check alone would have passed
this fault.

Figures
-------

Classifying drivers changed no annotation. The flat figures of the release are
the same before and after, and the ``.paths`` reports match byte for byte.

=================================  ============  ============
Figure (release 1.0 layouts)       before        after
=================================  ============  ============
drivers without parasitics         2,543         2,543, all ``unconnected``
setup slack, SS, functional        +16.4 ps      +16.4 ps
hold slack, FF, functional         +5.4 ps       +5.4 ps
hold slack, SS, functional         +36.1 ps      +36.1 ps
setup slack, FF, functional        +183.8 ps     +183.8 ps
setup slack, SS, shift             +4,370.2 ps   +4,370.2 ps
hold slack, FF, shift              +5.4 ps       +5.4 ps
=================================  ============  ============

The 1.5 GHz grade ran as ``make GRADE=1500 flat-timing LAYOUT_THREADS=2`` with
the same ``REPORT_*`` folders under ``build/flat/1500``, and with ``-o`` on both
``6_final.odb`` files so that no layout stage could start. It used the layouts
in ``build/1500`` built from the working tree on 66d95ac (partition sha256
``5734ad8ea635...``, top ``64b6999e2...``). These layouts are not signed off.

=================================  ============
Figure (1.5 GHz layouts, 666 ps)   value
=================================  ============
drivers without parasitics         2,213, all ``unconnected`` (top 21, 274 in each copy)
setup slack, SS, functional        +24.4 ps
hold slack, FF, functional         +5.4 ps
hold slack, SS, functional         +29.6 ps
setup slack, FF, functional        +160.0 ps
=================================  ============

In its databases the partition has 274 single-pin nets, all ``FAx1``/``CON``,
and the top has 21, all ``CON``. None has a wire. The grade's self-test failed
in the same way, with 24,989 loaded drivers and +19.0 ps setup.

Not checked
-----------

The wires of single-pin nets were counted once in each database by a scratch
script. The flow does not count them, and the check rests on the netlist's
connectivity. We did not look into why the 1.5 GHz layouts have fewer
unconnected adder outputs (274 against 312 per partition). The self-test runs
the functional mode at the slow corner only.
