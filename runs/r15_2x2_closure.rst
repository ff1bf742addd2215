r15: closing the 2x2 derivative
===============================

The derivative lays the base's top netlist out again with the four released
partitions in two rows of two, for a slot of 2,250 x 3,400 um. These runs took
it from the first floorplan to a top that the sign-off command passes, with
every own check of the derivative passing. The top's flow took under a minute
from floorplan to GDS, so each layout was judged whole: the sign-off command's
full run (about 20 minutes at 8 threads) and the own checks
(``make own-checks-2x2``). The partition is release 1.2's, unchanged, from the
same build (``build/`` linked to a copy of run r14's folder).

Runs
----

==  ============================================  ==================  ==============================================
#   change                                        top, flow           sign-off and own checks
==  ============================================  ==================  ==============================================
1   53-row band, south row MX, spares in the      +1.163 / +0.106     sign-off: 30 checks pass, ``record`` fails (no
    band and the register port's channel at                           row yet); own: all pass but the spare check,
    240 um                                                            1,640 um from the trunk's root buffer
2   spares down the south channel too, at         +0.704 / +0.129     own spare check: 214.3 um in the band's
    240 um                                                            corners; not signed off
3   the band's spares at 204 um, the channels'    +1.212 / +0.077     sign-off: 30 checks pass, ``record`` fails (no
    at 320 um                                                         row yet); own: all pass, spare reach 199.1 um
==  ============================================  ==================  ==============================================

Slacks are the flow's own worst setup at slow and hold at fast, in ns, after
routing. Run 3's layout is the one that the release run r16 rebuilt: its
``final.def`` is byte-identical (sha256 ``65ef4a63...``), and its merged GDS
has the same size and differs only in the write times that GDS records
carry.

Causes and fixes
----------------

*Run 1.* The floorplan, pins, grid and stage scripts worked on the first
layout. The tree builder put the core clock's root buffer at the foot of the
channel between the south partitions, 1,105 um east of the corner pin along
the ring margin, and repeated the trunk up that channel, which the floorplan
has for the register port anyway (floorplan document, "2x2 derivative").
Those three buffers are the only cells in the south channel, and no spare
cluster stood there, so the spare check failed with every kind 1,613 to
1,640 um from ``clkbuf_0_clk_core``.

*Run 2.* With clusters down the south channel at the base's 240 um pitch, the
check then found the band itself short: every kind 210 to 214 um from the
band's top and bottom rows midway between clusters. The base's band is 151 um
tall, so one line of clusters every 240 um reaches it; the derivative's is
200 um, and 120 um along plus 100 um across is more than 200.

*Run 3.* The band's clusters now stand 204 um apart (11 of them, one line),
the largest pitch that keeps one line in a band of 200.34 um. The channels,
40 um wide, take clusters every 320 um (five in each), numbered after the
band's. The largest reach is 199.1 um (``tiehi``), and the spares take 3.01%
of the top's logic area. That is above the 2% aimed at, because the
derivative's top has fewer cells than the base's to carry the same reach over
two channels of 1.5 mm each.

Before and after
----------------

=================================  ====================  ====================
figure                             run 1                 run 3
=================================  ====================  ====================
setup, slow, sign-off              +1.378 ns             +1.581 ns
hold, fast, sign-off               +0.101 ns             +0.088 ns
setup and hold, flat               +1.240 / +0.070 ns    +1.430 / +0.070 ns
insertion and skew, slow           2.576 / 0.292 ns      2.513 / 0.333 ns
insertion and skew, fast           1.119 / 0.131 ns      1.060 / 0.132 ns
top cell area                      215,672 um2           217,374 um2
power on the workload              144.3 mW              144.7 mW
spare clusters, share, reach       16, 2.29%, 1,640 um   21, 3.01%, 199.1 um
top's static drop                  0.243%                0.243%
hold buffers, top                  0.64%                 0.55%
=================================  ====================  ====================

In run 3 the top's worst setup at slow is the scan chain into
``u_channel3`` (``scan_in[17]`` at +1.754 ns) and out of it
(``scan_out[15]``, +1.581 ns), since every chain now starts and ends on the
west edge. The register read into ``held_rdata``, the base's worst path, had
+1.378 ns in run 1. The worst hold at fast is a register-file write stage
(+0.088 ns).

Checks seen failing
-------------------

Each check that this release added was run once on a bad input:

* ``scripts/feed_points.py``: the base's feed points against the
  derivative's DEF, 44 of each rail's 60 points missing and 16 not on the
  layout (``make check-feed-points-fails``).
* ``scripts/check_floorplan.tcl``: the base's top with ``clk_core`` moved
  to y = 800 um on the west edge (``make check-floorplan-clock-fails``); the
  derivative's check on the base's DEF (slot, pins, band and rows fail); the
  base's check on the derivative's DEF.
* ``scripts/merged_partitions.py``: the derivative's GDS against a copy of
  its DEF with ``u_channel2`` turned to R0 (``make check-merged-fails``).
* ``scripts/partition_files.py``: the grade's configuration, which names other
  partition files, and a digest list with every digest changed.
* ``scripts/clock_climb.tcl``: an unknown corner, and the partition's own DEF
  in place of a top's, which stops the session with an error.
* ``scripts/band_utilization.tcl``: a placed DEF with no routed wire in the
  band, and a missing DEF.
* The derivative's flat timing, clock tree and IR sum, run with the base's
  top sign-off run in the place of the derivative's (a folder
  ``scaler_engine_2x2`` holding the base's run): flat timing and the IR sum
  fail on the report's name, and the clock tree finds no figures.
* The spare check failed runs 1 and 2, as above.

The kit's extra DRC rules on the derivative's top
-------------------------------------------------

The extra rules ran once to an end on run 3's top (the command of ``make
drc-extra-2x2``, ``signoff/scaler_engine_2x2_extra_rules.toml`` with ``--only
drc`` at one thread, ``final.gds`` sha256 ``24fd17a5...``, the top that the
release run r16 rebuilt), beside the run's own sign-off.

::

    PASS  drc          3 of 3 items passed, 1102 s
            note: black boxes, not checked inside: scaler_channel (passed in build/signoff/scaler_channel/report.json)
    Elapsed (wall clock) time (h:mm:ss or m:ss): 18:22.79
    Maximum resident set size (kbytes): 2157044

It took 18 minutes 23 seconds and 2.2 GB, the extra rules 747 s of it, and
the command counted no violation (862 rules). The extra deck's own report is
empty. The back-end report holds one ``M2.b`` marker at 1,112.3 x 2,219.0 um,
inside an SRAM of ``u_channel1``, of the kind that record r08 finds inside
the kit's SRAMs on every top; it lies inside a partition's outline, which the
command does not count. The top is smaller than the base's, so the rules took
about half the base's 35 minutes.

The stricter antenna deck
-------------------------

The place-and-route notes give a stricter copy of the kit's antenna deck,
which does not let a diode that only a higher metal joins excuse a gate. A
copy made that way (outside the project, from the kit's ``antenna.drc``) ran
on run 3's merged top GDS with KLayout in 7 minutes 45 seconds (2.1 GB) and
wrote no marker. On a copy of the same GDS with the top's 1,555 antenna cells
taken out it wrote 654 markers (``Ant.b`` on Metal3 to TopMetal2), so the
deck does see unprotected gates on this top. It is not one of the project's
checks and is not part of ``make signoff``.
