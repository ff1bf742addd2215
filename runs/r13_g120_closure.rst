r13: closing the 120 MHz grade
==============================

The grade lays release 1.2's RTL out again at an 8.333 ns core clock. These
runs took it from a first synthesis at that clock to layouts that the
sign-off command passes at both levels. Each layout took about a minute a
level, so every idea was judged on a routed layout and its sign-off timing
(``--only slack,electrical,clocks,sdc,constrained,exceptions``) before a whole
run.

Starting point
--------------

Release 1.2's own top, timed with the grade's constraints in the open timer
on sign-off's scaled wires, missed the partitions' reset pin by 0.281 ns
(``u_core_reset.stage2`` to ``u_channel3/rst_core_n``, 3.39 ns of recovery arc
in the partition's model, of which 1.84 ns are delay cells that the -0.6 ns
reset minimum forced), and kept +0.699 ns on the scan chain into
``u_channel3``. The arrivals at the partition pins, against the partition's
mean clock (``make budgets`` on release 1.2), showed that the top does not
keep the base's short-wire premise (floorplan document, "Port budgets").

Runs
----

==  =============================================  =================  =================  ===================================
#   change                                         partition, flow    top, flow          sign-off
==  =============================================  =================  =================  ===================================
1   synthesis and layout at 8.333 ns, base         -0.018 / +0.000    n/a                n/a
    budgets
2   base outline; reset minimum -0.2 ns; scan      +0.373 / +0.074    +0.056 / +0.143    partition: shift hold -0.609 ns at
    ends 5.0 and 4.5 ns with minimum 0                                                   ``scan_in[3]``, 2 ports unbuffered
3   budgets from run 2's top                       +0.426 / +0.090    -0.050 / +0.146    partition: 19 ports unbuffered,
                                                                                         shift hold -0.208 ns on ``vin_data``
4   port buffers kept; shift minimums as in        +0.519 / +0.084    +0.613 / +0.143    partition whole run: all 29 checks
    func; top's flow scan enable at the edge                                             but record pass, +0.490 / +0.063
5   output budgets from run 4's top (trial)        +0.242 / +0.056    +0.093 / +0.135    top's shares over the new budgets
6   0.6 ns data-path transition limit at the top,  +0.072 / +0.080    +0.744 / +0.126    top's shares under the budgets but
    budgets over runs 2, 4 and 5 (trial)                                                 the reset's, 4.004 against 4.0 ns
7   reset budget 4.3 ns                            +0.145 / +0.072    +0.536 / +0.118    top: 1 pin 1.8 ps over the slew
                                                                                         limit
8   finish stage sizes up drivers over 95% of      as run 7           as run 7           both levels pass whole runs
    the limit on sign-off's wires
9   pins where the base's floorplans put them      +0.135 / +0.088    +0.628 / +0.103    release run r14
    (trial, then the release run)
==  =============================================  =================  =================  ===================================

Slacks are the flow's own worst setup at slow and hold at fast, in ns.
Runs 5 and 6 were built in a scratch folder and not signed off.

Causes and fixes
----------------

*Runs 1 and 2.* The partition's floorplan sized its core from the cells at
52%, so the faster synthesis gave a die 3.78 um shorter than the base's. The
grade's floorplan takes the base's core height instead (51.6% at the start).
The base's scan budgets, -0.7 to 5.5 ns, leave a window in which setup and
hold repair work against each other at 8.333 ns: run 1 ended 18 ps short on
``scan_in[1]``, and its routed repair, faced with a miss under 4% of the
period, also moved register clocks, which spread the partition's register
arrivals from 0.126 ns after the tree to 0.587 ns. Run 2 took the top's
share as the scan budgets, and the reset's minimum from the fast skew.
Sign-off then failed shift hold, because the grade's functional minimum was 0
while the shift constraints kept -0.7 ns, and found two scan outputs driven
straight from a flop.

*Run 3.* The budgets came from run 2's routed top
(``scripts/partition_budgets.tcl``). At the grade's minimums few ports get a
hold cell, and in the base it was those hold cells that stood as port
buffers: 19 ports met logic directly. The shift constraints still held band
inputs at -0.3 ns, which the flow no longer repaired. The top's flow missed by
50 ps on ``scan_en`` into the partitions, which sign-off holds at 0 in the
functional mode and times at 40 ns in shift.

*Run 4.* The grade's placement buffers every port, its setup repair keeps
buffers (``-skip_buffer_removal``, in the routed repair too), its shift
constraints take the functional mode's earliest arrivals, and its top times the
freed scan enable from the clock edge. The partition's whole sign-off run
passed every check but ``record`` (no row yet): setup +0.490 ns, hold +0.063
ns, 480 Mpixel/s, latency 20 cycles in one and two streams, 40.0 mW.

*Runs 5 and 6.* The top's share of a path floats with its slack, because the
top repairs only the paths that miss. With run 4's partition the top took
6.85 ns of ``coef_wdata`` and 6.93 ns after ``coef_ack``, over the budgets just
raised. A transition limit of 0.6 ns on the top's data paths puts repeaters
on the long band nets whatever their slack: ``coef_wdata`` fell to 4.44 ns
and video in from 5.33 to 3.84 ns. The routed top's cells grew from
231,155 um2 (run 3) to 275,324 um2 (run 7), 19% more, most of it repeaters. The outputs' shares are the top's
logic after the pin (the read word, the stream router), which stay near 5 to
6 ns.

*Runs 7 and 8.* The reset's latest arrival went to 4.3 ns. Sign-off found one
pin 1.8 ps over the 0.6 ns limit (``load_slew11509/A``, driven by an
``inv_4`` over a long net): the flow repairs slew with a 20% margin, but on
nominal wires. The grade's finish stage reads the routed top on sign-off's
scaled wires, sized up the two drivers over 95% of the limit (``inv_4`` to
``inv_8``, ``buf_4`` to ``buf_8``), legalized them with every other cell
locked, and routed their four nets again: 0 pins over the limit after the
round, 0 router markers, and the one antenna marker that the routed
database already reads in a new session (``net6232``, ``scan_in[9]`` into
``u_channel2``, cumulative ratio 202.6 against 200) unchanged. The sign-off
command's antenna check passes on that layout.

*Run 9.* Until run 8 the grade placed its pins as the base's floorplan scripts
do, by group regions along each edge and by the netlist within a group, so 288
of the partition's 353 signal pins and 278 of the top's 327 stood elsewhere
than in the base (``cfg_abort`` 63 um east). The grade's floorplans now place
every signal pin on the shape that the base's floorplan DEF gives it, and fail
if one stands elsewhere. The partition's abstract then has the base's pin
shapes, and the top's shares of the budgets stayed inside them (largest: the
status outputs at 5.96 against 6.9 ns).

Run 8's layouts passed both whole runs of the sign-off command (SIGNOFF PASS
at both levels, the partition at +0.219 ns setup and +0.068 ns hold, the top
at +0.752 and +0.110 ns, 174.6 mW), which the release run r14 repeats on run
9's layouts.

Path classes that remain
------------------------

In the release run r14, on run 9's layouts, the partition's worst setup
endpoints at slow are its status registers into the ``stat_*`` outputs
against their 6.9 ns budget (+0.238 ns), then the reset's recovery into the
vertical filter (+0.410 ns). The read from the 512x64 SRAMs into ``bank_out``
kept +0.502 ns in that run's partition sign-off (corrected in release 1.4 from
the open timer's +0.497 ns on the same layout), so no skew was spent on the
SRAMs' clocks. The top's worst
setup at slow is the register read into ``held_rdata`` (+0.463 ns from
``u_reg_file.decode_program``), then video in into the router's input skid
stage (+0.627 ns); the base's coefficient paths along the band no longer
appear among them. Flat timing across both levels reads +0.460 ns.

Checks seen failing
-------------------

The own checks now name the sign-off runs and core period they read. On the
base's runs, ``make check-flat-timing CHECK_PERIOD=8.333`` failed with
"build/signoff/scaler_engine/report.json was run at a core period of 10.0 ns,
not 8.333 ns", and with ``CHECK_ENGINE_SDC`` set to the grade's constraints it
failed with "gives clk_core a period of 8.333000 ns, not the expected 10.0 ns".
``ir_total.py`` failed on the base's reports with the grade's period and with
the grade's names.

Not run
-------

The trial layouts of runs 4 and 5 had no DRC, LVS or whole sign-off run.
