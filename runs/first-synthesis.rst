First synthesis and the sizing parameter
========================================

Both levels were synthesized at full size from their first complete RTL, at
709 ps and the slow corner, with registers kept as the flow keeps them. The
partition came out well under its estimate and the top's own logic somewhat
under it:

==================  ==========================  ==========================  =========
Level               First complete RTL          Current RTL (``make``)      Planned
==================  ==========================  ==========================  =========
``link_group``      21,593 cells, 4,878 regs    17,735 cells, 4,619 regs    33,000
``sunangel_fe``     19,368 cells, 4,580 regs    20,466 cells, 5,056 regs    26,000
==================  ==========================  ==========================  =========

The first column is from the first full run of the flow on the RTL as first
committed. The partition's count fell when its header checks were rebuilt as
balanced XOR trees (about 2,200 cells) and when the FIFO's marker age became a
flag and an address compare. The top grew with the servo's registered compare
terms, the registered monitor read bus and the ring speed-up. The current
figures are the synthesis reports of the levels at this commit::

   cells 17735
   registers 4619
   area 4510.152

Both levels stay far below the ceilings of the limits (66,000 and 52,000), so
nothing here asks for a smaller sizing parameter. The parameter stays at four
links per partition: at two or three links, eight partitions carry 16 or 24
links, which misses the 1,440 Gb/s of the sustained workload and the 48
memories (design review finding R12). The whole block is about 162,000 cells
(eight partitions and the top) where the plan expected about 290,000, so the
partition outline was derived again from the synthesized area at 58%
utilization (see the specification's floorplan section).
