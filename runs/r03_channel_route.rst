r03: partition through routing, GDS and views
=============================================

The channel (``H_TAPS`` = 3, 18,376 cells at synthesis) was taken from
synthesis to GDS and the hand-off views, and the sign-off command was run on
the routed partition.

The first floorplan for three taps kept the 175 um east logic column and the
coefficient macro's south edge where the core height put it. Global route
overflowed in two places: in the east column beside line-store pair B,
through which every wire between the strips and the south region runs, and
at the southeast corner of the coefficient macro, whose edge cut a 7.2 um
routing cell and left that cell too little vertical room where the traffic
turns. The column was widened to 200 um and the macro lowered 5.28 um so its
edge sits 1 um above a routing-cell line; global route then had no overflow.

The sign-off command then showed three flow faults, each fixed in the flow:
slew and load limits broken after timing repair (repair_design now runs again
after each repair), reset removal misses of up to 0.057 ns at the fast corner
(a hold repair on extracted wires after routing), and SRAM outputs over their
load limit, 83 fF against 64 fF, because the SRAM Liberty writes the limit as
6.4e-14 under a pF unit and the flow read it as zero (the flow now reads a
run-time copy that states 0.064 pF).

====================================  ============
Figure (sign-off command)             routed
====================================  ============
setup slack, func, slow / fast (ns)   0.733 / 2.789
hold slack, slow / fast (ns)          0.296 / 0.0965
clock insertion, slow mean (ns)       1.535
clock skew (ns)                       0.154
utilization, placed / final           54.6% / 61.2%
hold cells                            3.92% of cell area
router violations, antenna, DRC       0, 0, 0
LVS                                   11 of 11
====================================  ============

The worst setup paths are the ``rst_core_n`` recovery paths and the
``scan_out`` outputs; register-to-register paths have over 1.1 ns. The first
whole run failed the testbench-driven checks, which were then fixed in the
bench, and the unread ``scan_mode`` pin, which is now listed.

Global route of the final floorplan, congestion (left) and placement density
(right). Both are drawn by ``flow/common/picture.tcl`` from the routed
partition's global-route DEF and shrunk to 360 pixels wide for the record.
Macros show as solid blocks on the west side.

.. image:: images/channel_groute_congestion.png
   :width: 45%

.. image:: images/channel_groute_density.png
   :width: 45%
