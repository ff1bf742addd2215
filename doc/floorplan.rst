Floorplan and clocking
======================

The engine is a 2.5:1 die with its four channel partitions standing in a row along the north side and the
top's own logic in a band along the south side. ``u_channel0`` is at the west end. Video enters on the
west edge and leaves on the east edge, the register port comes in from the north edge down the channel
between ``u_channel1`` and ``u_channel2``, and the core clock enters at the southwest corner. Each
partition faces the band with its south edge, which carries all of its pins, so every boundary signal runs
from a band register up a short wire to a register next to the partition pin.

Partition
---------

A partition is a tall rectangle. Its five macros form a column on the west side, and a logic column runs
along the east side. From south to north:

#. the logic region for input, horizontal filter, peaking and output, which holds all pins;
#. the coefficient macro in R0, pins facing down into that region;
#. line-store pair A: a macro in MX (pins up), a logic strip, a macro in R0 (pins down);
#. line-store pair B, the same, its MX macro back to back with the R0 macro of pair A.

Every macro pin edge faces logic, and macros meet only along edges without pins. The four line-store
macros sit at the same x, so each bit of the bank select lines up across the column. A 40 um keep-out lies
along each of the five pin edges and along the east side of the column; the west side and the back-to-back
edges need none.

.. figure:: images/scaler_channel.png
   :alt: Routed partition: the macro column on the west side with its two logic strips, the logic column on
         the east side and the south region with the pins

   The routed partition, drawn from its final DEF by ``scripts/layout_picture.py`` (``make pictures``):
   macros in blue, standard cells in green, keep-outs hatched, the clock's buffer levels in red and its leaf
   nets in orange, pins on the south edge.

The size was set from the cell area at the starting utilization of 52%, where utilization is the
standard-cell area over the placeable area (the core less macros and keep-outs), and the outline froze with
it at RTL freeze. The partition's floorplan script keeps that core height. It prints the height that the
synthesized cells would need at 52%, with flops counted as their scan twins, and the starting utilization
that they give in the frozen core. The figures below are those of run r21.

.. list-table:: Partition size
   :header-rows: 1

   * - item
     - area (um2)
     - note
   * - standard cells
     - 378,685
     - synthesis, 23,236 cells
   * - standard cells with scan flops
     - 435,111
     - 3,880 flops as ``sg13g2_sdfrbpq``
   * - placeable area
     - 696,640
     - the cells fill 62.5%; 52% would need 836,752 (435,111 / 0.52) and a core 1,648.08 um tall
   * - macros
     - 650,899
     - 4 x 150,102.4 (512x64) + 50,489.1 (64x64)
   * - keep-outs
     - 198,085
     - 40 um on the five pin edges and the east side; with the macros 824.5 x 1,029.7 um
   * - core
     - 1,545,624
     - 1,024.8 um x 1,508.2 um

The core is 1,024.8 um wide. The macro column and its east keep-out take 824.5 um, which leaves an east
logic column of 200 um. With 175 um the first global route overflowed in that column beside line-store
pair B, because every wire between the strips and the south region runs through it. The column's macros
are 829.7 um tall, its five pin-edge keep-outs 200 um and its two logic strips 120 um, so the column takes
1,149.7 um of the 1,508.2 um height and leaves 358.5 um for the south region. With a 2.4 um margin on the
sides and 3.78 um at the south and north edges, the partition is 1,029.6 um x 1,515.8 um.

Every wire between the south region and the east column turns at the coefficient macro's southeast corner.
When the macro's south edge cut a 7.2 um global-routing cell near its top, that cell kept too little vertical
room and global routing overflowed there. The floorplan script therefore lowers the coefficient macro, by
widening the logic strip of pair A by up to one cell height, until its south edge lies 1 um above a cell
boundary (5.28 um in run r21).

Top level
---------

The top's die is built around the partition's outline, read from its abstract, so a partition that grows
after synthesis moves the die with it.

.. list-table:: Top dimensions
   :header-rows: 1

   * - dimension
     - value
     - derivation
   * - partition
     - 1,029.6 x 1,515.8 um
     - above
   * - channel between partitions
     - 40 um at most
     - requirement; rounded down to the 0.48 um track grid (39.84 um)
   * - band
     - 151.2 um
     - 150 um rounded up to whole rows of 3.78 um
   * - ring margin
     - 40.32 um at the sides, 41.58 um at the south and north
     - TopMetal1 and TopMetal2 ring, 2 x 10 um lines 6 um apart, 6 um off the core; 40 um rounded up to the
       track and row grid
   * - die width
     - 4,318.56 um
     - 2 x 40.32 + 4 x 1,029.6 + 3 x 39.84
   * - die height
     - 1,750.14 um
     - 2 x 41.58 + 151.2 + 1,515.78

The band height was set from the requirements' estimate of the top's own logic. About 11,000 instances, of
which about 4,000 are flops at 50 to 64 um2 with scan, come to roughly 300,000 um2. At 52% over the band's
4,120 um length that needs 140 um, so the band is 150 um. Its west end holds the video-in port registers and
the input crossbar, its middle the register file and the crossing, and its east end the output crossbar and
the video-out port registers. Each channel's programmed register set lies under that channel.

The top came out at 7,552 cells with 1,995 flops (see the planned size in the design specification), so its
cells no longer set the band's height. In the routed top of run r18 they fill 34.9% of the band's rows,
spare cells included, and at 52% they would need 27 rows (102.1 um). What holds the band at 151.2 um now
is its horizontal wiring. The configuration, coefficient and status buses run along the band between the
register file in the middle and the partition that each one serves. The placer put the input crossbar stages
of all four channels within 1.3 mm of the band's west end and the output crossbar stages within 1.3 mm of its
east end, so the channels' video buses run along it too, up to about 3 mm. At the channel between
``u_channel1`` and ``u_channel2``, 526 routed wires cross the band on Metal3 and Metal5, which have 360 tracks
each over 151.2 um. A band of 27 rows would have 243 tracks on each, 486 in all, fewer than those wires, and
even with every track filled the middle needs 110.5 um (526 x 0.42 um / 2 layers). Metal3 and Metal5 are the
top's only horizontal signal layers, since Metal1 carries the rails and TopMetal2 the power, and the vertical
layers carry little more than the short drops to cells and pins (15.8 and 16.5% of their track length).

Pin access needs less. Each partition's 353 pins are spread over 928.3 um of its south edge. One pin
register for each (353 x 63.5 um2 as ``sg13g2_sdfrbpq_1``) at 52% takes 46 um of band under that span,
and the routed band holds 404 to 480 registers under each span.

.. list-table:: Band of the routed top, run r18
   :header-rows: 1
   :widths: 40 36 24

   * - figure
     - value
     - source
   * - band
     - 4,237.92 x 151.2 um, rows of 625,152 um2
     - final DEF
   * - cells in the band, spare cells included
     - 9,362 logic cells 89,425 um2, 2,025 registers 128,786 um2, 1,479 antenna cells 8,050 um2
     - final DEF
   * - utilization, logic and registers
     - 34.9% (36.2% with antenna cells); 32.0% after placement
     - final and placed DEF
   * - utilization by 10-row slice, south to north
     - 35.2%, 38.6%, 34.6%, 27.8%
     - final DEF
   * - routed wire, share of track length in the band
     - Metal2 15.8%, Metal3 49.7%, Metal4 16.5%, Metal5 59.9%, TopMetal1 0.7%
     - final DEF
   * - wires across the band at the three channels, west to east
     - 394, 526, 397 of 720 horizontal tracks
     - final DEF
   * - congestion in the route stage's global route
     - three gcells listed: two in the band at x 2,692.8 to 2,707.2 um and y 158.4 to 172.8 um (horizontal
       usage 30 of capacity 29, vertical 16 of 18) and one in the channel west of ``u_channel2`` (vertical
       15 of 14)
     - route congestion report
   * - partition pins and registers beneath them
     - 353 pins over 928.3 um each; 480, 439, 404 and 475 band registers under ``u_channel0`` to
       ``u_channel3``
     - final DEF

The DEF figures are measured by ``scripts/band_utilization.tcl``, which finds the band as the tallest strip
of the core that no partition covers, below the row here and between the rows in the 2x2 derivative.

The channels between partitions carry the register-port wires and the clock branches. The register port
has 83 pins over a 39.84 um channel, which gives 83 tracks on each of Metal2 and Metal4. Soft placement
blockages keep the placer's logic out of the channels but let repair buffers in, since the 1.4 mm register
wires may need one.

.. list-table:: Top pins
   :header-rows: 1

   * - ports
     - edge
     - position
   * - ``clk_core``
     - south
     - southwest corner, 5 um inside the core's west edge
   * - ``rst_core_n``
     - south
     - beside ``clk_core``
   * - ``vin*``
     - west
     - within the band
   * - ``vout*``
     - east
     - within the band
   * - ``reg_*``
     - north
     - over the channel between ``u_channel1`` and ``u_channel2``
   * - ``clk_reg``, ``rst_reg_n``, ``scan_en``, ``scan_mode``, chain 2
     - south
     - middle, below the register file
   * - chains 0 and 1
     - south
     - west and east ends of the band
   * - chains 3 + 4K to 6 + 4K
     - south
     - below ``u_channelK``

Signals route up to TopMetal1, but not over the partitions, whose own grid is on TopMetal1. TopMetal2
carries power only. Partitions bring VDD and VSS up on TopMetal1 and the top's TopMetal2 straps drop
onto them. TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by side for over
50 um (TM2.bR), so the ring lines (10 um) and the strap pairs (8 um) keep 6 um between VDD and VSS, the
pairs are 108 um apart, and the last pair stops at least 6 um short of the ring.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a late change can be made in metal and vias alone.
Each cluster holds the gate kinds that the synthesized logic uses most, a delay cell for a hold repair and
two scan flops:

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 30 10 60

   * - cells
     - count
     - use
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - inversion and any small function in two levels
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - AND-OR and OR-AND; ``a22oi`` with an inverter is a two-input select
   * - ``sg13g2_mux2_1`` (top only)
     - 1
     - a register bypass or a select in the band, where the top's logic uses it
   * - ``sg13g2_xor2_1``
     - 1
     - a parity or a comparison bit
   * - ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - a repeater and a hold delay
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a new register or a retimed bit
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - the inputs' tie nets, at most eight loads each

The partition's logic holds a single ``mux2`` cell (synthesis builds its selects from ``a22oi``), so its
clusters leave it out. Every gate input and each flop's data pin is on a tie-low net of its cluster, and
each flop's reset pin on the tie-high net. Gate outputs are left unconnected. A change then only moves pins
from the tie nets to its own nets.

The spare flops are ordinary scan flops. They are clocked by ``clk_core`` from the clock tree, their scan
enable is the chain's, and they are stitched into the chains by location like every other flop, with the
tied data input. In shift they pass the chain through, and in functional mode they hold 0. A change that
takes one connects its data pin and, for a register that needs the reset, moves its reset pin from the tie
net to the domain's reset net. Its clock is already built and balanced, so no clock wire changes.

The clusters are laid out by ``flow/common/spares.tcl`` at the end of each level's floorplan stage, before
anything is placed. A grid of the pitch given in the settings is spread evenly over each region, and each
grid point is moved to the nearest rows that hold a whole cluster outside the hard placement blockages.
A point that lands within half a pitch of a cluster already laid out is dropped, so the points over the
partition's macros fall onto the logic strips and the east column, and those over the top's partitions
onto the band. The cells are placed fixed and marked dont-touch, and the tie nets too, so placement,
repair, buffer removal, the clock tree builder and filler placement leave them alone. The flops are fixed
but not dont-touch, because the clock tree builder must connect their clock pins.

.. list-table:: Spare clusters, routed layouts of run r21
   :header-rows: 1

   * - figure
     - partition
     - top
   * - regions
     - the core: south region, east column and the two logic strips
     - the band, and the register port's channel between ``u_channel1`` and ``u_channel2``
   * - pitch, cluster shape
     - 190 um, one row 72.0 um wide
     - 240 um, three rows 33.6 um wide to fit the 35 um rows of the channel
   * - clusters
     - 32
     - 25 (18 along the band, 7 down the channel)
   * - cells, area
     - 608, 8,709 um2
     - 500, 7,258 um2
   * - share of the routed standard-cell area
     - 1.68%
     - 3.43%
   * - largest distance from a logic cell to a spare of each kind
     - 189.3 um
     - 192.2 um

The pitch is set by the distance. On a square grid of pitch p the farthest point of a region is p/2 + p/2
away along the routing directions, so a pitch of 190 um holds every partition cell within 200 um. The
clusters came to about 2% of the cell area until the chroma engine's logic, and to 1.68% since. The top's band is 151 um tall, so its single line of
clusters at mid-height reaches 75 um up and down and leaves 125 um along the band, which would allow
250 um between two clusters. The band's ends need more. The grid is centred on the band, so a line of
clusters at pitch p leaves up to p/2 plus half a cluster (17 um) between the end of the band and the
nearest spare of a kind. At 250 um the band took 17 clusters with 119 um beyond the outer ones, and in the
first layout of run r09 (an earlier layout) a hold buffer at the band's east end lay 200.8 um from the
nearest spare inverter. At 240 um it takes 18 clusters with 79 um beyond the outer ones. The buffers
on the register port's wires in the channel need clusters of their own, and these bring the top to 3.45%
of its cell area in run r21, against 2.5% for the band's 18 clusters alone.

``scripts/spare_report.py`` (``make check-spares``) reads each level's final DEF and measures the count, the
area and the largest Manhattan distance, cell centre to cell centre, from every logic cell (fill and antenna
cells aside) to the nearest free spare of each kind. A spare counts as taken once any of its pins is on a
net other than its cluster's tie nets and the supplies (a spare flop's clock and scan pins aside), and
taken spares are listed by kind. The check fails above 200 um, when a cluster lacks a kind, when a spare
is not fixed, when a pin or net cannot be read, or when the DEF holds no spares, as the release 1.0 DEF
showed.

In run r21 every spare of both levels is free, and every logic cell lies within 189.3 um of a spare of each
kind in the partition and within 192.2 um in the top, so both checks pass. The 120 MHz grade's top fails
the same check in that run. Its setup repair put two inverters, ``rebuffer7432`` and ``rebuffer7433``, in
the channel between ``u_channel0`` and ``u_channel1`` at about (1,105, 525) um. That channel holds no
spares, so the farther inverter lies 457.8 um from the nearest spare of a kind. In run r19 a register-port
buffer in the same channel lay 1,200.8 um from one.

Clocking
--------

``clk_core`` enters at the southwest corner. Its trunk runs east along the band as a balanced tree to the
four partitions' clock pins, each at the middle of its partition's south edge. The farthest pin, on
``u_channel3``, is about 3.6 mm from the corner, and a repeated trunk costs about 0.45 ns/mm at the slow
corner. The band registers hang on branches balanced to the partitions' internal latency from the
partition's timing model, never tapped early off the trunk.

Inside a partition the tree starts at the clock pin in the middle of the south edge. The two logic strips
between facing line-store macros open only at their east end, into the logic column, while the tree builder
prices its wires as straight lines across the macro column. Before the tree is built, the flow therefore hangs
each strip's root sinks (its ungated registers and the clock gates placed in it) from one buffer at the strip's
east end, and gives each clock gate a copy in every region that holds its registers. The regions are the two
strips and the logic south, north and east of the macro column. No clock net then has pins on both sides of a
macro, or runs round the column's corner from the south logic to the east side. The route stage checks the
register clock spread on the global routes against 0.3 ns, where such a detour shows first, and on a failure
names the latest registers and their clock nets. Without the strips' buffers (run r18) three clock nets into
the strip of pair A were routed round the column's east end, and the partition's spread grew from 0.158 ns
after the tree to 0.416 ns after routing. With the chroma engine's logic the placer split the line store's
tap-word register between the south logic and the east side, halfway up the column, and with the rest of the
core as one region its gate's net read 0.675 ns of spread on the global routes. With the south, north and east
regions the partition of run r21 has 29 gate copies, and its global routes spread by 0.180 ns (0.175 ns in the
grade).

.. list-table:: Clock budget, slow corner
   :header-rows: 1

   * - part
     - budget
   * - top tree, corner pin to partition clock pin
     - 1.6 ns (3.6 mm x 0.45 ns/mm)
   * - partition tree, clock pin to registers and macros
     - under 2.5 ns
   * - margin for the input driver, detours and derates
     - 1.0 ns
   * - insertion delay, the specification's limit
     - 5.1 ns
   * - skew over every register of the engine
     - 0.7 ns
   * - band registers against the partition pin registers
     - 0.1 ns, at both corners
   * - port registers against their mean arrival
     - 0.3 ns

``clk_reg`` stays in the middle of the band and runs at 50 MHz, asynchronous to the core. In shift both
clocks run at 25 MHz.

Port budgets
------------

The top's port budgets are the specification's and count from the mean clock arrival at the registers.

.. list-table:: Top port budgets
   :header-rows: 1

   * - interface
     - input delay
     - output delay
     - clock
   * - video in (``vin*``)
     - 0 to 4.5 ns
     - 0 to 4.5 ns
     - ``clk_core``
   * - video out (``vout*``)
     - 0 to 4.0 ns
     - 0 to 4.0 ns
     - ``clk_core``
   * - register port (``reg_*``)
     - 0 to 9.0 ns
     - 0 to 8.0 ns
     - ``clk_reg``
   * - scan chain ends
     - 0 to 4.0 ns
     - 0 to 4.0 ns
     - the chain's clock

A partition's budgets come from the band. Each partition input is captured right after its pin, each
output is driven straight from a register, and the band register at the other end sits under the pin, at
most about 200 um of wire away. The band register is clocked within 0.1 ns of the partition's pin register
and the pin register lies within 0.3 ns of the partition's mean arrival, which is the reference of the
partition's SDC. Both offsets can go either way, so they widen the window at both ends. The figures for
the register (``sg13g2_sdfrbpq_1``) were read from the kit's Liberty with a 40 fF load at the slow corner
(200 um of wire and a pin) and 5 fF at the fast corner, with the 5% derates applied.

.. list-table:: Partition boundary budget
   :header-rows: 1

   * - term
     - input max
     - input min
     - output max
     - output min
   * - band register clock-to-output (slow 0.47 x 1.05, fast 0.11 x 0.95)
     - 0.49
     - 0.10
     -
     -
   * - band register setup (0.41 x 1.05) and hold (fast, -0.10)
     -
     -
     - 0.43
     - -0.10
   * - 200 um of band wire
     - 0.01
     - 0.00
     - 0.01
     - 0.00
   * - band against pin register
     - 0.10
     - -0.10
     - 0.10
     - 0.10
   * - pin register against the partition's mean
     - 0.30
     - -0.30
     - 0.30
     - 0.30
   * - sum
     - 0.90
     - -0.30
     - 0.84
     - 0.30
   * - SDC value (ns)
     - 1.0
     - -0.3
     - 1.0
     - -0.3

The output minimum is an outside hold requirement of 0.30 ns, which is written as an output delay of
-0.3 ns. The same figures apply to ``vin_*``, ``vout_*``, ``cfg_*``, ``stat_*`` and ``coef_*``, since all of
them are registered at both ends. Hold across the boundary is therefore fixed inside the partition, on the
input side after the pin and on the output side ahead of it, and the band needs no hold buffers at the
boundary. At the fast corner a pin register may need up to 0.5 ns of added delay, about one or two delay
cells for each of the 353 boundary bits, or 2 to 3% of the partition's cell area against the 10% limit.

The premise of short wires holds for the video and configuration bits that face their band register, but
not for the coefficient bus, the coefficient and status replies and the stream selects, which cross much of
the band to and from the register file in its middle. ``make budgets`` times the released top, a corner a
session on sign-off's scaled wires, and reports each interface's latest arrival after the partition's mean
clock and the share of the period that the top takes after an output (``scripts/partition_budgets.tcl``).
In run r18 at slow, ``coef_wdata`` reaches ``u_channel3`` 5.26 ns after its mean clock, video in 5.13 ns,
``vout_ready`` 3.17 ns and the configuration 2.50 ns, and the top takes 6.31 ns after ``coef_ack``, 6.74 ns
after the status and 5.43 ns after ``vin_ready``. The reset arrives 3.69 ns after, over its 3.5 ns budget.
The 100 MHz layouts still meet timing flat and at each level, because the partition's side of these paths is
a register at the pin, but the partition's budgets do not bound them. The 120 MHz grade takes its budgets
from the routed top instead.

Three partition inputs do not come from band registers:

.. list-table:: Other partition ports
   :header-rows: 1

   * - port
     - budget (ns)
     - derivation
   * - ``rst_core_n``, functional mode
     - -0.6 to 3.5
     - the top's synchronizer (clock-to-output and bypass mux 0.8 ns) and up to 3.6 mm of repeated wire
       (1.6 ns), plus 0.7 ns of skew between the top's and the partition's registers; the minimum is the
       fast clock-to-output less that skew
   * - ``rst_core_n``, shift mode
     - at most 10 ns, no hold
     - ``scan_mode`` bypasses the top's synchronizer, so the pin arrives unclocked
   * - ``scan_in``, ``scan_out``
     - -0.7 to 5.5
     - the top's 4.0 ns budget, up to 0.5 ns from the south edge to the partition, and 0.7 ns of skew

120 MHz grade
-------------

The grade runs ``clk_core`` at 8.333 ns, with the register port at 20 ns and shift at 40 ns as in the base.
It keeps the base's outlines, macro placement, partition placement, pins, power grid and spare scheme, and is
laid out again from synthesis at the faster clock from the base's sources. The partition's floorplan takes
the base's core height, so its starting utilization is 54.3% (378,085 um2 of cells with flops as scan
twins), against 54.0% in the base.

The grade's files lie apart from the base's, so that no stage input of the base changes. Make picks them
by variables whose defaults are the base's (``flow/g120.mk``).

.. list-table:: Files of the grade
   :header-rows: 1

   * - file
     - differs from the base in
   * - ``constraints/g120/scaler_channel.func.sdc``
     - period, port budgets from the routed top
   * - ``constraints/g120/scaler_channel.shift.sdc``
     - the functional mode's earliest arrivals on the partition's ports
   * - ``constraints/g120/scaler_engine.func.sdc``
     - period, crossing bounds of 8.333 ns, a 0.6 ns transition limit on data paths
   * - ``flow/g120/scaler_channel/``
     - core height, scan enable delay, port buffers in placement, setup repair that keeps buffers
   * - ``flow/g120/scaler_engine/``
     - scan enable delay, a finish stage that sizes up drivers over the transition limit

Partition budgets
~~~~~~~~~~~~~~~~~

The budgets come from the routed top at 8.333 ns (``make g120-budgets``). The top's share of a path floats
with the slack it has, so the first measurement, on a top with the base's budgets, was taken with margin,
and the long nets of the top were then held under a transition limit so that they get repeaters whether or
not their path is late. The earliest arrivals at the fast corner were all after the mean clock, so inputs
take a minimum of 0 and outputs -0.1 ns, in both modes.

.. list-table:: Partition budgets of the grade (ns), and the routed top of run r18
   :header-rows: 1

   * - interface
     - budget max
     - budget min
     - top, latest at slow
     - top, earliest at fast
   * - video in
     - 5.4
     - 0.0
     - 4.55
     - 0.15
   * - ``vin_ready``
     - 6.1
     - -0.1
     - 4.87
     - 0.21
   * - ``vout_ready``
     - 3.9
     - 0.0
     - 4.24
     - 0.13
   * - video out
     - 4.9
     - -0.1
     - 4.83
     - 0.11
   * - configuration
     - 3.1
     - 0.0
     - 2.05
     - 0.13
   * - status
     - 6.9
     - -0.1
     - 6.10
     - 0.15
   * - coefficient request and data
     - 6.1
     - 0.0
     - 4.81
     - 0.21
   * - coefficient reply
     - 6.5
     - -0.1
     - 5.56
     - 0.18
   * - ``rst_core_n``
     - 4.3
     - -0.2
     - 3.99
     - 0.40
   * - ``scan_in``
     - 5.2
     - 0.0
     - 4.81
     - 0.05
   * - ``scan_out``
     - 6.5
     - -0.1
     - 4.78
     - 0.20

For an output the figure is the share of the period that the top takes after the pin, which is what the
partition's output delay stands for. The partition then has 8.033 ns less the budget for its own side: 1.1 ns
from the status registers to their pins, which sit next to them. In run r18 ``vout_ready`` arrives 4.24 ns
after the mean clock, 0.34 ns over its budget, while the flat timing across both levels kept +0.650 ns at
slow (+0.560 ns in run r19 and +0.340 ns in run r21).

The reset is budgeted across both levels. Its latest arrival is the top's synchronizer and the repeated
net along the band, and its earliest is one fast-corner skew ahead of the mean clock, since the
synchronizer's last stage hangs on the same tree. The base's -0.6 ns had forced 1.84 ns of delay cells onto
the partition's reset tree, which then missed recovery at 8.333 ns; at -0.2 ns no delay cell is needed. The
scan chain ends take the top's measured share as well, which removed the window of -0.7 to 5.5 ns in which
setup and hold repair had worked against each other.

Top level
~~~~~~~~~

At 8.333 ns the top's slow paths were set by sizing, not logic: weak gates drove 300 fF or more across the
band. The grade's constraints limit the transition on every data path to 0.6 ns, and placement repair then
buffers those nets (1,075 buffers in 984 nets at placement in run r19). The flow repairs slew with a 20% margin
on nominal wires, while sign-off times the slow corner on 1.12 times their capacitance, so the finish stage
times the routed top on those scaled wires, sizes up the driver of each net with a pin over 95% of the limit,
and routes the nets of the resized cells again with every other cell locked. No region holds the read word
together: in run r18 the placer put the 32 ``held_rdata`` registers between x = 1,666 and 2,025 um, west of
the register port's channel at 2,159 um, and the 128 ``read_stage`` registers between 890 and 3,352 um, toward
their channels, and those paths met timing there.

The line store's read from the SRAM kept +0.647 ns at slow in the partition's sign-off run at 8.333 ns (run
r19, at ``u_line_store.bank_out[2][19]``), so the grade's clock tree takes the SRAMs' clocks with the rest and
spends no skew on them.

2x2 derivative
--------------

The 2x2 derivative fits the 100 MHz engine into a slot of at most 2,250 um wide and 3,400 um tall, with video
in on the slot's west side, the compositor on its east side, the register bus from the north and the core
clock at the southwest corner. The four partitions stand in two rows of two, and the top's band runs between
the rows across the whole core. The partition is the base's, taken as a hard macro from the base's own
build (its GDS, abstract and timing models are the same files, checked by digest), and the top is laid out
again from the base's synthesized netlist. Its files are its own (``flow/2x2/``, ``flow/2x2.mk``,
``signoff/scaler_engine_2x2.toml``), picked by make variables whose defaults leave every stage input of the
base and the grade as it was.

.. list-table:: Derivative dimensions
   :header-rows: 1

   * - dimension
     - value
     - derivation
   * - partition
     - 1,029.6 x 1,515.8 um
     - released abstract
   * - channel between the columns
     - 39.84 um
     - 40 um rounded down to the 0.48 um track grid
   * - band
     - 200.34 um, 53 rows
     - below
   * - ring margin
     - 40 um each side
     - as the base
   * - die
     - 2,179.68 x 3,315.06 um, 7.226 mm2
     - 2 x 40 + 2 x 1,029.6 + 39.84 wide, 2 x 40 + 2 x 1,515.78 + 200.34 tall, each side rounded up to the
       track and row grid; 4.4% less than the base's 7.558 mm2

The north row (``u_channel0`` west, ``u_channel1`` east) stands in R0 with its pins on its south edge, and the
south row (``u_channel2`` and ``u_channel3``) in MX, so its pins are on its north edge. Both rows face the
band. The columns line up, so the one channel between them runs the die's full height, carrying the register
port's wires from the north edge down to the band and the clock trunk up from the south.

Band
~~~~

The band's height comes from its cells. The base's routed top holds 218,211 um2 of cells in its band. At the
52% of the floorplan rule over the derivative's 2,099 um of core width that needs 199.9 um, so the band has
53 rows (200.34 um). The slot caps it at 3,400 - 2 x 40 - 2 x 1,515.78 = 288.4 um, or 76 rows.

Pin registers need less. Each partition's 353 pins span 928.3 um of its band-facing edge, and a north and a
south partition share each span. The base holds 404 to 480 band registers under each partition, so a column
needs about 900. At 63.5 um2 each (``sg13g2_sdfrbpq_1``) and 52% that is 109,900 um2, or 118 um of band under
the span.

Tracks need less again. The busiest cut in the base's band, at its middle channel, carries 526 horizontal
wires on Metal3 and Metal5, and the derivative's middle splits the channels two and two in the same way. With
every track used, 526 wires need 526 x 0.42 um / 2 layers = 110.5 um of band. The derivative's 53 rows give
477 tracks on each of the two layers.

.. list-table:: Band of the routed derivative, run r21
   :header-rows: 1
   :widths: 40 36 24

   * - figure
     - value
     - source
   * - band
     - 2,099.04 x 200.34 um, rows of 404,918 um2
     - final DEF
   * - cells in the band, spare cells included
     - 8,542 logic cells 79,572 um2, 2,017 registers 128,169 um2, 1,547 antenna cells 8,421 um2
     - final DEF
   * - utilization, logic and registers
     - 51.3% (53.4% with antenna cells); 49.4% under the west column, 50.9% in the channel, 49.3% under the
       east column
     - final DEF
   * - routed wire, share of track length in the band
     - Metal2 18.6%, Metal3 39.8%, Metal4 15.0%, Metal5 43.9%, TopMetal1 0.5%
     - final DEF
   * - wires across the band in the middle channel
     - 617 of 954 horizontal tracks (Metal3 252, Metal5 365)
     - final DEF
   * - partition pins and registers at them
     - 353 pins over 984.0 um each; 935 band registers at the west column's pins, 967 at the east column's
     - final DEF

The middle carries 617 wires, more than the 508 of release 1.1's base that the plan took as its bound (526 in
run r18's base), so the crossing count
does not carry over from the base's layout. The 954 tracks still leave more than a third free there. Another
369 cells stand outside the band, in the channel: the register port's repeaters, the clock trunk and the
spare clusters.

Clock
~~~~~

``clk_core`` enters at the southwest corner, below ``u_channel2``, 1,556 um below the band, and the top
routes nothing over a partition. Three ways up were weighed, at the slow corner and against the slot.

.. list-table:: Climb of the core clock from the corner
   :header-rows: 1
   :widths: 28 40 32

   * - way
     - cost
     - judged
   * - a plain channel west of the south row, holding the trunk's repeaters
     - 39.84 um more die width (2,219.5 um, 7.358 mm2)
     - fits the slot, but costs area for three buffers
   * - a wide wire in the west ring margin
     - no area; the 1,556 um climb and about 1,000 um along the band to the sinks' middle unbuffered
     - the measured 1,105 um run below arrives with 0.123 ns of slew; RC grows with the square of the
       length, so 2.6 mm would come to several times that at the root
   * - the channel between the columns, which the floorplan has anyway
     - no area
     - chosen

The tree builder puts its root buffer at the foot of the middle channel, at (1,083, 43) um, so the pin's own
wire runs 1,105 um east along the south ring margin, under the ring's TopMetal1 and TopMetal2. Three
buffers repeat the trunk up the channel into the band, 299, 709 and 701 um apart (run r21). From there an
``sg13g2_buf_4`` for each partition, about 600 um along the band, drives its clock pin, through an
``sg13g2_buf_16`` of delay beside the pin for the east column's two partitions.

.. list-table:: Trunk from the corner pin, slow corner, run r21 (``make clock-climb-2x2``)
   :header-rows: 1

   * - stage
     - place (um)
     - wire from the stage before
     - slew at its input
     - arrival
   * - ``clkbuf_0_clk_core``
     - 1,083, 43
     - 1,105 um
     - 0.123 ns
     - 0.088 ns
   * - ``clkbuf_1_0_0_clk_core``
     - 1,102, 323
     - 299 um
     - 0.040 ns
     - 0.250 ns
   * - ``clkbuf_2_0_0_clk_core``
     - 1,073, 1,003
     - 709 um
     - 0.086 ns
     - 0.410 ns
   * - ``clkbuf_3_0__f_clk_core``
     - 1,097, 1,680
     - 701 um
     - 0.097 ns
     - 0.604 ns
   * - pin drivers (``clkbuf_leaf_0`` to ``_3``)
     - 554 to 1,625, 1,567 or 1,752
     - 599 to 656 um
     - 0.141 to 0.148 ns
     - 0.835 to 0.843 ns
   * - delay buffers of ``u_channel1`` and ``u_channel3``
     - 1,629 or 1,641, 1,749 or 1,570
     - 7 to 24 um
     - 0.057 to 0.062 ns
     - 1.055 to 1.062 ns
   * - partition clock pins
     - 555 or 1,624, at the band's edges
     - 8 to 31 um
     - 0.036 to 0.080 ns
     - 1.065 to 1.188 ns

The trunk reaches the partition pins 1.065 to 1.188 ns after the corner pin at slow. In run r21 the clock
step's balance against the band's registers put an ``sg13g2_buf_16`` of delay in front of the east column's
two partitions only, and the derivative's clock script puts that cell on the band side of the pin (north of
it for the south row). The west column's pins then arrive 0.11 to 0.12 ns before the east column's, and the
skew over every register of the engine, 0.392 ns at slow, stays under its limit. Insertion and skew over every register of
the engine are in the README's table and in the release notes' targets of the 2x2 derivative.

Pins
~~~~

.. list-table:: Derivative pins
   :header-rows: 1

   * - ports
     - edge
     - position
   * - ``clk_core``
     - south
     - southwest corner, in the ring margin west of ``u_channel2`` (x = 20.16 um)
   * - ``vin*``
     - west
     - level with the band, above the controls
   * - ``rst_core_n``, ``rst_reg_n``, ``scan_en``, ``scan_mode``, every chain
     - west
     - level with the band, within its lowest 44 um, below video in
   * - ``vout*``
     - east
     - level with the band
   * - ``reg_*``, ``clk_reg``
     - north
     - over the channel between the columns, 84 pins in 39.84 um

Power
~~~~~

The grid is the base's: rails in the band and channels, TopMetal1 stripes every 75.6 um, TopMetal2 strap pairs
every 108 um across the die, and the partitions joined from TopMetal2 onto their own TopMetal1 pins, which an
MX partition brings up mirrored. The die's 30 strap pairs end on the ring's west and east sides, and each rail
is fed where its straps cross its own ring (60 points a rail), as ``scripts/feed_points.py`` reads them from the
routed DEF into ``signoff/scaler_engine_2x2.power.toml``. The straps run 2.1 mm from feed to feed against the
base's 4.3 mm, so the top's static drop falls from 0.677% to 0.250% (run r21).

Partition budgets
~~~~~~~~~~~~~~~~~

The partition keeps its released budgets. The derivative's routed top gives these arrivals at the partition's
pins (``make budgets-2x2``, beside ``make budgets`` on the base), and the flat timing across both levels is the
check that the two levels add up.

.. list-table:: Partition pin arrivals after the mean clock, base (run r18) and derivative (run r19), ns
   :header-rows: 1

   * - interface
     - base, latest at slow
     - 2x2, latest at slow
     - base, earliest at fast
     - 2x2, earliest at fast
   * - video in
     - 5.13
     - 1.34
     - 0.20
     - 0.12
   * - ``vin_ready`` (top's share)
     - 5.43
     - 4.50
     - 0.12
     - 0.18
   * - ``vout_ready``
     - 3.17
     - 1.17
     - 0.18
     - 0.18
   * - video out (top's share)
     - 5.65
     - 2.37
     - 0.05
     - 0.07
   * - configuration
     - 2.50
     - 1.40
     - 0.18
     - 0.11
   * - status (top's share)
     - 6.74
     - 5.80
     - 0.05
     - 0.10
   * - coefficient request and data
     - 5.26
     - 2.80
     - 0.22
     - 0.22
   * - coefficient reply (top's share)
     - 6.31
     - 4.21
     - 0.08
     - 0.11
   * - ``rst_core_n``
     - 3.69
     - 3.88
     - 1.09
     - 0.79
   * - ``scan_in``
     - 4.94
     - 5.56
     - 0.11
     - 0.14
   * - ``scan_out`` (top's share)
     - 3.94
     - 5.77
     - 0.05
     - 0.17

Every video, configuration and coefficient path is shorter than in the base, since no partition lies more
than one column from the register file in the middle. The scan chains are longer, because every chain now
starts and ends on the west edge. In run r19 ``scan_in`` into ``u_channel3`` arrives at 5.56 ns and the top
takes 5.77 ns after its ``scan_out``, both over the partition's -0.7 to 5.5 ns, while the flat timing across
both levels keeps +0.740 ns at slow. The reset is over its 3.5 ns budget in both, at 3.69 ns in the base and
3.88 ns here.

Crossings
---------

The only paths between ``clk_reg`` and ``clk_core`` are the request and acknowledge synchronizers with
their held words. Each direction is bounded by a maximum delay of 10 ns (one core period) without clock
latency, with its hold check removed. The synchronizer leaves the held word two core cycles to settle, so
one period bounds the skew between the word and its synchronized request. Each reset pin has one
synchronizer, on its own clock, and the core reset clears nothing on ``clk_reg``, whose side sees it only
through the acknowledge synchronizer. The reset pins are bounded the same way as the crossings.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed partition or top to this plan: utilization, keep-outs, pin
edges, macro orientation and arrangement, the scan chains, routing layers and TopMetal2 spacing. At a top,
``clk_core`` must lie within 100 um of the southwest corner in both coordinates (``make
check-floorplan-clock-fails`` sees the check fail on a base top whose pin was moved up the west edge). The
2x2 derivative's settings name its two rows, and the check then holds it to its own arrangement: the die in
the slot, R0 above and MX below with the columns aligned, a channel of at most 40 um, the band between the
rows, and each interface on its own edge within the band or the channel. It fails
above 60% utilization, which leaves placement repair room to add cells to the start (the partition of run
r19 went from 54.0% to 59.3%), while beyond 60% too little room is left for the clock tree and hold repair
to route. The partition of run r21, with the chroma engine, starts at 62.5% and is placed at 68.2%, so
the check fails on it; that miss stands in ``signoff/pending`` as ``floorplan_channel``, and the partition
still routed to no router marker. A chain must run from each
``scan_in`` bit to the matching ``scan_out`` through scan flops and buffers only, every flop on the chain's
clock, and must not end on a synchronizer's first stage. ``scripts/check_withdrawn.sh`` fails on any
netlist or GDS that still holds ``RM_IHPSG13_1P_1024x64_c2_bm_bist``.
