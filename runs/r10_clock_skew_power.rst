r10: release 1.1 clock skew and power, broken down
===================================================

Release 1.1 added the spare clusters, and with them the core clock's skew from
the corner pin grew from 0.271 ns to 0.429 ns at slow (own clock check, r06
run 2 and r09 run 2) and the engine's power on the workload from 142.5 mW to
146.6 mW. This record finds which sinks set both ends of the skew and splits
the power growth into its parts. Nothing in the layout changed.

What was run
------------

``scripts/clock_sinks.tcl`` loads the engine flat, as the clock check does
(both levels' final netlists, sign-off's parasitics, the same derates and the
late rising arrival at both ends). It walks the core clock's tree from the
``clk_core`` pin, places every sink from the final DEFs, and lists the sinks
by kind and place, the ten earliest and latest registers and the tree path to
each end. It then sums sign-off's own instance power tables (typical corner,
workload run) by group at each level, and the part of each group that clocks
the spare flops. It ran on two builds:

* release 1.0, the layout of record r08 (commit ``e7d6da1``, top
  ``final.def`` sha256 ``f5a6b49f...``, partition ``363b89a8...``);
* release 1.1, r09 run 2 (commit ``975d733``, top ``5d34127a...``,
  partition ``34f505be...``).

With ``REL`` the build folder of each release and ``PNR`` the place-and-route
command of the tools make include, each run was::

    FLAT_CORNERS=slow PLATFORM_DIR=$REL/platform \
      ENGINE_NETLIST=$REL/scaler_engine/final.v CHANNEL_NETLIST=$REL/scaler_channel/final.v \
      ENGINE_SPEF_SLOW=$REL/signoff/scaler_engine/parasitics/slow_1p08V_125C.spef \
      CHANNEL_SPEF_SLOW=$REL/signoff/scaler_channel/parasitics/slow_1p08V_125C.spef \
      ENGINE_DEF=$REL/scaler_engine/final.def CHANNEL_DEF=$REL/scaler_channel/final.def \
      ENGINE_POWER=$REL/signoff/scaler_engine/power/instances.tsv \
      CHANNEL_POWER=$REL/signoff/scaler_channel/power/instances.tsv \
      SINKS_CSV=sinks_slow.csv \
      $PNR -threads 4 -no_splash -no_init -exit -log clock_sinks_slow.log scripts/clock_sinks.tcl

It was run again with ``FLAT_CORNERS=fast`` and the fast parasitics, and at
slow with the flow's own parasitics in place of sign-off's
(``ENGINE_SPEF_SLOW=$REL/scaler_engine/final.spef``,
``CHANNEL_SPEF_SLOW=$REL/scaler_channel/views/final_slow_1p08V_125C.spef``).
A run takes about 3 s. Each run repeats the clock check's figures exactly:

::

    clock_sinks: slow insertion 2.880 ns, skew 0.271 ns over 15332 registers
    clock_sinks: slow insertion 2.917 ns, skew 0.429 ns over 15638 registers
    clock_sinks: fast insertion 1.250 ns, skew 0.145 ns over 15332 registers
    clock_sinks: fast insertion 1.306 ns, skew 0.180 ns over 15638 registers

The script stops when the tree does not reach every clock pin of
``clk_core``, when a loaded tree net has no parasitics, when a sink has no
place in the DEFs, or when a tree cell is missing from a power table. It was
seen to stop on the 1.1 netlist with the 1.0 partition DEF
(``u_channel0/spare00_sdfrbpq_0 has no place in the layouts``) and with the
1.0 partition power table (``clock tree cell u_channel0/clkbuf_2_2__f_clk_core
is not in ...``). It also stops when run in OpenROAD's own timer, where this
hierarchical read leaves the partition wires and the ``clk_core`` net without
parasitics (``the clock net driven by clk_core has no parasitics``).

The ends of the skew
--------------------

Both ends are ordinary flops in both releases. No spare flop, SRAM or sink of
the register port's channel sets either end. Locations are cell centres in
the engine, in um.

.. list-table::
   :header-rows: 1
   :widths: 8 9 43 7 21 12

   * - Release
     - End
     - Sink
     - Kind
     - Place, location
     - Arrival
   * - 1.0
     - earliest
     - ``u_channel0/u_chan_input.in_frame[1]$_DFFE_PN0P_`` (one of three at
       2.609 ns)
     - flop
     - u_channel0, (271.4, 421.5)
     - 2.609 ns
   * - 1.0
     - latest
     - ``u_reg_file.g_channel[3].peak[5]$_DFF_PP0_``
     - flop
     - band, (3537.8, 179.5)
     - 2.880 ns
   * - 1.1
     - earliest
     - ``u_channel3/u_horiz_filter.hpix_luma[8]$_DFFE_PP_``
     - flop
     - u_channel3, (4178.2, 1203.9)
     - 2.488 ns
   * - 1.1
     - latest
     - ``u_reg_crossing.held_rdata[5]$_DFFE_PP_``
     - flop
     - band, (2187.1, 100.2)
     - 2.917 ns

In 1.0 the latest registers are channel 3's peaking registers in the band
(seven at 2.880 ns). In 1.1 they are nine registers of ``u_reg_file`` and
``u_reg_crossing`` at the foot of the register port's channel, at 2.917 ns.
The sinks by kind and place, at slow:

==================================  ===============  ===============
Sinks                               1.0              1.1
==================================  ===============  ===============
partition clock pins (4)            1.127-1.223 ns   1.117-1.229 ns
SRAM clock pins (20, not judged)    2.465-2.631 ns   2.397-2.564 ns
partition flops                     2.609-2.843 ns   2.488-2.791 ns
partition spare flops (4 x 64)      none             2.539-2.776 ns
band flops                          2.619-2.880 ns   2.705-2.917 ns
band spare flops (36)               none             2.722-2.889 ns
register channel spare flops (14)   none             2.660-2.717 ns
==================================  ===============  ===============

The spare flops of the register port's channel are the top's earliest sinks,
still 0.17 ns after the earliest partition register.

How the skew grew
-----------------

With the latest register in the band, the skew splits into four terms: the
band's tail above its mean, the band's mean against the partitions' latest
registers, the spread between the partitions, and the spread inside the
partition that holds the earliest register. The terms are sums over the
script's sink lists (spare flops included):

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 15 15

   * - Term at slow (ns)
     - 1.0
     - 1.1
     - change
     - 1.0, flow parasitics
     - 1.1, flow parasitics
   * - band's latest above the band's mean
     - 0.096
     - 0.115
     - +0.019
     - 0.087
     - 0.100
   * - band's mean above the mean of the partitions' latest registers
     - -0.029
     - +0.052
     - +0.081
     - -0.013
     - -0.010
   * - that mean above the latest register of the earliest partition
     - 0.043
     - 0.051
     - +0.008
     - 0.043
     - 0.059
   * - spread inside that partition (u_channel0 in 1.0, u_channel3 in 1.1)
     - 0.162
     - 0.211
     - +0.049
     - 0.161
     - 0.200
   * - skew
     - 0.271
     - 0.429
     - +0.158
     - 0.278
     - 0.349

Inside the partition. The partition's tree was built anew around its 64
spare flops (801 to 874 tree buffers and 131.5 to 135.6 mm of tree wire in
the partition's tree stage) and came out one cell shallower. In 1.0, 3,232 of
3,368 registers sit behind 9 cells from the pin, in 1.1 3,418 of 3,432 behind
8, so the registers arrive about 0.08 ns sooner after the pin (latest
1.643 ns against 1.562 ns in ``u_channel0``). The six registers of clock gate
``clockgate$_282`` (``u_horiz_filter.hpix_luma[7:9]`` and
``hpix_chroma[0:2]``, near the partition's east edge and spread over 1,000 um
of its height) hang one cell shallower still. They arrive 1.351 ns after the pin,
0.05 ns before any other register. In 1.0 the same gate stood a level deeper
and its registers came later than most (1.571 ns). The path to the earliest register:

::

    clock_sinks: slow   1.126 ns at A      sg13g2_buf_16     u_channel3       ( 3721.7,  258.9)  u_channel3/clkbuf_0_clk_core
    clock_sinks: slow   1.304 ns at A      sg13g2_buf_16     u_channel3       ( 4143.6,  716.3)  u_channel3/clkbuf_1_0_0_clk_core
    clock_sinks: slow   1.525 ns at A      sg13g2_buf_16     u_channel3       ( 4114.3, 1290.9)  u_channel3/clkbuf_2_2__f_clk_core
    clock_sinks: slow   1.682 ns at A      sg13g2_buf_16     u_channel3       ( 4087.4, 1298.4)  u_channel3/clkbuf_leaf_7_clk_core
    clock_sinks: slow   1.862 ns at CLK    sg13g2_slgcp_1    u_channel3       ( 4203.1, 1086.8)  u_channel3/clockgate$_282
    clock_sinks: slow   2.125 ns at A      sg13g2_buf_16     u_channel3       ( 4198.8, 1060.3)  u_channel3/clkbuf_0__00609_
    clock_sinks: slow   2.341 ns at A      sg13g2_buf_16     u_channel3       ( 4191.1, 1445.9)  u_channel3/clkbuf_leaf_0__00609_
    clock_sinks: slow   2.488 ns at CLK    sg13g2_sdfrbpq_1  u_channel3       ( 4178.2, 1203.9)  u_channel3/u_horiz_filter.hpix_luma[8]$_DFFE_PP_

Without those six registers the partition's own spread is 0.161 ns, as in
1.0, and the engine's skew would be 0.379 ns.

The band against the partitions. The top's flow balances the band's mean
against each partition's latest register, as the partition's timing model
gives it, on the flow's own extraction after routing. On those parasitics the
balance held equally in both releases (-0.013 and -0.010 ns). Sign-off moves
it. The partition's slow model is written from wires scaled to sign-off's
1.12, while the top's own wires are timed in the flow at the nominal
extraction, so sign-off delays the band, behind 11 to 14 top cells, more than
it delays the partitions' registers, behind 4 to 6. From the flow's
parasitics to sign-off's, the band's mean moved by +0.106 ns in 1.1 and the
partitions' latest registers by +0.044 ns. In 1.0 the band moved only
+0.028 ns against +0.045 ns, because one trunk net hid the difference. Net
``clknet_6_0_0_clk_core``, which carries the clock to every band register,
came out of the flow's extraction at 0.187 pF against 0.094 pF at sign-off,
so the flow timed the stages under it 0.024 to 0.039 ns slower than sign-off
does. The 1.1 top has no such net (no stage more than 6 ps slower in the
flow). The +0.081 ns of this term is thus a bias of the balance that applies
to any rebuild of the top, which 1.0 happened to hide.

The band's own tail grew by 0.019 ns and the spread between the partition
pins by 0.008 ns. At fast the skew went from 0.145 to 0.180 ns. There the 1.1
earliest register is the same ``hpix_luma[8]``, in ``u_channel1`` (1.126 ns),
and the latest is in the band (``u_reg_file.g_channel[0].h_step_inv[0]``,
1.305 ns). In 1.0 the fast ends were a band register (1.106 ns) and a
partition register (1.248 ns).

The spare flops set neither end. Their part in the growth runs through the
trees that were rebuilt around them at both levels, and this record cannot
tell it from the tree builder's other choices without a rebuild.

Power
-----

The script's groups give sign-off's figures exactly (partition: clock tree
7.5408 mW over 1,216 cells, spare and other registers 8.7195 mW, SRAMs
13.1371 mW, other logic 4.1904 mW; engine 146.5870 mW). The growth of
4.089 mW is 1.1 minus 1.0 for each group:

.. list-table::
   :header-rows: 1
   :widths: 48 13 13 13 13

   * - Part of the growth (mW, typical, workload)
     - Partition (each)
     - Four partitions
     - Top
     - Engine
   * - spare flops (64 and 50), clock pin power
     - 0.286
     - 1.144
     - 0.220
     - 1.364
   * - tree cells that clock spare flops alone (17 and 17), with their wires
     - 0.139
     - 0.556
     - 0.111
     - 0.667
   * - spare clock pins on tree nets shared with other sinks (40 and 38)
     - 0.022
     - 0.086
     - 0.019
     - 0.106
   * - **spare flops' clock, together**
     - 0.447
     - 1.787
     - 0.350
     - 2.137 (52%)
   * - rest of the clock trees' change
     - 0.349
     - 1.398
     - 0.033
     - 1.430 (35%)
   * - other registers
     - 0.026
     - 0.102
     - 0.026
     - 0.128
   * - SRAMs
     - 0.004
     - 0.017
     - none
     - 0.017
   * - other logic, spare gates included
     - 0.079
     - 0.318
     - 0.060
     - 0.378
   * - **growth**
     - 0.905
     - 3.620
     - 0.468
     - 4.089

::

    clock_sinks: power partition spare clock, mW: 64 spare flops 0.2860, 17 tree cells that clock only spare flops 0.1391, 40 spare clock pins on shared nets 0.0216; together 0.4468
    clock_sinks: power top spare clock, mW: 50 spare flops 0.2201, 17 tree cells that clock only spare flops 0.1107, 38 spare clock pins on shared nets 0.0191; together 0.3499
    clock_sinks: power engine 146.5870 mW (4 partitions and the top), spare clock 2.1369 mW (1.5%) at 1.20 V and 100 MHz

Each spare flop draws 4.4 to 4.5 uW, all of it internal power from its
clock, since its data pin is tied low and its output stays low. The shared nets
are counted by pin capacitance alone (2.94 fF at each flop's ``CLK`` in the
typical library). The wire that reaches a spare flop on a shared net is in
the next row, which holds the rest of the trees' change against 1.0. At the
partition that is 73 more tree cells, of which 17 clock spare flops alone. At
the top the buffers that delay the partitions' clock pins went from 3 to 6
(+0.055 mW), the rest of the core clock's tree added 0.028 mW beside the
spare share, and the register clock's tree took 0.050 mW less. The spare flops' clock is
thus at least 2.14 mW of the 4.09 mW, and at most 3.57 mW (87%) if all of
the trees' change is counted to them.

The four partitions carry 3.62 mW of the growth (89%) and the top 0.47 mW.
What is left beside the clock, 0.52 mW, is mostly switching in the other
logic and on the other registers' outputs. The partition's signal wiring grew
by 2.8% (r09) and its utilization from 61.2% to 62.6%, and this was not
broken down further.

Not checked
-----------

* No layout was rebuilt, so it is not known how much of the trees' rebuild,
  and of the shallower place of ``clockgate$_282``, the spare flops caused.
* Run 1 of r09 (top spare pitch 250 um, skew 0.549 ns) was not kept, so its
  ends were not read.
* Why the flow's extraction gave ``clknet_6_0_0_clk_core`` twice sign-off's
  capacitance on 1.0 was not found.
* The power is sign-off's typical tables as they stand, on the workload's
  activity without glitches. It was not recomputed, and the wire on shared
  tree nets was not split between sinks.
* The clock check itself has no guard against unannotated wires. Run in
  OpenROAD's own timer, which its usage line names, it gave insertion 1.978 ns
  and skew 0.775 ns on the 1.1 layout, a failure from missing wires. The
  signed-off figures come from the router's timer (``PNR_RUN``), which reads
  every wire.
