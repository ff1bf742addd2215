r21: release 1.7 from a clean checkout
======================================

Release 1.7 mends the two faults of the RTL that release 1.6 left in the
specification as limits: transposed chroma beyond a drift of 24 outputs, and
the wait for a second border-sum pass at 5 and 6 taps. The bench test for the
second found a third fault, a 1-cycle hold of the input when a commit reached
the channel just before an ``sof``, and the change mends that too. Every level
of every product is laid out again.

The run
-------

``make signoff THREADS=4 SIGNOFF_THREADS=8`` ran from a clean clone of main at
commit ``610fbcb`` in 13,157 s, with ``build/`` linked to an empty folder. It
laid out the base's partition and top, signed both off, ran the base's own
checks, and laid out the 2x2 derivative's top on the base partition and signed
it off, while the 120 MHz grade was laid out and signed off beside it. CI ran
beside it for its first 29 minutes, and a mutant study ran on the same machine
for most of it, so the run took longer than r19. ``make handoff`` and
``make handoff-g120`` then ran in the same clone beside the derivative's
sign-off run, and ``make handoff-2x2`` after it.

.. code-block:: text

    SIGNOFF PASS scaler_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    own-checks: PASS
    SIGNOFF PASS scaler_engine_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record
    own-checks_2x2: PASS
    signoff-2x2: PASS at the top and in the own checks
    review-checks-2x2: PASS
    SIGNOFF PASS scaler_channel_g120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine_g120: 30 passed; not applicable: frozen, rebuilt, faults, record
    spares_engine_g120: OPEN, reach over 200 um for a21oi a22oi buf dlygate4sd3 inv mux2 nand2 nor2 o21ai sdfrbpq tiehi tielo xor2, 0 spares taken (signoff/pending; log build/checks/g120/spares_engine.log)
    own-checks_g120: OPEN in signoff/pending: check-spares
    signoff-g120: OPEN in signoff/pending: own-checks-g120
    signoff: OPEN in signoff/pending: signoff-g120

Every level of every product passes the sign-off command. The base's and the
derivative's own checks pass. The grade's own spare check is open on its
pending row, and CI's placed-partition floorplan check is open on its own.

The changes
-----------

=====================================  ===========================================================
Commit                                 Change
=====================================  ===========================================================
``bb0066d``                            transposed chroma read again from the line store through a
                                       second reader, the pairing queue gone (the design of trial
                                       r20, with its out-of-limit mend)
``4d801f1``                            above 3 taps a border-sum walker per stream
``07c8b18``                            partition clock regions south, north and east of the macro
                                       column
``a7e176b``                            the placed partition's floorplan check as an own check
``c7d5a06``                            a stream outside a frame loads a commit on the next edge
                                       without holding its ``sof``
=====================================  ===========================================================

The trial's branch of record r20 is not kept in the repository; commit
``bb0066d`` holds its RTL and bench.

Before the layout
-----------------

A first layout of the partition with the chroma engine stopped at the route
stage's clock check:

::

    clock spread: global route, 3944 registers, 2.049 to 2.724 ns, spread 0.675 ns (limit 0.300)
    clock spread: late 2.724 ns u_line_store.tap_word[6]$_DFFE_PP_/CLK on clknet_leaf_0__00521_

The check now names the latest registers. The line store's tap-word register
had been placed partly south of the macro column, at (67, 344) um, and partly
on its east side at (830, 900) um, and its clock gate between them, so the
gate's net ran round the column's corner. With regions south, north and east
of the column, each gate gets a copy in each, and r21's partition has 29 gate
copies and a spread of 0.180 ns on the global routes (0.175 ns in the grade).

The placed partition holds 68.2% of its placeable area, over the floorplan
check's 60%, and starts at 62.5% against 52%. The outline is frozen, so the
miss stands in ``signoff/pending`` as ``floorplan_channel``, and CI prints it
OPEN.

Figures
-------

Release 1.6's figures are r19's. "Flat" is the own flat timing of both levels.

=================================  ===============  ===============  ===============
Figure                             base             grade            2x2
=================================  ===============  ===============  ===============
setup at slow, flat (ns)           +0.600, +0.230   +0.560, +0.340   +0.740, +0.850
setup at slow, partition (ns)      +0.929, +0.577   +0.189, +0.109   as base
setup at slow, top (ns)            +0.598, +0.231   +0.560, +0.945   +0.939, +1.342
hold at fast, flat (ns)            +0.050, +0.070   +0.030, +0.080   +0.060, +0.070
hold at fast, partition (ns)       +0.064, +0.037   +0.032, +0.060   as base
skew at slow from the pin (ns)     0.434, 0.419     0.270, 0.338     0.380, 0.392
insertion at slow (ns)             3.501, 3.133     2.998, 2.819     3.176, 3.071
power on the workload (mW)         147.6, 150.8     175.4, 183.0     145.7, 149.2
partition cells, synthesis         18,857, 23,236   19,018, 23,699   as base
partition registers                3,535, 3,880     3,535, 3,880     as base
starting utilization (%)           54.0, 62.5       54.3, 63.2       as base
partition utilization, placed (%)  59.3, 68.2       not read, 68.7   as base
partition utilization, final (%)   65.5, 75.8       65.1, 76.2       as base
partition cells, placed            25,543, 30,886   25,472, 31,088   as base
top cells, placed                  12,858, 12,994   16,734, 16,893   12,147, 12,497
partition spare reach (um)         189.5, 189.3     189.5, 189.5     as base
partition spares, share of cells   1.95%, 1.68%     1.96%, 1.67%     as base
top spare reach (um)               191.8, 192.2     1,200.8, 457.8   199.6, 199.6
partition coverage, lines (%)      98.8, 97.4       98.8, 97.4       as base
mutants caught, partition (%)      93.3, 86.7       93.3, 86.7       as base
mutants caught, top (%)            83.3, 93.3       83.3, 93.3       83.3, 93.3
=================================  ===============  ===============  ===============

Each cell gives release 1.6's figure, then release 1.7's. In the sign-off
reports the partition's worst setup path at slow is the functional-mode path
into the ``scan_out[0]`` port (+0.577 ns), and the base top's runs from the
register file's read decode into the crossing's held read data (+0.231 ns);
neither passes through the chroma engine. The grade's partition keeps
+0.109 ns at 8.333 ns. The engine of four partitions holds 97,124 logic cells
at the top's count, against the specification's estimate of about 83,000; the
sign-off command's size check allows 1.5 times the planned cells at each
level. The spare clusters were not multiplied with the logic, so their share
of the partition's cells fell to 1.68%.

Tests
-----

``chroma_drift_far`` and ``border_sum_commit`` fail on the release 1.6 RTL and
pass on this one at 3 to 6 taps (verification plan). ``make bench-taps``, a
step of CI, runs both at 4, 5 and 6 taps. The partition's design description
gained the three new tests of the top's only after this run (commit
``e973121``), so r21's partition bench ran without them; CI runs them at both
levels.

Mutants
-------

Every top now passes its draw, 28 of 30 (93.3%), and the pending rows of the
tops' mutants left the list before the run. The partitions catch 26 of 30
(86.7%) and 18 of 20 in control. After the run, two tests were added that
catch partition 92 and top 108 (verification plan, Mutants), which CI's mutant
runs see.

Hand-off
--------

``make handoff`` built the base's views in 753 s and ``make handoff-g120`` the
grade's in 757 s, side by side and beside the derivative's sign-off run. The
engine's timing model read the six port figures of the routed top within
0.31% in the base (``vin3_ready``, 4.425 against 4.411 ns) and 0.31% in the
grade (``vin1_ready``, 3.687 against 3.676 ns), and each product's
stand-alone constraint files gave the project's port slacks to 0.000 ps.
``make handoff-2x2`` then took 307 s, with the model within 0.65%
(``vin0_ready``, 4.008 against 3.982 ns) and its constraint files at
0.000 ps.

Noticed
-------

* The grade's top spare reach is 457.8 um, set by two setup-repair inverters
  in the channel between ``u_channel0`` and ``u_channel1``, where no spare
  cluster stands (``signoff/pending``).
* At 5 and 6 taps, ``border_sum_rate`` sees the input held 1 or 2 cycles a
  frame on lines of about 30 pixels, with no wait for the border sums; its
  cause was not found. No product builds those tap counts.

CI
--

CI (``.ci/run`` from a clean clone with an empty HOME) passed at ``610fbcb``
beside this run, 13 passed and 0 failed in 1,733 s, and again at ``e973121``,
after the partition's design description took the three new tests and the two
tests that answer mutants were added, 13 passed and 0 failed in 1,397 s,
beside the run's last steps, and at ``3f91f1e``, after the documents, 13
passed and 0 failed in 1,461 s.

Not run
-------

The kit's extra DRC rules, the mutant proofs (whose wrappers predate the
chroma engine's ports), ``make budgets`` and ``make g120-budgets`` were not
run on the release 1.7 layouts.
