r04: top through routing and GDS on the partition views
=======================================================

The top was floorplanned from the partition's abstract (die 4,318.56 x
1,750.14 um, 2.47:1, four partitions in a row with 39.84 um channels and a
151.2 um band) and routed with the partitions as hardened blocks.

With the partition's global-route adjustments the band overflowed 463 edges
in its middle, where every configuration bus leaves the register file. The
top keeps more tracks (Metal2 0.3, Metal3 0.05, Metal4 0.1, Metal5 0.0,
TopMetal1 0.1) and places at a density of 0.40, which cleared it.

The clock tree takes each partition's clock pin as a sink with the insertion
delay of the partition's timing model. That alone left the band 0.3 to
0.5 ns late at the slow corner and about right at the fast one, because the
band's buffer branches slow down more between corners than the partition's
own tree. After the tree and again after routing, the flow places
``sg13g2_buf_16`` delays in front of each partition clock pin, choosing the
count that keeps the band closest to the partitions' registers at both
corners together.

====================================  ===============
Figure                                routed
====================================  ===============
band against partition, slow (ns)     -0.025 to +0.019
band against partition, fast (ns)     -0.065 to +0.015
setup / hold slack (ns), sign-off     1.03 / 0.142
top clock latency / skew (ns)         2.83 / 0.162
antenna cells beside partition pins   1,481
hold cells                            0.84% of cell area
router violations, antenna            0, 0
====================================  ===============

The sign-off figures here time the partitions by their Liberty models, so
they leave out paths inside the partitions. The flat clock report across the
hierarchy needs the sign-off command's extracted parasitics of both levels
and was not yet valid on this run.
