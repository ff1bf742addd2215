r22: release 1.8 from a clean checkout
======================================

Release 1.8 mends two faults of the release 1.7 RTL in the horizontal filter.
At 5 and 6 taps the input was held for a cycle on every transposed line just
below factor 1, and the checks on the tag of the chroma engine's word failed
on a width of 0 or 1, which the limits allow with undefined pixels. Neither
change alters a product's netlist at 3 taps. Every level of every product is
laid out again from the checkout and signed off.

The hold
--------

At a transposed line's end the flush buffer holds the line's last ``H_TAPS``
outputs and sends one a cycle while the next line's pixels come in. The next
line's first output is due once its position has passed ``H_TAPS - 1 - LEFT``
outputs, which just below factor 1 is cycle ``H_TAPS - LEFT + 2`` after the
last pixel. The buffer then still holds ``LEFT - 1`` outputs, one at 5 and 6
taps and none at 3 and 4. d3 waited for the buffer, ``en_pipe`` fell, and the
vertical filter's output queue, full while the input flows, took ``vin_ready``
down. A scratch trace at 6 taps (19 pixels, ``0x12B90``/``0xDAC6``):

::

    137345 ns  vin v1 r1 | vpix v1 r1 | d3 first adv0 emit0 | en_pipe1 fb6
    137395 ns  vin v1 r1 | vpix v1 r0 | d3       adv1 emit1 | en_pipe0 fb1
    137415 ns  vin v1 r0 | vpix v1 r1 | d3       adv1 emit1 | en_pipe1 fb0

Commit ``109c3a4`` parks such outputs in a spill queue of ``LEFT - 1``
entries. Each takes its chroma when it leaves, and a line's last pixel waits
until the queue is empty. The queue's backlog is at most ``LEFT - 1`` for an
inverse below 1.0, since each pixel adds at most one output, and the later
pixels that give none drain it.

===================================  =============  =============
Input holds after a frame's line 0   release 1.7    release 1.8
===================================  =============  =============
``line_rate_taps``, 3 and 4 taps     0              0
``line_rate_taps``, 5 taps           53             0
``line_rate_taps``, 6 taps           53             0
``border_sum_rate``, 5 and 6 taps    fails (1)      passes
===================================  =============  =============

``border_sum_rate``'s hold at 5 and 6 taps, listed as a weakness with its
cause not found since release 1.6, was this fault. The engine bench's other
tests pass at 4, 5 and 6 taps with the spill queue, but ``line_end`` at 5 and
6 taps, whose first tap is assumed at -1 as before.

The tag check
-------------

With ``IN_WIDTH`` 0 in transposed form, ``width_zero_recovery`` saw the check
fail twice in each of its three frames on the release 1.7 RTL, while every
frame was taken and the frame after the abort was exact. Commit ``f3efcb2``
applies the two tag checks only to a stream width of 16 to 2,048 pixels (1,024
in two-stream mode). A scratch probe of out-of-limit sets on the release 1.7
RTL at 3 to 6 taps (widths 0 to 4,095, ``V_STEP`` 0 to ``0x7FFFF``, heights 0
to 3, output sizes 0 and above the limits, 720 random mixes) saw no other
check fail, and the tag check only at widths 0 and 1 in transposed form. It
also found that an ``OUT_WIDTH`` of 0 in transposed form holds the input after
one frame until an abort, which is listed and not mended here.

Netlists and layouts
--------------------

A first sign-off run of this RTL, on a copy of r21's build folder, was cut
off when its machine was shut down, and nothing of it was kept but what this
record says of it: synthesis of the new RTL had given netlists
byte-identical to r21's at both levels of the base and of the grade
(``cmp``), so that no stage after synthesis ran again, and its partition runs
had passed. This run started again from an empty build folder on the
replacing machine.

The layouts repeat r21's. The base's ``final.def`` files have the sha256
sums that the integration notes give for r21 (``75293f90...`` for the
partition, ``ca4e4fd3...`` for the top), and the flow ran at the same thread
count. The sign-off command's ``--record`` rewrote ``runs/signoff.csv`` with
the same content at all five levels, so every figure that it records (slacks,
cell counts and areas, wire length, power, bench rate and latency) equals
r21's. The sign-off command's equivalence check, made in this run against the
new RTL, passes at every level.

The run
-------

``make signoff THREADS=4 SIGNOFF_THREADS=8`` ran from a clean clone of main at
commit ``a552c25`` in 13,036 s, with ``build/`` linked to an empty folder. It
laid out the base's partition and top, signed both off, ran the base's own
checks, and laid out the 2x2 derivative's top on the base partition and
signed it off, while the 120 MHz grade was laid out and signed off beside it.
CI ran beside it for its first 27 minutes, and the three hand-off runs beside
its sign-off runs.

.. code-block:: text

    SIGNOFF PASS scaler_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    own-checks: PASS
    SIGNOFF PASS scaler_engine_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record
    own-checks_2x2: PASS
    signoff-2x2: PASS at the top and in the own checks
    review-checks-2x2: PASS
    SIGNOFF PASS scaler_channel_g120: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine_g120: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    spares_engine_g120: OPEN, reach over 200 um for a21oi a22oi buf dlygate4sd3 inv mux2 nand2 nor2 o21ai sdfrbpq tiehi tielo xor2, 0 spares taken (signoff/pending; log build/checks/g120/spares_engine.log)
    own-checks_g120: OPEN in signoff/pending: check-spares
    signoff-g120: OPEN in signoff/pending: own-checks-g120
    signoff: OPEN in signoff/pending: signoff-g120

Every level of every product passes the sign-off command. The base's and the
derivative's own checks pass. The grade's own spare check is open on its
pending row, as in r21, and CI's placed-partition floorplan check is open on
its own.

The sign-off command compares the locked limits with their reference only
where the reference stands beside the checkout. The clone lacked it when the
run began, so the four runs of the base and the grade printed ``lock`` as not
applicable, with nothing compared. The reference was put beside the clone
while the tops' runs went on, so the derivative's run compared it
(``PASS lock 2 of 2``). After them, the ``lock``
check alone (``signoff run ... --only lock``, each with its own ``--out``) on
the same four configurations passed: 3 of 3 items at the base's partition
and top, 2 of 2 at the grade's.

Figures
-------

Every own check gave r21's figures: flat timing (base +0.230 ns setup at
slow, +0.070 ns hold at fast; grade +0.340 and +0.080), the clock tree (base
3.133 and 0.419 ns at slow, 1.343 and 0.152 ns at fast; grade 2.819, 0.338,
1.251 and 0.166 ns), hold buffers (3.96% and 1.92%; 2.44% and 2.51%), summed
IR drop (0.845%; 0.936%), spare reach (189.3 and 192.2 um; 189.5 and
457.8 um) and the scan chains (3,944 flops a partition, 17,821 in the top).
The derivative's own checks gave r21's figures as well (flat +0.850 and
+0.070 ns, tree 3.071 and 0.392 ns at slow, hold buffers 2.81%, IR 0.418%,
spare reach 199.6 um, 17,813 flops in its chains).
Only the bench's figures moved, since the bench and the RTL changed:

==================================  ===============  ===============
Figure                              r21              r22
==================================  ===============  ===============
partition coverage, lines (%)       97.4             98.6
partition coverage, branches (%)    96.7             97.9
top coverage, lines (%)             98.5             98.9
top coverage, branches (%)          97.6             98.3
mutants caught, partition (%)       86.7             86.7
control mutants, partition (%)      90               95
mutants caught, top (%)             93.3             93.3
control mutants, top (%)            95               100
==================================  ===============  ===============

The grade's runs gave the same coverage and mutant figures as the base's.
The derivative's top gave the top's figures too (98.9% and 98.3%, 93.3%
and 100%).

Hand-off
--------

``make handoff`` built the base's views in 811 s beside the partitions'
sign-off runs, ``make handoff-g120`` the grade's in 812 s beside the tops'
runs, and ``make handoff-2x2`` the derivative's in 224 s beside its top's
run. The engine's timing model read the six port figures of the routed top
within 0.31% in the base (``vin3_ready``, 4.425 against 4.411 ns), 0.31% in
the grade (``vin1_ready``, 3.687 against 3.676 ns) and 0.65% in the
derivative (``vin0_ready``, 4.008 against 3.982 ns), as in r21, and every
stand-alone constraint file of each product gave the project's port slacks to
0.000 ps.

CI
--

CI (``.ci/run`` from a clean clone with an empty HOME) passed at ``a552c25``
beside this run's first 27 minutes, 13 passed and 0 failed in 1,636 s, with
``make bench-taps`` running ``line_rate_taps`` at 3 to 6 taps without a hold. It
passed again at ``7e92427``, after the documents, 13 passed and 0 failed in
1,500 s; the commit after that changes this record alone.

Not run
-------

The kit's extra DRC rules, the mutant proofs (whose wrappers predate the
chroma engine's ports), ``make budgets``, ``make g120-budgets`` and
``make budgets-2x2`` were not run on the release 1.8 layouts.
