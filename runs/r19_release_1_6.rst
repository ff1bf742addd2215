r19: release 1.6 from a clean checkout
======================================

Release 1.6 lays out every level of every product again on release 1.5's RTL,
with a partition clock tree that no longer routes round the macro column.

The run
-------

``make signoff THREADS=4 SIGNOFF_THREADS=8`` ran from a clean clone of main at
commit ``cd66872`` in 9,476 s, with ``build/`` linked to an empty folder. It
laid out the base's partition and top, signed both off, ran the base's own
checks, and laid out the 2x2 derivative's top on the base partition and signed
it off, while the 120 MHz grade was laid out and signed off beside it. CI ran
beside it for its first 21 minutes. Every sign-off run had ``--record``.
``make handoff`` and ``make handoff-g120`` then ran in the same clone beside
the derivative's sign-off run, and ``make handoff-2x2`` after it.

.. code-block:: text

    SIGNOFF PASS scaler_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN scaler_engine (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    own-checks: PASS
    SIGNOFF OPEN scaler_engine_2x2 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    own-checks_2x2: PASS
    signoff-2x2: OPEN in signoff/pending: scaler_engine_2x2
    review-checks-2x2: PASS
    SIGNOFF PASS scaler_channel_g120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN scaler_engine_g120 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    spares_engine_g120: FAIL, reach over 200 um for a21oi a22oi buf dlygate4sd3 inv mux2 nand2 nor2 o21ai sdfrbpq tiehi tielo xor2, 0 spares taken (log build/checks/g120/spares_engine.log)
    own-checks_g120: FAIL: check-spares
    signoff-g120: FAIL: own-checks-g120
    signoff: FAIL: signoff-g120

Every partition passes the sign-off command, and every top passes it but for
its mutant draw, which is the same draw with the same verdicts as in r18
(25 of 30). The base's own checks all pass, with 0.434 ns of skew at slow
from the corner pin against 0.765 ns in r18, and a top spare reach of
191.8 um. The grade's own spare check failed at its top:

::

    spares_engine_g120: FAIL, reach over 200 um for a21oi a22oi buf dlygate4sd3 inv mux2 nand2 nor2 o21ai sdfrbpq tiehi tielo xor2, 0 spares taken
    spare_report: dlygate4sd3: a logic cell at (1090.1, 1551.7) is 1200.8 um from the nearest free one

The cell is ``load_slew9037``, the buffer before the port buffer of
``reg_rdata[23]`` (``output6333``), which stands beside it in the channel
between ``u_channel0`` and ``u_channel1``, about 1,060 um west of the pin in
the register port's channel. The grade's spare clusters stand in the band and
in the register port's channel alone. The item stands in ``signoff/pending``
now, and ``make own-checks-g120`` run again in the same clone at commit
``a001aec``, which adds that row, printed
``own-checks_g120: OPEN in signoff/pending: check-spares`` with every other
own check of the grade passing. In r18 the grade's top passed at 195.1 um.

Partition clock tree
--------------------

Before the tree is built, each of the two logic strips hangs from one buffer
at its east end, and each clock gate gets a copy in every region that holds
its registers:

::

    clock regions: strip 0 (652.7 to 798.0 um), 45 root sinks behind a buffer at (806.9, 725.3) um
    clock regions: strip 1 (1180.7 to 1320.7 um), 43 root sinks behind a buffer at (806.9, 1250.7) um
    clock regions: 14 gate copies, 1 gates moved into their registers' region
    clock spread: global route, 3599 registers, 1.923 to 2.153 ns, spread 0.230 ns (limit 0.300)

=====================================  ===========  ===========
Partition register clocks, slow (ns)   r18          r19
=====================================  ===========  ===========
spread after the tree                  0.158        0.156
spread on the global routes            not read     0.230
spread after routing                   0.416        0.228
=====================================  ===========  ===========

The flat check from the corner pin:

::

    clock_tree: slow top         1910 registers, arrival 3.084 to 3.501 ns
    clock_tree: slow u_channel2  3599 registers, arrival 3.067 to 3.290 ns
    clock_tree: slow latest u_reg_file.g_channel[3].out_size[15]$_DFF_PP0_/CLK, earliest u_channel2/u_vert_filter.luma_product[0][10]$_DFFE_PP_/CLK
    clock_tree: slow insertion 3.501 ns, skew 0.434 ns over 16306 registers ok

The top's own registers now set most of the skew (0.417 ns between them).
The first layout with the new tree failed the sign-off command's electrical
check on the partition: ``vout_ready`` fed a gate beside its hold cell, with
no buffer. The base's partition had relied on hold cells for its port
buffers, and placement now buffers every port, as the grade's did. The
grade's partition takes the base's clock-tree and route stages.

Figures
-------

Release 1.5's figures are r18's. "Flat" is the own flat timing of both levels.

=================================  ===============  ===============  ===============
Figure                             base             grade            2x2
=================================  ===============  ===============  ===============
setup at slow, flat (ns)           +0.150, +0.600   +0.650, +0.560   +1.070, +0.740
setup at slow, partition (ns)      +0.504, +0.929   +0.259, +0.189   as base
setup at slow, top (ns)            +0.153, +0.598   +0.622, +0.560   +1.421, +0.939
hold at fast, flat (ns)            +0.060, +0.050   +0.060, +0.030   +0.050, +0.060
skew at slow from the pin (ns)     0.765, 0.434     0.403, 0.270     0.472, 0.380
insertion at slow (ns)             3.449, 3.501     3.167, 2.998     2.872, 3.176
power on the workload (mW)         147.9, 147.6     177.1, 175.4     145.5, 145.7
partition cells, placed            25,432, 25,543   25,132, 25,472   as base
partition utilization, final (%)   66.0, 65.5       64.8, 65.1       as base
top cells, placed                  13,173, 12,858   16,920, 16,734   11,883, 12,147
top spare reach (um)               1,138.7, 191.8   195.1, 1,200.8   199.8, 199.6
top's mutant draw caught (%)       83.3, 83.3       83.3, 83.3       83.3, 83.3
=================================  ===============  ===============  ===============

Each cell gives release 1.5's figure, then release 1.6's. Synthesis gave the
same netlists at both levels as in r18 (identical files), so the cell counts
at synthesis, 18,857 and 7,552 (grade 19,018 and 7,596), and the starting
utilization of 54.0% (grade 54.3%) are r18's.

Hand-off
--------

``make handoff`` built the base's views in 691 s and ``make handoff-g120`` the
grade's in 690 s, side by side and beside the derivative's sign-off run. The
engine's timing model read the six port figures of the routed top within
0.26% in the base (``vin2_ready``, 4.468 against 4.456 ns) and 0.33% in the
grade, and each product's 12 stand-alone constraint files gave the project's
port slacks to 0.000 ps. ``make handoff-2x2`` then took 200 s, with the model
within 0.67% (``vin2_ready``, 3.923 against 3.897 ns) and its 12 constraint
files at 0.000 ps.

Noticed
-------

* For seven seconds during the derivative's sign-off run, after the base's and
  the grade's runs had ended, the run's clone stood at commit ``5fa5008``, which
  differs from ``cd66872`` in documents only (the specification's Transposed
  form, the verification plan, the release notes and record r20), before it
  was put back.
* In the derivative's budget table ``scan_in`` reaches ``u_channel3`` at
  5.56 ns and the top takes 5.77 ns after ``scan_out``, over the partition's
  5.5 ns scan budget. The sign-off command passes and the flat timing keeps
  +0.740 ns.

CI
--

CI (``.ci/run`` from a clean clone with an empty HOME) passed at ``cd66872``
beside this run, 12 passed and 0 failed in 1,234 s. The top's mutant run
ended open on its pending row, as in r18. It passed again at ``a001aec``,
after the documents and the grade's pending row, 12 passed and 0 failed in
1,142 s, beside the grade's own checks.

Not run
-------

The kit's extra DRC rules, the mutant proofs, ``make budgets`` and
``make g120-budgets`` were not run on the release 1.6 layouts.
