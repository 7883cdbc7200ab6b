Release 1.2 rebuilt as the start of the summary-register ECO
============================================================

Release 1.2's figures came from clean checkouts of 44ca9b9 (1.41 GHz) and
98fd4a1 (1.5 GHz), and the release commit d97d967 itself had never been built
by the project. The ECO of release 1.3 must start from layouts that are
release 1.2's byte for byte, so the release commit was built and signed off
first, and the hashes of what it built were committed.

What was run
------------

Two clean clones of the repository were checked out at d97d967, each with its
own empty build folder, and ran ``make signoff`` and ``make GRADE=1500
signoff`` side by side at the layout's fixed 8 threads. Each took 76 minutes
and ended with exit 0: SIGNOFF PASS at both levels of both grades, then every
own check (scan shift, reset from X, SLVT share, BIST on the final netlists
with its fault run, ``make bench-ratio``, the route gate, flat timing, the
clock report, the hop report, the IR report) and the hand-off.

=====================================  ======================  ======================
Figure                                 1.41 GHz                1.5 GHz
=====================================  ======================  ======================
partition sign-off                     PASS, 29 checks         PASS, 29 checks
top sign-off                           PASS, 30 checks         PASS, 30 checks
partition setup at SS / hold at FF     +15.9 / +12.7 ps        +12.3 / +0.3 ps
top setup at SS / hold at FF           +31.7 / +4.7 ps         +8.6 / +2.0 ps
power, top with partitions             310.1 mW                329.0 mW
partition power                        30.3 mW                 32.1 mW
flat timing, setup at SS               +20.0 ps                +13.8 ps
SLVT, top's own cells                  16.76%                  24.81%
worst strip hop, global route          463.5 ps (first hop)    453.6 ps (first hop)
worst strip hop, extracted             429.2 ps (second hop)   447.9 ps (second hop)
worst band hop, global route           410.2 ps (second hop)   400.8 ps (second hop)
worst band hop, extracted              404.4 ps (second hop)   421.8 ps (first hop)
=====================================  ======================  ======================

Every figure equals the README's release 1.2 tables, which came from the
earlier commits. The sign-off runs count one check more than the release
records (29 and 30 against 28 and 29) because the record check now has rows
of both grades in ``runs/signoff.csv`` to compare with, and passed.

The README's hop rows gave the second hop's figures. At 1.41 GHz they named
431.1 ps, the second strip hop on global-route wires, as the worst strip hop,
while the first strip hop (spine register to relay) reads 463.5 ps on the same
wires in the same run, 6.5 ps inside 470 ps. At 1.5 GHz the first strip hop
reads 453.6 ps on global-route wires and the first band hop 421.8 ps
extracted, above the 427.8 and 398.3 ps that the rows gave. Every hop was
within 470 ps and the hop report passed. The rows now give the worse of the
two hops.

Hashes of the start
-------------------

The hashes below are of each file without the writer's version line
(``flow/summary/check_start.py``). ``eco/release-1.2.sha256`` and
``eco/release-1.2_1500.sha256`` hold them for the ECO stage, which rebuilds the
start from this checkout and stops if any of them differs, or if the checkout
does not hold d97d967 or its start inputs differ from that commit. The routed
top before fill is written from ``5_2_route.odb`` as DEF and netlist, and the
partition's frozen start is a DEF written from its finished database, since
sign-off refuses a start that is the final layout's own file.

::

   1.41 GHz
   e07816db5a90de1a59ad382789169d4b3fa8ad84d270a9e2669b9b48d5b6eb18  link_group/def
   7fa38b3b8be22e5c1443937f389bb1c1a3d5d0eaad346c0b3da92dd5902bb80f  link_group/netlist
   25e8c7b2a0eb28cc80087e8ba48002cf46277fd51969a3463f37296d63fd1ffc  link_group/synth
   9ac4c4836b35a53f5833f4e76e63681fcec965bf41ee94410b53a592c3eee91a  link_group/start_def
   cac4ee2655db07082dfe71cad09a2a941817bf3e62c7551877fc04a932a87d57  sunangel_fe/def
   ae785a5d003db049b73683467f8c29b56220b97f369329e010efc54d36436e06  sunangel_fe/netlist
   8f02f013f65dcf2ba38aeaf133fc2bf3915734b1d5c066e549fed7717ca3fd3e  sunangel_fe/synth
   4124f617e1292df88200b174332d24b6dd4b32ff9745722feb1d13a35fa105ea  sunangel_fe/routed_def
   f23d2df7678fe1958d3f3df4f8005245a5d8d5d9cb2f85cc42e792e817025017  sunangel_fe/routed_netlist

   1.5 GHz
   e48f6c4c34263c416f2d2fa1bc2beebb8369071b6834072e0f40d5072f407cec  link_group/def
   a2f0066e0c23402c2d958699f8588c398da421543ed42f68a89165e8f493d615  link_group/netlist
   a7f015651937ad8d2dd8fd5c8cdecdaed84d22825fedb09156234d9833353c22  link_group/synth
   2e96caf60daf8a47c0f93811d5055dfbe1af63956be5c3ec7a4bbeadfccca989  link_group/start_def
   ac58ffa55eb68872bd7955968efd56eca8894f5882f193801d9faa6f489f3de4  sunangel_fe/def
   62128d381d8ced0bf295547ccceed677ce9ba8013c0c3a1cc4245e7512f0e296  sunangel_fe/netlist
   1b9596cac9580e09194e70026d6f187e45c5615e0fec8126b60333d692b98c54  sunangel_fe/synth
   16304fc73dd8d0a4b98fc1260320958ebd75f6239fe1e2c2e2305c7d4773d183  sunangel_fe/routed_def
   ce7986def3a013da24129894e1c9203114079136624f8f972841b3d748ba1c42  sunangel_fe/routed_netlist

The working checkout of release 1.3's flow then rebuilt both grades from its
own files, at a different path, and its start check matched all 8 hashes of
each grade.
