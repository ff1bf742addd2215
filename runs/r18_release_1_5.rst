r18: release 1.5 from a clean checkout
======================================

Release 1.5 mends four faults of the released RTL, folds release 1.2's change
into the sources, and lays out every level of every product again from
synthesis.

The run
-------

``make signoff THREADS=4 SIGNOFF_THREADS=8`` ran from a clean clone of main at
commit ``efb9a76`` in 7,444 s, with ``build/`` linked to an empty folder. It laid out the
base's partition and top, signed both off, ran the base's own checks, and laid
out the 2x2 derivative's top on the base partition and signed it off, while
the 120 MHz grade was laid out and signed off beside it. CI at ``303e7bd``
had found the top's mutant draw at 83.3% meanwhile, and the grade's and the
derivative's tops drew the same. Before the tops' sign-off runs began, the
clone was moved to commit ``764f36a``, which adds those three rows to
``signoff/pending`` and changes nothing else, so the tops' mutant checks ran
as open items. Every sign-off run had ``--record``. ``make handoff`` and
``make handoff-g120`` then ran in the same clone, ``make handoff`` beside the
derivative's sign-off run.

.. code-block:: text

    SIGNOFF PASS scaler_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN scaler_engine (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    own-checks: FAIL: check-clock-tree check-spares
    SIGNOFF OPEN scaler_engine_2x2 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    own-checks_2x2: PASS
    review-checks-2x2: PASS
    SIGNOFF PASS scaler_channel_g120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN scaler_engine_g120 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    own-checks_g120: PASS
    signoff: FAIL: own-checks

The base's own checks failed twice. ``clock_tree`` measured 0.765 ns of skew
at slow from the corner pin, against 0.7 ns:

::

    clock_tree: slow top         1910 registers, arrival 3.164 to 3.449 ns
    clock_tree: slow u_channel0  3599 registers, arrival 2.778 to 3.224 ns
    clock_tree: slow u_channel3  3599 registers, arrival 2.684 to 3.130 ns
    clock_tree: slow latest u_reg_crossing.access_wdata[23]$_DFFE_PP_/CLK, earliest u_channel3/u_horiz_filter.d2[47]$_DFFE_PP_/CLK
    clock_tree: slow insertion 3.449 ns, skew 0.765 ns over 16306 registers FAIL

Inside a partition the register clocks now spread 0.446 ns. The partition's
flow reported 0.158 ns after its tree and 0.416 ns after routing, where a
trial build of the sources before the repairs on the same flow (at 52%, in an
outline of 1,029.6 x 1,512.0 um) reported 0.114 and 0.135 ns, and the top's
routed tree adds its own 0.285 ns between its registers. A read of the
partition's routed database after the run found the cause. The tree drives
the logic strip between line-store banks 0 and 1 from buffers in the south
region and priced those wires straight across the macro column, which blocks
Metal1 to Metal4. The router took them round the column's east end:

=============================  ==============  ========  =========
Clock net                      Far sink        Estimate  Routed
=============================  ==============  ========  =========
``clknet_leaf_2_clk_core``     (136, 713) um   547 um    2,119 um
``clknet_0__00509_``           (219, 705) um   536 um    2,090 um
``clknet_0__00508_``           (581, 731) um   823 um    1,467 um
=============================  ==============  ========  =========

The 180 registers below ``clknet_leaf_2_clk_core`` (the ``bank_out``
registers of the line store) arrive at 1.673 to 1.958 ns, and the other 3,419
at 1.542 to 1.738 ns, so without that subtree the partition's spread would be
about 0.196 ns. No clock cell changed between the tree and the final layout.
The flat figure is the top's latest register less channel 3's earliest
(``u_horiz_filter.d2[47]``, on a net without a detour), so it also needs that
early end about 0.065 ns later. A next layout run should root each strip's
subtree at the strip's east end, so that no clock net has pins on both sides
of a macro, and check the clock spread after global routing. ``spares_engine`` measured a reach of 1,138.7 um for every kind:
one timing buffer on a scan-chain net (``rebuffer3543``, ``sg13g2_inv_2``, on
the chain out of ``spare24_sdfrbpq_0``) stands at the north edge at
(3245.3, 1706.7) um. Both stand in ``signoff/pending`` now. The grade's own
checks all passed: skew 0.403 ns, spare reach 195.1 um at its top.

Figures
-------

Release 1.4's figures are r16's. "Flat" is the own flat timing of both levels.

=================================  ===============  ===============  ===============
Figure                             base             grade            2x2
=================================  ===============  ===============  ===============
setup at slow, flat (ns)           +0.640, +0.150   +0.460, +0.650   +1.430, +1.070
setup at slow, partition (ns)      +0.689, +0.504   +0.238, +0.259   as base
setup at slow, top (ns)            +0.627, +0.153   +0.463, +0.622   +1.581, +1.421
hold at fast, flat (ns)            +0.070, +0.060   +0.080, +0.060   +0.070, +0.050
skew at slow from the pin (ns)     0.429, 0.765     0.436, 0.403     0.333, 0.472
power on the workload (mW)         146.6, 147.9     175.3, 177.1     144.7, 145.5
partition cells, synthesis         18,067, 18,857   17,982, 19,018   as base
partition cells, placed            24,132, 25,432   24,392, 25,132   as base
partition utilization, start (%)   51.8, 54.0       51.6, 54.3       as base
partition utilization, final (%)   62.6, 66.0       62.9, 64.8       as base
top's mutant draw caught (%)       86.7, 83.3       86.7, 83.3       86.7, 83.3
partition lines, branches (%)      98.7, 97.9;      as base          as base
                                   98.8, 98.1
=================================  ===============  ===============  ===============

Each cell gives release 1.4's figure, then release 1.5's.

The partition keeps the outline frozen at RTL freeze, and the mended RTL's
cells fill 54.0% of its placeable area at the start (54.3% in the grade),
where 52% would have needed a core 1,534.68 um tall, 26.46 um more than the
locked die area allows. A first build at 52% (killed) grew the partition to
1,029.6 x 1,542.24 um. The partition's final utilization is 66.0% (grade
64.8%), against 62.6% in release 1.4.

Hand-off
--------

``make handoff`` built the base's views in 483 s: the engine's model read the
six port figures of the routed top within 0.34% (``vin2_ready`` and
``vout2_data[12]``), and the 12 stand-alone constraint files, six a level,
gave the project's port slacks to 0.000 ps. ``make handoff-g120`` took 526 s, with the
model within 0.42% and its 12 constraint files at 0.000 ps.
``make handoff-2x2`` took 165 s, with the model within 0.74% (``vin2_ready``,
3.562 against 3.536 ns) and its 12 constraint files at 0.000 ps. ``make
clock-input-2x2`` measured the derivative's clock input on its routed top:
every chip driver from ``sg13g2_buf_8`` to ``sg13g2_buf_1`` keeps it within
its limits, with insertion 2.872 to 3.505 ns and skew 0.472 ns at slow.

CI
--

CI (``.ci/run`` from a clean clone with an empty HOME) passed at ``e5cec1b``,
12 passed and 0 failed in 852 s, beside this run; the top's mutant run ended
open on its pending row. It passed again at ``e13a7fe``, after the documents
and the other pending rows, 12 passed in 943 s. At ``303e7bd``, before that row, it had failed that
run alone (83.3%, 25 of 30), and its 11 other steps passed.

Not run
-------

The kit's extra DRC rules were not run on the release 1.5 tops. No ECO stage
or trial change ran on the new layouts. The mutant proofs were not run again.


The faults and their tests
--------------------------

Each fault has a test of the project's own testbench, or an own check, that
fails on the release 1.4 RTL and passes on the mended one. The simulator ran
the tests on both; the sign-off command's runs below are of the mended RTL.

* Transposed chroma. Chroma was computed when an output's right column passed
  and written into the luma accumulator bank at the output's slot. Where the
  two steps disagree, even by the rounding of ``H_STEP_INV`` to nearest, the
  chroma columns of some outputs pass outside the bank's ``H_TAPS`` slots, and
  those outputs kept chroma 0. Chroma now meets its luma in a pairing queue
  in output order, ``H_TAPS - LEFT + 24`` entries deep, so chroma follows its
  definition while the two steps drift by at most 24 outputs over a line.
  Exact chroma at any drift would need a line of storage.
* Direct-form line ends. The next line's first pixel was taken only after the
  current line's last pixel had entered the window, which at factors between
  1 and about 4/3 left one idle output cycle after every output line. A queue
  of two entries (three at 6 taps) now takes a line's pixels ahead of the
  window.
* Border sums. The pass ran one entry at a time with a 13-cycle multiply, and
  on lines of 16 to 25 pixels a transposed frame's line 2 waited for it. It
  now reads one border pixel a cycle and finds the right border's start with
  a short multiply during the left walk.
* Register port on a core reset. The core reset cleared the acknowledge
  synchronizer on ``clk_reg`` at any moment, and its output fed ``reg_ack``
  and the 32 ``reg_rdata`` enables. No ``clk_reg`` register is now cleared by
  the core reset. The own check ``reset_crossing`` reads the top's
  synthesized netlist and fails on release 1.4's:

  ::

      reset_crossing: FAIL, u_reg_crossing.u_acknowledge_sync.stage2 read by 34 registers: u_reg_crossing.idle, u_reg_port.reg_ack, u_reg_port.reg_rdata[31:0]
      reset_crossing: PASS, 1 sources cleared by rst_core_n read on clk_reg, each by one register: u_reg_crossing.acknowledge by u_reg_crossing.u_acknowledge_sync.stage1 (synchronizer)

What the new tests found on the release 1.4 RTL:

===========================  ===================================================
Test                         Release 1.4 RTL
===========================  ===================================================
``direct_line_gap``          one idle output cycle after every output line but
                             the last at steps ``0xE000``, ``0xF000`` and
                             ``0xC800`` (1,368 pixels in 1,373 cycles on the
                             200-pixel lines), 8 and 10 idle cycles per stream
                             in two streams, none at factor 1 or at ``0x4000``
``border_sum_rate``          104 cycles for the 80 pixels of every 16 x 5 frame,
                             the input held 24 cycles at column 13 of line 2;
                             11, 14, 24 and 5 cycles on lines of 20, 19, 22 and
                             25 pixels, none on 26 and 40 in one stream, 13 on
                             26 pixels in two streams
``chroma_reciprocal``        chroma 0 on 8 or 16 pixels of every frame with the
                             inverse rounded to nearest, first at column 1,441
                             of line 0 for ``0x100B6``, none rounded down
``chroma_inconsistent``      chroma 0 on 56 of 68 pixels of every frame at
                             ``0x10001``/``0x10000``, the other three pairs as
                             the model
``chroma_sweep_reciprocal``  in the sign-off build's ``commit`` run, chroma 0
                             on 20 of 9,475 pixels of a 1,902-pixel line at
                             ``0x1010D``/``0xFEF5``, first at column 975; run
                             alone in the simulator it passes at seeds 1 to 5,
                             whose draws differ
``chroma_sweep_arbitrary``   chroma differs, mostly 0, in 96 of 120 frames
                             (3,298 of their 5,250 pixels, counted with the
                             error limit raised); the run stops at its limit
                             of 60 errors
===========================  ===================================================


``chroma_drift_edge``, ``chroma_drift_beyond`` and ``border_sum_hostile``,
added after the mend, fail on the release 1.4 RTL too: chroma 0 from the first
pixel of the 32-pixel pair at +23.25 outputs of drift, chroma 0 that later
turns non-zero again beyond the drift limit, and 160 pixels in 204 cycles of a
16-pixel two-stream frame. ``border_sum_hostile`` first ran three frames of
each stream back to back. Those frames left less blanking than the
specification asks between a stream's frames, and the next frame waited for
its boundary, 20 cycles less the width on lines of 16 to 19 pixels, which the
specification allows. The test now runs one frame per stream a round.
