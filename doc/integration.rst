=================
Integration notes
=================

The engine is a hard block of 4,318.56 um by 1,750.14 um. Four copies of the
channel partition ``scaler_channel`` stand in a row along its north side and
the top's own logic fills a band along its south side. Chip integration places
it as one block, feeds it from its power ring, drives two clocks and two resets
into it, and tests it through 19 scan chains. It is handed over at two levels,
the partition and the top ``scaler_engine`` that holds it, and ``make handoff``
builds both from the checkout and collects the views in ``build/handoff/``.

Unless a figure says otherwise, it comes from the layouts of release 1.7 in
run r21, the sign-off command's whole runs of both levels (see the runs
table), or from the project's own checks on those layouts. Release 1.7 adds
the transposed chroma engine to the partition and lays out every level again.
In that run both levels signed off (SIGNOFF PASS), and every own check of the
base passed on both levels. The placed partition holds 68.2% of its placeable
area, over the floorplan check's 60%, which stands open in
``signoff/pending``.

Release 1.8 changes the horizontal filter only where 5 and 6 taps or a
simulation check are concerned, and leaves the netlists of both levels as
they were. Its run r22 built every level again from the checkout: the routed
DEFs of both levels have the sums given below for r21, every figure that the
sign-off command records is r21's, both levels signed off again, and
``make handoff`` gave the model and constraint figures of r21 below. Those
figures therefore hold for release 1.8.

Views
=====

``make handoff`` collects the views of both levels in ``build/handoff/``, one
folder a level. It builds what is out of date on the way, checks every GDS and
netlist it copies for the withdrawn macro, and ends with the model check and
the constraints check below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``final.gds``
     - routed layout with fill, kit cells and SRAMs merged; the engine's holds
       the four partitions
   * - ``final.v``
     - routed netlist with scan and the spare cells; the engine's has the
       partitions as instances
   * - ``scaler_channel.lef``
     - outline, 353 signal pins on the south edge, ``VDD`` and ``VSS`` on
       TopMetal1, obstructions over Metal1 to Metal5 and TopMetal1
   * - ``scaler_engine.lef``
     - outline, 327 signal pins on the edges given under Outline and pins,
       ``VDD`` and ``VSS`` on the ring, the TopMetal2 straps and the band's
       TopMetal1 stripes, obstructions over Metal1 to TopMetal2
   * - ``*_slow_1p08V_125C.lib``, ``*_typ_1p20V_25C.lib``,
       ``*_fast_1p32V_m40C.lib``
     - timing model of the level at each corner
   * - ``final.spef``
     - nominal parasitics; the engine's holds the top's own nets
   * - ``parasitics.txt``
     - the capacitance scale at which sign-off times each corner
   * - ``*.func.CORNER.sdc``, ``*.shift.CORNER.sdc``
     - stand-alone constraints of the functional and scan shift modes, one
       file for each corner above

Timing models
-------------

Each model is written in a session that loads its corner alone, because with
several corners loaded the fast view takes the slow delays. Both levels write
them on the wires of that corner as sign-off times them, and the engine's
models see each partition through the partition's model of the same corner.
Both levels write them from the functional constraints without the
``set_driving_cell`` lines, which would put the driver's delay into every
input arc, and without the case analysis on ``scan_en``, so that the chip can
time the scan enable in shift mode. ``scan_mode`` keeps its functional value.

A model's delays count from the clock edge at the block's clock pin, and its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the insertion
delay. The setup and hold arcs already hold the constraints' 5% on-chip
variation, while the clock-to-output arcs do not, so the chip's own
``set_timing_derate -cell_delay`` applies to them as it would to a netlist.
Note that the block's constraints count their port budgets from the mean clock
arrival at the registers instead (``at_mean_arrival``, defined in the sign-off
command's ``sdc.tcl``, which the constraints source). At the pin a budget
therefore stands later by that arrival, 2.84 ns for ``clk_core`` and 0.52 ns
for ``clk_reg`` at the slow corner (run r21).

``make handoff-compare`` times the engine's slow model against the routed top
under the functional constraints, with the budgets counted from the clock pin.
For each interface and direction it takes the port with the least setup slack
in the top. The figure is the latest arrival at an input that still meets
setup, or the arrival at an output, both after the clock edge at the pin. The
target fails where the two figures differ by more than 2%.

.. compare table begin

.. list-table:: Engine's slow model against the routed top (run r21)
   :header-rows: 1
   :widths: 18 10 18 14 14 12 14

   * - interface
     - direction
     - port
     - routed top (ns)
     - model (ns)
     - difference (ns)
     - difference
   * - video in
     - input
     - ``vin1_valid``
     - 10.277
     - 10.283
     - +0.007
     - 0.06%
   * - video in
     - output
     - ``vin3_ready``
     - 4.411
     - 4.425
     - +0.014
     - 0.31%
   * - video out
     - input
     - ``vout2_ready``
     - 9.784
     - 9.792
     - +0.008
     - 0.08%
   * - video out
     - output
     - ``vout2_data[9]``
     - 4.550
     - 4.560
     - +0.010
     - 0.23%
   * - register port
     - input
     - ``reg_addr[6]``
     - 17.814
     - 17.818
     - +0.005
     - 0.03%
   * - register port
     - output
     - ``reg_rdata[17]``
     - 3.614
     - 3.621
     - +0.006
     - 0.18%

In run r21 the model stays within 0.31% of the routed top on every figure, so
the target passes (``make handoff``).

.. compare table end

Parasitics
----------

The flow's extraction rules for the kit hold one process model, so each
``final.spef`` is the nominal extraction. Sign-off times the slow corner with
every capacitance of it, to ground and coupling alike, multiplied by 1.12 and
the fast corner by 0.88, and leaves resistance as extracted. A copy with its
``*C_UNIT`` line changed applies the scale. Flat timing of the engine reads
the top's SPEF once and the partition's once for each of ``u_channel0`` to
``u_channel3`` (``read_spef -path``).

Constraints
-----------

The project's constraints count every port budget from the mean clock arrival
at the registers. They get it from ``at_mean_arrival`` in the sign-off
command's ``sdc.tcl``, which they source and which a chip's timer does not
have. The hand-off therefore carries stand-alone constraints, written by
``make handoff-sdc`` into each level's ``handoff_sdc/`` folder. Each such
call is replaced by the words that it returns on the routed layout, for
example ``-clock clk_core -reference_pin [get_pins {...}]``, the clocks are
set propagated where at_mean_arrival propagates them, and every other line is kept
as it is. The generator stops with an error on an at_mean_arrival call or a ``source``
line that it cannot replace, and on a pin that it cannot find again.

We keep the register rather than its arrival as a number, because the chip's
timer then takes that register's early and late arrival with its own derates,
as sign-off does. at_mean_arrival picks the register whose arrival is nearest the
mean at the corner, and that is a different register at every corner, so each
mode gets one file a corner. The generator runs at_mean_arrival in the open timer
on the level's DEF with the corner's libraries and scaled SPEF, which is how
sign-off runs it. Both modes pick the same registers. The table names each
register as the RTL does, and the files give its clock pin in the routed
netlist.

.. list-table:: Reference registers, run r21
   :header-rows: 1
   :widths: 16 10 25 25 24

   * - level
     - clock
     - slow
     - fast
     - typical
   * - partition
     - ``clk_core``
     - ``u_vert_filter.position_next[0][4]``
     - ``u_horiz_filter.chroma_queue[153]``
     - ``u_vert_filter.read_stream``
   * - top
     - ``clk_core``
     - ``u_reg_file.g_channel[0].peak[20]``
     - ``u_reg_file.g_channel[3].write_stage[8]``
     - ``u_reg_file.g_channel[1].read_stage[4]``
   * - top
     - ``clk_reg``
     - ``u_reg_crossing.held_address[12]``
     - ``u_reg_crossing.held_wdata[11]``
     - ``u_reg_crossing.held_wdata[3]``

``make handoff-sdc-compare`` times each file against the project's
constraints at its corner. The reference session is the open timer on the DEF
with the project's constraints and at_mean_arrival. The other is a plain ``sta`` on
the routed netlist with the hand-off file alone, started with an empty
environment in a folder of its own and with an empty folder mounted over
``/opt/signoff``. It fails if it can still read at_mean_arrival, or if the file
names ``signoff`` or ``source``. Both sessions read the corner's scaled SPEF
and check recovery, removal and clock gating too. For every input and output
port, and every clock at the far end of its paths, the worst setup slack and
the worst hold slack must agree within 1 ps, and a path that only one session
finds fails the target. ``make handoff`` hands a file over only after it has
passed.

.. list-table:: Stand-alone constraints against the project's, run r21 (``final.def`` sha256 75293f90... and ca4e4fd3...)
   :header-rows: 1
   :widths: 12 8 12 10 38 20

   * - level
     - mode
     - ports compared
     - slacks
     - ports without a timed path
     - largest difference at slow, fast and typical
   * - partition
     - func
     - 350
     - 700
     - ``clk_core``, ``scan_en``, ``scan_mode``
     - 0.000 ps
   * - partition
     - shift
     - 351
     - 701
     - ``clk_core``, ``scan_mode``
     - 0.000 ps
   * - top
     - func
     - 321
     - 640
     - ``clk_core``, ``clk_reg``, ``scan_en``, ``scan_mode``,
       ``reg_addr[1:0]``
     - 0.000 ps
   * - top
     - shift
     - 322
     - 644
     - ``clk_core``, ``clk_reg``, ``scan_mode``, ``reg_addr[1:0]``
     - 0.000 ps

The figures come from the hand-off of run r21, and the counts are the same at
each corner. Slacks are not always twice the ports, because
the reset inputs have no hold check and ``scan_en`` of the top is timed
against both clocks in shift. The check was seen to fail on hand-edited files
of run r06, of the release 1.0 layouts: with another ``clk_core`` register of
the top at slow (3.841 ps on 236 port paths), with the partition's band budget
at 1.002 ns instead of 1.0 ns at fast (2.001 ps), with one
``set_output_delay -min`` line left out (33 hold paths missing), and with the
``source`` line put back.

Note that the reference is the open timer and not ``sta`` with at_mean_arrival.
In ``sta`` at_mean_arrival cannot tell the partitions from registers, so at the top
it counts their four clock pins into the mean. On the r06 top the mean then
moved 3.4 ps earlier at slow and the port slacks by up to 3.8 ps. The router's
own timer serves neither session, because on the same r06 layout and
constraints its port slacks came out up to 216 ps below the open timer's.
Sign-off itself extracts the layout afresh and picks its registers on those
parasitics. On the handed-over SPEF of r06, the register that sign-off picked
for the partition at slow arrived 1.9 ps later than the one in the file. In
run r21 sign-off picked ``u_vert_filter.luma_product[2][15]`` for the partition
at slow, where the file names ``u_vert_filter.position_next[0][4]``. The spare flops
are clock sinks like any other, so either pick can be a spare.

Outline and pins
================

The engine is placed unrotated. Video in then faces the capture side on the
west edge, video out the compositor on the east edge, the register port comes
in on the north edge, and ``clk_core`` sits at the southwest corner beside the
chip's clock input. No chip wiring may cross the engine. The partitions route
on Metal1 to Metal5 and build their grid on Metal5 and TopMetal1, the band
routes on Metal2 to TopMetal1, and TopMetal2 carries the engine's power straps
over the whole die.

Every signal pin is a 0.2 um by 0.72 um rectangle on the die edge, on Metal3
on the west and east edges and on Metal2 or Metal4 on the north and south
edges. The exception is ``clk_core``, a 0.4 um by 2.0 um Metal2 pin 45.12 um
from the southwest corner, 4.8 um inside the core's west edge. The table
groups the 327 signal pins by bus and gives the span of their centres along
the edge, from the southwest corner: y on the west and east edges, x on the
north and south edges. The pins of one video interface are not in bit order,
and the exact position of every pin is in the final DEF and the GDS.

.. generated pins begin

.. Generated by scripts/pin_table.py from build/scaler_engine/final.def.
.. Edit the layout, not this table.

.. list-table:: Top pins, die 4,318.56 um x 1,750.14 um
   :header-rows: 1
   :widths: 30 10 18 8 14 20

   * - pins
     - direction
     - interface
     - edge
     - layers
     - span (um)
   * - ``vin0_data[19:0]``
     - input
     - video in 0
     - west
     - Metal3
     - 59.64 to 83.58
   * - ``vin0_eol``, ``vin0_sof``, ``vin0_stream``, ``vin0_valid``
     - input
     - video in 0
     - west
     - Metal3
     - 61.74 to 89.46
   * - ``vin0_ready``
     - output
     - video in 0
     - west
     - Metal3
     - 91.14
   * - ``vin1_data[19:0]``
     - input
     - video in 1
     - west
     - Metal3
     - 81.48 to 108.36
   * - ``vin1_eol``, ``vin1_sof``, ``vin1_stream``, ``vin1_valid``
     - input
     - video in 1
     - west
     - Metal3
     - 84.84 to 112.56
   * - ``vin1_ready``
     - output
     - video in 1
     - west
     - Metal3
     - 111.72
   * - ``vin2_data[19:0]``
     - input
     - video in 2
     - west
     - Metal3
     - 97.44 to 146.58
   * - ``vin2_eol``, ``vin2_sof``, ``vin2_stream``, ``vin2_valid``
     - input
     - video in 2
     - west
     - Metal3
     - 100.80 to 128.52
   * - ``vin2_ready``
     - output
     - video in 2
     - west
     - Metal3
     - 140.28
   * - ``vin3_data[19:0]``
     - input
     - video in 3
     - west
     - Metal3
     - 108.78 to 153.72
   * - ``vin3_eol``, ``vin3_sof``, ``vin3_stream``, ``vin3_valid``
     - input
     - video in 3
     - west
     - Metal3
     - 114.66 to 141.12
   * - ``vin3_ready``
     - output
     - video in 3
     - west
     - Metal3
     - 144.48
   * - ``reg_addr[15:0]``
     - input
     - register port
     - north
     - Metal2, Metal4
     - 2,139.84 to 2,149.44
   * - ``reg_rdata[31:0]``
     - output
     - register port
     - north
     - Metal2, Metal4
     - 2,143.20 to 2,176.32
   * - ``reg_wdata[31:0]``
     - input
     - register port
     - north
     - Metal2, Metal4
     - 2,147.52 to 2,179.20
   * - ``reg_req``, ``reg_write``
     - input
     - register port
     - north
     - Metal2
     - 2,148.48 to 2,156.64
   * - ``reg_ack``
     - output
     - register port
     - north
     - Metal2
     - 2,159.04
   * - ``vout0_data[19:0]``
     - output
     - video out 0
     - east
     - Metal3
     - 67.62 to 122.22
   * - ``vout0_eol``, ``vout0_sof``, ``vout0_stream``, ``vout0_valid``
     - output
     - video out 0
     - east
     - Metal3
     - 86.94 to 120.54
   * - ``vout0_ready``
     - input
     - video out 0
     - east
     - Metal3
     - 88.20
   * - ``vout1_data[19:0]``
     - output
     - video out 1
     - east
     - Metal3
     - 104.16 to 165.48
   * - ``vout1_eol``, ``vout1_sof``, ``vout1_stream``, ``vout1_valid``
     - output
     - video out 1
     - east
     - Metal3
     - 118.02 to 165.06
   * - ``vout1_ready``
     - input
     - video out 1
     - east
     - Metal3
     - 118.44
   * - ``vout2_data[19:0]``
     - output
     - video out 2
     - east
     - Metal3
     - 87.78 to 134.82
   * - ``vout2_eol``, ``vout2_sof``, ``vout2_stream``, ``vout2_valid``
     - output
     - video out 2
     - east
     - Metal3
     - 89.46 to 131.46
   * - ``vout2_ready``
     - input
     - video out 2
     - east
     - Metal3
     - 105.84
   * - ``vout3_data[19:0]``
     - output
     - video out 3
     - east
     - Metal3
     - 120.12 to 175.14
   * - ``vout3_eol``, ``vout3_sof``, ``vout3_stream``, ``vout3_valid``
     - output
     - video out 3
     - east
     - Metal3
     - 122.64 to 170.10
   * - ``vout3_ready``
     - input
     - video out 3
     - east
     - Metal3
     - 156.24
   * - ``clk_core``
     - input
     - core clock and reset
     - south
     - Metal2
     - 45.12
   * - ``rst_core_n``
     - input
     - core clock and reset
     - south
     - Metal4
     - 80.16
   * - ``rst_reg_n``
     - input
     - register clock and reset
     - south
     - Metal2
     - 2,099.52
   * - ``clk_reg``
     - input
     - register clock and reset
     - south
     - Metal2
     - 2,116.80
   * - ``scan_in[0]``
     - input
     - scan chains
     - south
     - Metal2
     - 100.32
   * - ``scan_out[0]``
     - output
     - scan chains
     - south
     - Metal4
     - 159.84
   * - ``scan_out[6:3]``
     - output
     - scan chains
     - south
     - Metal2
     - 562.56 to 567.36
   * - ``scan_in[6:3]``
     - input
     - scan chains
     - south
     - Metal2
     - 579.84 to 587.52
   * - ``scan_out[10:7]``
     - output
     - scan chains
     - south
     - Metal2
     - 1,632.00 to 1,636.80
   * - ``scan_in[10:7]``
     - input
     - scan chains
     - south
     - Metal2
     - 1,649.28 to 1,656.96
   * - ``scan_in[2]``
     - input
     - scan chains
     - south
     - Metal2
     - 2,100.00
   * - ``scan_out[2]``
     - output
     - scan chains
     - south
     - Metal4
     - 2,219.04
   * - ``scan_out[14:11]``
     - output
     - scan chains
     - south
     - Metal2
     - 2,701.44 to 2,706.24
   * - ``scan_in[14:11]``
     - input
     - scan chains
     - south
     - Metal2
     - 2,718.72 to 2,726.40
   * - ``scan_out[18:15]``
     - output
     - scan chains
     - south
     - Metal2
     - 3,770.88 to 3,775.68
   * - ``scan_in[18:15]``
     - input
     - scan chains
     - south
     - Metal2
     - 3,788.16 to 3,795.84
   * - ``scan_in[1]``
     - input
     - scan chains
     - south
     - Metal2
     - 4,158.24
   * - ``scan_out[1]``
     - output
     - scan chains
     - south
     - Metal4
     - 4,158.72
   * - ``scan_en``, ``scan_mode``
     - input
     - scan control
     - south
     - Metal4
     - 2,099.52 to 2,100.00

.. generated pins end

Power
=====

The engine has one supply, ``VDD`` and ``VSS`` at 1.2 V (1.08 V at the slow
corner). Its ring lies 8.32 um inside the die edge, ``VDD`` outside ``VSS``,
with TopMetal2 on the south and north sides and TopMetal1 on the west and east
sides. Pairs of TopMetal2 straps run across the whole die, 8 um wide with 6 um
between ``VDD`` and ``VSS``, and drop onto the partitions' TopMetal1 supply pins
and the band's TopMetal1 stripes.

.. generated supply begin

.. Generated by scripts/pin_table.py from build/scaler_engine/final.def.
.. Edit the layout, not this table.

.. list-table:: Supply ring and straps
   :header-rows: 1
   :widths: 8 12 26 10 44

   * - net
     - layer
     - shapes
     - width (um)
     - position (um)
   * - VDD
     - TopMetal2
     - ring, south and north sides
     - 10.0
     - y 9.58 to 19.58 and 1,730.56 to 1,740.56, x 8.32 to 4,310.24
   * - VDD
     - TopMetal1
     - ring, west and east sides
     - 10.0
     - x 8.32 to 18.32 and 4,300.24 to 4,310.24
   * - VDD
     - TopMetal2
     - 16 straps, every 108.00 um
     - 8.0
     - y 61.58 to 1,689.58, x 8.32 to 4,310.24
   * - VSS
     - TopMetal2
     - ring, south and north sides
     - 10.0
     - y 25.58 to 35.58 and 1,714.56 to 1,724.56, x 24.32 to 4,294.24
   * - VSS
     - TopMetal1
     - ring, west and east sides
     - 10.0
     - x 24.32 to 34.32 and 4,284.24 to 4,294.24
   * - VSS
     - TopMetal2
     - 16 straps, every 108.00 um
     - 8.0
     - y 47.58 to 1,675.58, x 8.32 to 4,310.24

.. generated supply end

TopMetal2 is the highest layer, so the chip cannot reach the straps from
above and must join the engine at its ring. It joins at the west and east
edges, where every strap ends on the ring. There the chip's own TopMetal2
lines continue the straps at the same y, 8 um wide and with the same 6 um
between ``VDD`` and ``VSS`` (TopMetal2 lines wider than 5 um must keep 5 um
apart where they run side by side for over 50 um). The north and south sides
give no such join, because ``VSS`` lies inside ``VDD`` on the same layer there.

The sign-off command finds the power on the testbench's sustained workload, in
which all four channels scale lines of 1,280 pixels up to 1,920 with peaking on
(``workload`` test, seed 1, typical corner, ``clk_core`` at 10 ns and
``clk_reg`` at 20 ns). Activity is counted over the test's window of three
output lines, from 318,670 to 376,270 ns of the run, and comes from a
simulation without cell delays, so glitch power is left out. The top's power
counts each partition at the figure of the partition's own run. The static drop
of each net is found with ideal sources: the partition is fed at its TopMetal1
pins, and the top where the chip joins it, at the 32 points of each net where
the TopMetal2 straps end over the ring's west and east sides.

.. list-table:: Power and static IR drop (run r21)
   :header-rows: 1
   :widths: 18 20 15 15 10 22

   * - level
     - power on the workload
     - ``VDD`` drop
     - ``VSS`` drop
     - limit
     - feed
   * - ``scaler_channel``, each copy
     - 34.65 mW
     - 2.02 mV, 0.168%
     - 1.02 mV, 0.085%
     - 2.0%
     - its 13 ``VDD`` and 14 ``VSS`` TopMetal1 pin shapes
   * - ``scaler_engine``
     - 150.76 mW, of which 138.59 mW in the four partitions
     - 8.12 mV, 0.677%
     - 7.38 mV, 0.615%
     - 1.0%
     - the 32 strap ends of each net on the ring's west and east sides
   * - both levels
     - 150.76 mW
     - worst of both summed: 0.845%
     -
     - 3%
     - own IR sum

The top's worst drop lies near the middle of the die, over ``u_channel2`` for
``VDD`` and over ``u_channel1`` for ``VSS``, where the straps are farthest from
their ends. The chip's own drop up to the
ring comes on top of these figures.

Clocks
======

``clk_core`` (100 MHz) enters at the southwest corner. The top's tree runs east
along the band to the four partitions' clock pins and to the band's registers,
and delay buffers in front of the partitions' pins balance the band's registers
to the partitions' own trees. The own clock-tree check times the flat engine
from the ``clk_core`` pin with the sign-off command's extracted parasitics of
both levels:

.. list-table:: Core clock from the ``clk_core`` pin (own clock-tree check, r21 layouts)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - arrival (ns)
     - top's registers
     - partitions' registers
     - SRAM clock pins
     - insertion, skew
   * - slow, 1.08 V, 125 C
     - 2.853 to 3.133
     - 2.715 to 3.056
     - 2.577 to 2.951
     - 3.133, 0.419
   * - fast, 1.32 V, -40 C
     - 1.209 to 1.343
     - 1.191 to 1.317
     - 1.135 to 1.298
     - 1.343, 0.152

The limits are 5.1 ns of insertion and 0.7 ns of skew, and run r21 meets both
at both corners. At the slow corner the top's latest register
(``u_reg_file.coef_wdata[53]``) is clocked 0.419 ns after the earliest, a
register of ``u_channel3``. The port budgets below count from the mean clock
arrival at the engine's port registers, which the r21 sign-off of the top puts
at 2.840 ns (slow), 1.800 ns (typical) and 1.215 ns (fast) after the pin, with
every port register within 0.098 ns of that mean at the slow corner. The chip's tree balances to
``clk_core`` as a sink with that insertion delay, so that the chip's registers
at the video ports are clocked with the engine's port registers.

``clk_reg`` (50 MHz, asynchronous to ``clk_core``) enters in the middle of the
south edge and clocks only the register port, the register side of the
crossing and the synchronizer of ``rst_reg_n``. Its mean arrival at the 83
port registers is 0.523 ns (slow), 0.327 ns (typical) and 0.218 ns (fast)
after the pin, with every one within 0.015 ns of it (r21 sign-off of the top).
The only paths between the two clocks are the crossing's request and
acknowledge synchronizers with their held words, so the chip needs no relation
between the two clocks.

In scan shift the chip drives the 25 MHz shift clock on both pins in place of
the functional clocks, and it reaches the flops through the same trees.

Resets
======

Both resets are active low, asserted asynchronously and released inside the
engine through a two-flop synchronizer in the clock domain that they clear,
so the chip can drive them from any clock. The clock of each domain must run
for the reset to be released, and the minimum length is counted in its
cycles.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 44 20 20

   * - reset
     - clears
     - released on
     - minimum length
   * - ``rst_core_n``
     - channels, router, register file and the core side of the crossing; the
       coefficient memories keep their contents
     - ``clk_core``
     - 4 ``clk_core`` cycles
   * - ``rst_reg_n``
     - register port and the register side of the crossing; every register
       of the core keeps its value
     - ``clk_reg``
     - 4 ``clk_reg`` cycles

During a core reset ``vinK_ready`` and ``voutK_valid`` are low and a register
access waits for the end of the reset. The one exception is an access that the
core acknowledged just before the reset, whose ``reg_ack`` can still rise in
the first ``clk_reg`` cycles of the reset (see the interface document, section
Ports). The reset pins reach the synchronizers within one core period (a 10 ns
maximum delay in the constraints).

Scan
====

Scan is full mux-D, and every chain runs on one clock, so no chain needs a
lock-up latch. The partition's four chains are stitched in every copy, and the
top stitches its own flops into three chains by location. Every clock gate has
its test enable on ``scan_en``, so all flops shift. The spare flops (see Spare
cells and metal-only changes), 64 in each partition and 50 in the top, are
stitched by location like every other flop and count in the chain lengths
below. With their data input tied low they pass the chain through in shift and
hold 0 in functional operation.

.. list-table:: Scan chains (stitch logs of the r21 layouts)
   :header-rows: 1
   :widths: 20 38 14 14 14

   * - chains
     - flops
     - clock
     - length
     - pins
   * - 0 and 1
     - top's core-clock flops, west and east halves of the band
     - ``clk_core``
     - 955 each
     - southwest and southeast ends
   * - 2
     - top's register-clock flops
     - ``clk_reg``
     - 135
     - middle of the south edge
   * - 3 + 4K to 6 + 4K
     - the four chains of ``u_channelK``
     - ``clk_core``
     - 986
     - south edge below ``u_channelK``

The 19 chains hold 17,821 flops, of which 306 are spares, and a load takes 986
shift cycles, 39.44 us at 25 MHz. The own scan-shift simulation of the r21
netlists shifts a random pattern through every chain without a wrong bit. The
shift constraints put the scan ports' input and output delays at 0 to 4.0 ns on
their chain's clock.

``scan_en`` is timed in shift mode at both levels, because it changes between
the capture and shift cycles and must settle at every scan flop and clock gate
within one shift cycle. At the top its input delay is 0 to 4.0 ns from the mean
arrival of each clock, ``clk_core`` and ``clk_reg`` alike, since it serves the
chains of both. Each partition times its own ``scan_en`` pin, which the top
drives through its tree, at -0.7 to 5.5 ns from its mean ``clk_core``
arrival, as it does its chain ends.

The test sequence is:

#. With both reset pins high, raise ``scan_mode`` and hold it for the whole
   test. It makes each reset synchronizer transparent, so the reset pins reach
   the flops directly and the tester controls them.
#. Raise ``scan_en`` to shift and lower it for each capture. The shift-mode
   constraints, which hold ``scan_mode`` high, are the only ones that time
   shifting, so ``scan_en`` never rises while ``scan_mode`` is low.
#. Keep both reset pins high while shifting, because in scan mode a low reset
   pin clears the flops at once.
#. To leave the test, lower ``scan_en``, then ``scan_mode``, and then reset
   both domains for their minimum lengths, since the flops still hold the last
   pattern.

In functional operation ``scan_mode`` and ``scan_en`` are held low.

Port budgets
============

These are the specification's budgets, as the limits and the sign-off
configuration of the top hold them. Each delay counts from the mean clock
arrival at the engine's port registers (see Clocks). An input delay of 0 to
4.5 ns means that the chip changes the pin between 0 and 4.5 ns after that
edge, and an output delay of 0 to 4.0 ns leaves the chip's capture 4.0 ns of
the cycle and asks it for no hold time. The sign-off command drives each input
with the cell and loads each output with the capacitance given.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 22 14 16 16 18 14

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
     - driver
     - load
   * - ``vin*``
     - ``clk_core``
     - 0 to 4.5
     - 0 to 4.5
     - ``sg13g2_buf_2``
     - 20 fF
   * - ``vout*``
     - ``clk_core``
     - 0 to 4.0
     - 0 to 4.0
     - ``sg13g2_buf_2``
     - 20 fF
   * - ``reg_*``
     - ``clk_reg``
     - 0 to 9.0
     - 0 to 8.0
     - ``sg13g2_buf_2``
     - 20 fF
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 0 to 4.0
     - 0 to 4.0
     - ``sg13g2_buf_2``
     - 20 fF
   * - ``clk_core``, ``clk_reg``
     -
     -
     -
     - ``sg13g2_buf_8``
     -
   * - ``rst_core_n``, ``rst_reg_n``
     - unclocked
     - 10 ns maximum delay to the synchronizers
     -
     - ``sg13g2_buf_2``
     -

The video and register budgets hold in shift mode too, at the 40 ns shift
clock. The partitions' own ports (-0.3 to 1.0 ns, ``sg13g2_buf_2`` and 40 fF)
are internal to the engine and derived in the floorplan and clocking document
(section Port budgets).

Spare cells and metal-only changes
==================================

Both levels carry clusters of spare cells, so that a late fix can be made in
metal and vias alone. Each partition holds 32 clusters over its south region,
its east logic column and its two logic strips, and the top holds 25, of which
18 lie along the band and 7 down the register port's channel between
``u_channel1`` and ``u_channel2``. Their content and placement are given in the
floorplan and clocking document (section Spare cells). The spares are part of
the handed-over layout and netlist. Their inputs are held by tie cells of their
own cluster and their outputs are open, and the spare flops are clocked by
``clk_core`` and sit in the scan chains (see Scan). No spare is taken. In run
r21 every logic cell lies within 189.3 um of a free spare of each kind in the
partition and within 192.2 um in the top, inside the own spare check's
200 um. The partition's spares are 1.68% of its cell area, against about 2%
before the chroma engine's logic.

A metal-only change is made by the ECO stage on the level's routed database,
with ``make eco-channel ECO_CHANGE=FILE`` or ``make eco-engine
ECO_CHANGE=FILE``. The change file lists the new gates by kind and their
connections, in the format given at the top of ``flow/common/eco.tcl``. The
stage takes a free spare of each kind near the gate's nets, routes the changed
nets again and writes the database, DEF, netlist, SPEF and GDS into
``build/<level>/eco/<change>/``. It stops if any cell was added, removed,
resized or moved. The stage was qualified on a trial change at each level that
keeps the function (run r07, on the release 1.1 layouts), and it has not run
on the release 1.7 layouts.

A change at the top alone gives a new top GDS and netlist, and the partition's
views stay as they are. A change in the partition also needs the partition's
views (abstract, timing models, SPEF and stand-alone constraints) made again
from the changed layout, and the top's GDS rebuilt with the new partition GDS.
No make target takes that path.

Memory rebank
=============

The memory release withdrew ``RM_IHPSG13_1P_1024x64_c2_bm_bist``. The line store
was planned on two of them per channel and is built on four
``RM_IHPSG13_1P_512x64_c2_bm_bist``, interleaved on the two low column bits,
with the same 3-cycle read and the same channel latency. Both macros are
784.48 um wide, and the 1024x64 is 336.46 um tall against 191.34 um.

The rebank adds 72,516 um2 of macro area a channel (13.7%) and 290,064 um2 for
the engine. Macro areas and sizes are the kit's datasheet and LEF figures. The
setup of the flow removes the withdrawn macro from the copied platform, and
``scripts/check_withdrawn.sh`` checks every netlist and GDS of the hand-off for
it.

The original banking was never laid out, so its outline below is an estimate.
It follows the partition's floorplan rules as the floorplan and clocking
document derives them for the rebanked partition (section Partition): the
macros in a column on the west side, 40 um keep-outs on every pin edge and
along the column's east side, a 60 um logic strip between the two macros of
each line-store pair, 52% utilization over the placeable area, the core height
rounded up to whole rows of 3.78 um, and 3.78 um margins at the south and
north edges. The standard-cell area is the one from which the rebanked
partition's outline was sized at RTL freeze (361,018 um2 with scan flops, so
694,300 um2 of placeable area). With two macros instead of four the column
loses one line-store pair's two pin edges and one logic strip, and the
partition keeps its width. The cells of release 1.7 take 435,111 um2 with scan
flops and fill 62.5% of the rebanked partition's placeable area (floorplan of
run r21).

.. list-table:: Rebank against the original banking, per partition and for the engine
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - original banking (estimate)
     - rebanked (built)
   * - line-store macros
     - 2 x 1024x64, 527,892 um2
     - 4 x 512x64, 600,408 um2
   * - macro column: macros and pin-edge keep-outs (um)
     - 737.28 + 3 x 40 = 857.28
     - 829.72 + 5 x 40 = 1,029.72
   * - logic strips in the column (um)
     - 1 x 60
     - 2 x 60
   * - column and south logic region (um)
     - 917.28 and 451.08
     - 1,149.72 and 358.50
   * - macros and keep-outs (um2)
     - 824.48 x 857.28 = 706,810
     - 824.48 x 1,029.72 = 848,982
   * - core (um)
     - (694,300 + 706,810) / 1,024.8 = 1,367.2, so 362 rows: 1,024.8 x 1,368.36
     - 399 rows: 1,024.8 x 1,508.22
   * - partition (um)
     - 1,029.6 x 1,375.92
     - 1,029.6 x 1,515.78
   * - die (um), band 151.2 um and ring margins 40 um
     - 4,318.56 x 1,610.28
     - 4,318.56 x 1,750.14
   * - die area (mm2) and aspect
     - 6.954, 2.68:1
     - 7.558, 2.47:1

The rebank makes each partition 139.86 um taller (+10.2% of its area) and the
die 139.86 um taller (+8.7%), with the width unchanged. The original banking
would also need two fewer banks' write-back holding and output registers (162
flops, about 10,300 um2 with scan), which would take another 5 rows off its
estimated height.

The 120 MHz grade
=================

Release 1.3 adds a speed grade of the engine, ``g120``, that runs
``clk_core`` at 120 MHz (8.333 ns) for panels whose windows need
480 Mpixel/s. It has the base's function and RTL and was laid out again
from synthesis at that clock. For integration it replaces the 100 MHz engine
one for one:

* The outline, the partition placement, the power grid and its pins on the
  ring and the TopMetal2 straps are the base's. Every signal pin of the top
  and of the partition stands on the same shape as in the base, because the
  grade's floorplans place them from the base's floorplan DEF and fail on any
  difference.
* The port budgets are the same absolute times (video in 4.5 ns, video out
  4.0 ns, register port 9.0 and 8.0 ns on ``clk_reg``), now inside an 8.333 ns
  core cycle. The crossing and reset bounds of one core period are 8.333 ns.
  Shift runs at 25 MHz as in the base.
* The cells, wires, abstract obstructions, timing models and parasitics are
  the grade's own. A chip must take the grade's views together; the base's
  Liberty does not describe the grade's layout.

``make handoff-g120`` builds the grade's views in ``build/g120/handoff/``, with
the same files as the base's (GDS, netlist, SPEF with its note, abstract,
Liberty at the slow, typical and fast corners, and stand-alone constraints of
both modes at each corner) and the same checks: the engine's model against the
routed top, and each stand-alone constraint file against the project's
constraints. In run r21 the model read the six port figures of the routed top
within 0.31%, and the 12 constraint files gave the project's port slacks to
0.000 ps.

.. list-table:: The grade beside the base, run r21
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``g120``
     - base
   * - ``clk_core``
     - 8.333 ns
     - 10 ns
   * - worst setup at slow, flat
     - +0.340 ns
     - +0.230 ns
   * - worst hold at fast, flat
     - +0.080 ns
     - +0.070 ns
   * - core clock insertion and skew from the pin, slow
     - 2.819 and 0.338 ns
     - 3.133 and 0.419 ns
   * - core clock insertion and skew from the pin, fast
     - 1.251 and 0.166 ns
     - 1.343 and 0.152 ns
   * - power on the sustained workload (typical corner)
     - 183.0 mW
     - 150.8 mW
   * - static IR drop, partition and top
     - 0.117% and 0.819%
     - 0.168% and 0.677%
   * - standard-cell area, partition and top
     - 530,578 and 277,335 um2
     - 528,292 and 227,141 um2

The partition's own port budgets, which the grade takes from its routed top,
are in the floorplan and clocking document (section 120 MHz grade). They are
internal to the engine.


The 2x2 derivative
==================

Release 1.4 adds a derivative of the 100 MHz engine, ``2x2``, for a chip whose
slot for the engine is at most 2,250 um wide and 3,400 um tall. It is a hard
block of 2,179.68 um by 3,315.06 um (7,225,770 um2), 4.4% less area than the
base's 4,318.56 um by 1,750.14 um (7,558,085 um2). The four partitions stand
in two rows of two, ``u_channel0`` and ``u_channel1`` in the north row (R0)
and ``u_channel2`` and ``u_channel3`` in the south row (mirrored, MX), and the
top's own logic fills a band between the rows. It has the base's function,
RTL, ports, clocks, modes and port budgets, and its partition is the
base's, the same GDS, abstract and Liberty files. For
integration it differs from the base in its outline, pins, grid and top
views:

* The engine is placed unrotated. Video in faces the west edge and video out
  the east edge, both level with the band, the register port and ``clk_reg``
  come in on the north edge over the channel between the columns, and
  ``clk_core`` sits at the southwest corner, on the south edge 20.16 um from
  the corner. The resets and the scan controls and chains come in on the
  west edge below video in, not on the south edge as in the base.
* The grid is the base's scheme on the new die: the TopMetal1 and TopMetal2
  ring 40 um wide, and 30 TopMetal2 strap pairs every 108 um across the die.
  The chip joins each rail where its straps cross its ring on the west and
  east sides, 60 points a rail (``signoff/scaler_engine_2x2.power.toml``).
* The top's cells, wires, abstract, timing models, parasitics and stand-alone
  constraints are the derivative's own. The partition's views are shared
  with the base, and ``final.spef`` of the partition serves all four copies,
  mirrored or not, since a mirrored copy has the same wires.

``make handoff-2x2`` builds the derivative's views in ``build/2x2/handoff/``,
with the same files and checks as the base's: GDS merged with the four
partitions, the netlist, SPEF with its note, the engine's abstract and
Liberty at the slow, typical and fast corners, and the stand-alone
constraints of both modes at each corner. In run r21 the engine's model
read the six port figures of the routed top within 0.65% (``vin0_ready``,
4.008 against 3.982 ns), and the 12
stand-alone constraint files gave the project's port slacks to 0.000 ps.

.. list-table:: The derivative beside the base, run r21
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``2x2``
     - base
   * - outline
     - 2,179.68 x 3,315.06 um, 7.226 mm2
     - 4,318.56 x 1,750.14 um, 7.558 mm2
   * - worst setup at slow, flat
     - +0.850 ns
     - +0.230 ns
   * - worst hold at fast, flat
     - +0.070 ns
     - +0.070 ns
   * - core clock insertion and skew from the pin, slow
     - 3.071 and 0.392 ns
     - 3.133 and 0.419 ns
   * - core clock insertion and skew from the pin, fast
     - 1.301 and 0.157 ns
     - 1.343 and 0.152 ns
   * - power on the sustained workload (typical corner)
     - 149.2 mW
     - 150.8 mW
   * - static IR drop, partition and top
     - 0.168% and 0.250%
     - 0.168% and 0.677%
   * - standard-cell area, partition and top
     - 528,292 and 221,257 um2
     - 528,292 and 227,141 um2
   * - band of the top's logic
     - 2,099 x 200.34 um, 51.3% filled
     - 4,238 x 151.2 um, 34.7% filled in run r09 (release 1.1 layout)
   * - worst top setup at slow, sign-off
     - +1.342 ns (the core reset's synchronizer into ``u_channel1``)
     - +0.231 ns (register read decode into the crossing's held read data)
   * - worst top hold at fast, sign-off
     - +0.137 ns
     - +0.102 ns
   * - longest routed net of the top, run r18
     - 1,818 um (``scan_out[8]``, from the west edge); the five longest are
       all scan nets
     - 2,374 um (a repeated net along the band)
   * - wire length of the top
     - 1.28 m
     - 2.22 m

The derivative's band figures come from its own band check in run r21. The
base's band fill is record r09's, of the release 1.1 layout, measured by the
same script; run r21 did not measure it. The longest nets come from ``make
net-lengths-2x2`` on both tops as routed in r18, which run r21 did not repeat.

Clock input
-----------

The figures of this part come from ``make clock-input-2x2``, which measured
the routed top of run r18 with that run's sign-off parasitics, unless they name
another run.

No buffer stands at ``clk_core``. The pin drives one load, the clock trunk's
root buffer ``clkbuf_0_clk_core`` (``sg13g2_buf_16``) at the foot of the
middle channel, over 1,104.3 um of routed wire, 1,062.7 um of it on Metal3
along the south ring margin. The chip's clock driver therefore sees that wire
and the root buffer's input as the pin's load, and the engine's Liberty gives
the two together as the pin's capacitance:

.. list-table:: Load at ``clk_core`` in pF, run r18
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - corner
     - Liberty
     - wire
     - root buffer input
     - wire and input
   * - slow, 1.08 V, 125 C
     - 0.1134
     - 0.0968
     - 0.0162
     - 0.1131
   * - typical, 1.20 V, 25 C
     - 0.1041
     - 0.0865
     - 0.0173
     - 0.1038
   * - fast, 1.32 V, -40 C
     - 0.0950
     - 0.0761
     - 0.0186
     - 0.0947

The wire comes from the sign-off command's own extraction of the routed top,
scaled for each corner as sign-off times it, and the input is the root
buffer's rise capacitance in the cell Liberty of that corner. The two parts
come to 0.28 to 0.33 fF less than the Liberty figure. The engine's Liberty was
written on the hand-off's ``final.spef``, the flow's own extraction, which
gives this net 0.25 to 0.31 fF more wire than sign-off's. On that wire the
parts add up to the Liberty's rise capacitance to the last digit (0.113384 pF
at slow), which the Liberty rounds up to 0.1134 pF.

The constraints take an ``sg13g2_buf_8`` as the chip's driver. We timed the
flat engine with the sign-off parasitics of both levels and each driver below
set on ``clk_core`` in its place, and took insertion and skew over the 16,298
registers as the own clock-tree check takes them:

.. list-table:: Chip driver on ``clk_core``, run r18
   :header-rows: 1
   :widths: 20 16 21 21 22

   * - driver
     - root buffer input slew, slow (ns)
     - insertion and skew, slow (ns)
     - insertion and skew, fast (ns)
     - register clock-pin slew, typical and slow (ps)
   * - ``sg13g2_buf_8``
     - 0.121
     - 2.872 and 0.472
     - 1.283 and 0.239
     - 59.8 and 92.8
   * - ``sg13g2_buf_4``
     - 0.201
     - 2.984 and 0.472
     - 1.317 and 0.239
     - 59.8 and 92.8
   * - ``sg13g2_buf_2``
     - 0.369
     - 3.165 and 0.472
     - 1.376 and 0.239
     - 59.8 and 92.8
   * - ``sg13g2_buf_1``
     - 0.718
     - 3.505 and 0.472
     - 1.487 and 0.239
     - 59.8 and 92.8

The ``sg13g2_buf_8`` row gives the own clock-tree check's figures of run r18.
Run r18's clock climb read 0.123 ns at the root buffer's input on the flow's
extraction, where sign-off's gives 0.121 ns. A weaker driver delays every
register alike, so the skew and the register slews stay as they are and only
the insertion grows. With ``sg13g2_buf_1`` the root buffer's input still sees
only 0.718 ns at slow, against its own max_transition of 2.507 ns and the
2.46 ns that the engine's Liberty gives ``clk_core``, and no pin of the engine
goes over its Liberty max_transition at any of the three corners.

Every driver in the table keeps the derivative within the specification's
5.1 ns of insertion and 0.7 ns of skew at both corners and within sign-off's
150 ps at the registers' clock pins at typical. The chip's clock driver on
``clk_core`` must be at least as strong as an ``sg13g2_buf_1``, the kit's
smallest buffer. A weaker driver was not measured. With
``sg13g2_buf_1`` the clock reaches every register 0.633 ns later at slow and
0.204 ns later at fast than with ``sg13g2_buf_8``, and the chip's tree must
count that delay when it balances to ``clk_core``.

The base's ``clk_core``, 45.12 um from its southwest corner, drives its root
buffer in the same way, without a buffer at the pin, over 690.1 um of routed
wire, 616.3 um of it on Metal5.

Pins and supplies
-----------------

The pins and supplies of the derivative's routed top follow. The table is
printed by ``scripts/pin_table.py build/2x2/scaler_engine/final.def``, as the
base's above.

.. Generated by scripts/pin_table.py from build/2x2/scaler_engine/final.def.
.. Edit the layout, not this table.

.. list-table:: Top pins, die 2,179.68 um x 3,315.06 um
   :header-rows: 1
   :widths: 30 10 18 8 14 20

   * - pins
     - direction
     - interface
     - edge
     - layers
     - span (um)
   * - ``rst_core_n``
     - input
     - core clock and reset
     - west
     - Metal3
     - 1,572.90
   * - ``rst_reg_n``
     - input
     - register clock and reset
     - west
     - Metal3
     - 1,599.78
   * - ``scan_in[18:0]``
     - input
     - scan chains
     - west
     - Metal3
     - 1,561.56 to 1,601.04
   * - ``scan_out[18:0]``
     - output
     - scan chains
     - west
     - Metal3
     - 1,564.92 to 1,599.36
   * - ``scan_en``, ``scan_mode``
     - input
     - scan control
     - west
     - Metal3
     - 1,592.64 to 1,593.90
   * - ``vin0_ready``
     - output
     - video in 0
     - west
     - Metal3
     - 1,693.44
   * - ``vin0_eol``, ``vin0_sof``, ``vin0_stream``, ``vin0_valid``
     - input
     - video in 0
     - west
     - Metal3
     - 1,695.12 to 1,717.80
   * - ``vin0_data[19:0]``
     - input
     - video in 0
     - west
     - Metal3
     - 1,699.32 to 1,717.38
   * - ``vin1_data[19:0]``
     - input
     - video in 1
     - west
     - Metal3
     - 1,605.66 to 1,616.16
   * - ``vin1_eol``, ``vin1_sof``, ``vin1_stream``, ``vin1_valid``
     - input
     - video in 1
     - west
     - Metal3
     - 1,607.76 to 1,625.82
   * - ``vin1_ready``
     - output
     - video in 1
     - west
     - Metal3
     - 1,626.24
   * - ``vin2_ready``
     - output
     - video in 2
     - west
     - Metal3
     - 1,672.86
   * - ``vin2_eol``, ``vin2_sof``, ``vin2_stream``, ``vin2_valid``
     - input
     - video in 2
     - west
     - Metal3
     - 1,674.12 to 1,706.04
   * - ``vin2_data[19:0]``
     - input
     - video in 2
     - west
     - Metal3
     - 1,675.80 to 1,707.72
   * - ``vin3_data[19:0]``
     - input
     - video in 3
     - west
     - Metal3
     - 1,616.58 to 1,647.24
   * - ``vin3_eol``, ``vin3_sof``, ``vin3_stream``, ``vin3_valid``
     - input
     - video in 3
     - west
     - Metal3
     - 1,622.88 to 1,640.52
   * - ``vin3_ready``
     - output
     - video in 3
     - west
     - Metal3
     - 1,643.88
   * - ``clk_reg``
     - input
     - register clock and reset
     - north
     - Metal4
     - 1,102.08
   * - ``reg_rdata[31:0]``
     - output
     - register port
     - north
     - Metal2, Metal4
     - 1,070.40 to 1,078.08
   * - ``reg_addr[15:0]``
     - input
     - register port
     - north
     - Metal2, Metal4
     - 1,075.20 to 1,099.68
   * - ``reg_wdata[31:0]``
     - input
     - register port
     - north
     - Metal2, Metal4
     - 1,082.88 to 1,109.76
   * - ``reg_req``, ``reg_write``
     - input
     - register port
     - north
     - Metal2
     - 1,085.28 to 1,102.08
   * - ``reg_ack``
     - output
     - register port
     - north
     - Metal2
     - 1,093.92
   * - ``vout0_data[19:0]``
     - output
     - video out 0
     - east
     - Metal3
     - 1,654.38 to 1,713.60
   * - ``vout0_eol``, ``vout0_sof``, ``vout0_stream``, ``vout0_valid``
     - output
     - video out 0
     - east
     - Metal3
     - 1,657.74 to 1,680.42
   * - ``vout0_ready``
     - input
     - video out 0
     - east
     - Metal3
     - 1,680.00
   * - ``vout1_eol``, ``vout1_sof``, ``vout1_stream``, ``vout1_valid``
     - output
     - video out 1
     - east
     - Metal3
     - 1,575.42 to 1,634.64
   * - ``vout1_data[19:0]``
     - output
     - video out 1
     - east
     - Metal3
     - 1,576.26 to 1,634.22
   * - ``vout1_ready``
     - input
     - video out 1
     - east
     - Metal3
     - 1,596.00
   * - ``vout2_data[19:0]``
     - output
     - video out 2
     - east
     - Metal3
     - 1,578.78 to 1,660.26
   * - ``vout2_eol``, ``vout2_sof``, ``vout2_stream``, ``vout2_valid``
     - output
     - video out 2
     - east
     - Metal3
     - 1,602.30 to 1,632.54
   * - ``vout2_ready``
     - input
     - video out 2
     - east
     - Metal3
     - 1,632.12
   * - ``vout3_eol``, ``vout3_sof``, ``vout3_stream``, ``vout3_valid``
     - output
     - video out 3
     - east
     - Metal3
     - 1,683.78 to 1,737.12
   * - ``vout3_data[19:0]``
     - output
     - video out 3
     - east
     - Metal3
     - 1,685.46 to 1,740.06
   * - ``vout3_ready``
     - input
     - video out 3
     - east
     - Metal3
     - 1,703.94
   * - ``clk_core``
     - input
     - core clock and reset
     - south
     - Metal2
     - 20.16

.. Generated by scripts/pin_table.py from build/2x2/scaler_engine/final.def.
.. Edit the layout, not this table.

.. list-table:: Supply ring and straps
   :header-rows: 1
   :widths: 8 12 26 10 44

   * - net
     - layer
     - shapes
     - width (um)
     - position (um)
   * - VDD
     - TopMetal2
     - ring, south and north sides
     - 10.0
     - y 9.58 to 19.58 and 3,295.48 to 3,305.48, x 8.32 to 2,171.36
   * - VDD
     - TopMetal1
     - ring, west and east sides
     - 10.0
     - x 8.32 to 18.32 and 2,161.36 to 2,171.36
   * - VDD
     - TopMetal2
     - 30 straps, every 108.00 um
     - 8.0
     - y 61.58 to 3,201.58, x 8.32 to 2,171.36
   * - VSS
     - TopMetal2
     - ring, south and north sides
     - 10.0
     - y 25.58 to 35.58 and 3,279.48 to 3,289.48, x 24.32 to 2,155.36
   * - VSS
     - TopMetal1
     - ring, west and east sides
     - 10.0
     - x 24.32 to 34.32 and 2,145.36 to 2,155.36
   * - VSS
     - TopMetal2
     - 30 straps, every 108.00 um
     - 8.0
     - y 47.58 to 3,187.58, x 8.32 to 2,171.36
