r01: first placement and global route of the partition
=======================================================

The first full-size channel (``H_TAPS`` = 4) went through synthesis,
floorplan, power grid, scan swap and stitch, timing-driven placement and
global route at 4 threads, slow corner, 5% OCV and 0.3 ns setup uncertainty.

Synthesis gave 19,805 cells (19,101 without buffers, 3,590 registers, 361
clock gates) and 336,720 um2 of cells, about 20% above the plan's 280,000
um2. At 52% over the placeable area the core came out 999.84 x 1598.94 um,
about 200 um taller than the plan's 1.0 x 1.4 mm, because the macro column
(784.48 um wide) and its 40 um halos are fixed and only the height can grow.

The first global route overflowed 50 Metal2 tracks in the east logic column
beside bank 0 and the coefficient macro, where the column narrows to 175 um
between the macro halos and the core edge and carries all the traffic
between the line-store strips and the south region. Routability-driven
placement spread those cells and cleared the overflow; one spot stayed at
104% of what detailed routing can fill (0.1% of the die).

=====================  ==============  ===============
Figure                 first route     routability on
=====================  ==============  ===============
overflowed tracks      50 (Metal2)     0
WNS slow (ns)          n/a             +1.272
TNS slow (ns)          n/a             0
utilization            51.9% (floor)   55.1% (placed)
=====================  ==============  ===============

Hold before the clock tree was -0.65 ns (scan outputs -0.37 to -0.54 ns),
left to the clock-tree stage. The pictures were made from the placed DEF.
