r17: the 2x2 derivative's clock input, and CI time
==================================================

Two measurements after release 1.4, neither of which changes a layout,
constraint, sign-off configuration or stage input.

Clock input of the 2x2 derivative
---------------------------------

The derivative's ``clk_core`` pin drives 1.1 mm of wire to the clock trunk's
root buffer, with no buffer at the pin, so the chip's clock driver sees that
wire as the pin's load. ``make clock-input-2x2 THREADS=4`` (commit
``c017750``) measured it on r16's routed top, in the release checkout's build
of commit ``13ce275``, in 13.6 s. It loads the flat engine as the own
clock-tree check does (both final netlists, r16's sign-off parasitics of both
levels, 5% OCV), one corner a session, and sets each candidate driver on
``clk_core`` in place of the constraints' ``sg13g2_buf_8``. The summary lines
of ``build/2x2/clock_input/clock_input.log``:

::

    clock_input: corner  Liberty      rise      wire      root  together  short fF on views' wire
    clock_input: slow     0.1134  0.113384  0.096834  0.016236  0.113070     0.330       0.113384
    clock_input: typ      0.1041  0.104075  0.086459  0.017336  0.103795     0.305       0.104075
    clock_input: fast     0.0950  0.094962  0.076084  0.018632  0.094716     0.284       0.094962
    clock_input: driver        root slow  ins slow skew slow  ins fast skew fast   reg typ  reg slow  verdict
    clock_input: sg13g2_buf_8      0.121     2.513     0.333     1.060     0.132      49.2      76.1  within
    clock_input: sg13g2_buf_4      0.201     2.626     0.333     1.095     0.132      49.2      76.1  within
    clock_input: sg13g2_buf_2      0.369     2.807     0.333     1.153     0.132      49.2      76.1  within
    clock_input: sg13g2_buf_1      0.718     3.148     0.333     1.265     0.132      49.2      76.1  within
    clock_input: 2x2 clk_core Metal2 pin at 20.16 1.00 um drives 1 load, first clkbuf_0_clk_core/A (sg13g2_buf_16, a buffer) at 1083.17 43.27 um, 1105.3 um from the pin, over 1104.3 um of routed wire (Metal2 41.6, Metal3 1062.7)
    clock_input: base clk_core Metal2 pin at 45.12 1.00 um drives 1 load, first clkbuf_0_clk_core/A (sg13g2_buf_16, a buffer) at 810.05 43.27 um, 807.2 um from the pin, over 806.2 um of routed wire (Metal2 41.6, Metal3 34.6, Metal5 730.1)
    clock_input: requirement, the chip drives clk_core at least as strongly as sg13g2_buf_1 (insertion 5.1 ns, skew 0.7 ns, register clock slew 150 ps at typical)
    clock_input: PASS, 4 drivers measured, weakest within the limits sg13g2_buf_1

The ``sg13g2_buf_8`` row repeats the own clock-tree check of r16 (2.513 and
0.333 ns at slow, 1.060 and 0.132 ns at fast), which ties the script to that
check. The pin's Liberty capacitance is the wire on the hand-off's own
extraction plus the root buffer's input; sign-off's extraction gives the wire
0.25 to 0.31 fF less, which is the shortfall in the table. r16's clock climb
read 0.123 ns at the root buffer on the flow's extraction, against 0.121 ns
here on sign-off's. The integration notes (section Clock input, under The 2x2
derivative) state the result as the chip's requirement.

The script was seen to fail on bad inputs: with ``CLOCK_INPUT_DRIVERS``
naming ``sg13g2_buf_3`` it stopped after 4.2 s with ``clock_input: FAIL,
slow: no cell sg13g2_buf_3 in .../sg13g2_stdcell_slow_1p08V_125C.lib``, and
pointed at a copy of the sign-off folders without the typical SPEF it stopped
with ``expected one typ parasitics file in ..., found 0``; both exited with a
non-zero status. A limit of 0.3 ns imposed in a scratch session showed that
its count of pins over their Liberty max_transition counts (47,302 pins).
Not run: its stop for a register without a clock arrival never triggered,
and no driver weaker than ``sg13g2_buf_1``, the kit's smallest buffer, was
tried.

CI time
-------

CI (``make ci``) runs the sign-off command's function checks of both levels
in the background beside the flow steps, and they set its time. Release 1.4's
records give 1,259 s for CI at ``13ce275`` beside the release run and 1,501 s
at ``5df27a6`` alone, with the function checks at 4 threads each.

The function checks spend most of their time building the bench. Verilator
turns the bench's main procedure, with every task inlined, into one coroutine
in a C++ file of 585,000 lines (51 MB), which the sign-off command compiles at
``-O1``. One build takes 6 to 8 minutes, and each level builds it three times:
for the bench runs, for coverage and for the mutants. Within one sign-off run
the mutants' build waits for the bench's, so each level's check ran at least
two builds in sequence whatever its thread count.

Runs on this machine (15 cores), from the sign-off command's own timings
of each check:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - run
     - partition (s)
     - top (s)
     - note
   * - CI at ``499b722``, function checks at 4 threads
     - 1,734
     - 1,942
     - CI 1,942 s in all; the three builds end 8, 16 to 17 and 25 min in
   * - function checks alone at 7 threads, one run a level
     - 1,051
     - 1,172
     - bench and coverage 570 s, mutants after
   * - bench and coverage at 2 threads, a run of their own
     - 958
     - 961
     - the two builds in sequence
   * - mutants at 5 threads, a run of their own, beside the above
     - 600
     - 747
     - build at once

The same machine ran the CI of ``499b722`` 441 s slower than the 1,501 s of
release 1.4's record, so its load varies. Splitting each level's check into a
bench-and-coverage run and a mutant run lets all six builds start at once,
and the mutant figures came out the same (90.0% and 95% in the partition,
86.7% and 100% at the top).

CI now runs four sign-off runs in the background: the bench and coverage of
each level, and the mutants of each level. A first try at ``225fb8b`` gave the
bench-and-coverage runs 4 threads, at which the sign-off command still built
their two benches one after the other (bench 7 minutes in, coverage 15), so
those runs set CI's time at 969 s. The sign-off command compiles each bench
with 4 jobs, and its runs at 7 threads (above) and 8 built the two side by
side, so ``9be5f52`` gives the bench-and-coverage runs 8. The mutant runs
share the cores that the flow steps leave, (15 - 4) / 2 = 5. CI prints the counts
first::

    ci: 15 cores; flow steps at 4 threads, each bench run at 8, each mutant run at 5

Both CI runs ran ``.ci/run`` from a clean clone with an empty HOME, alone on
the machine, the same morning as the run before the change:

.. list-table:: CI steps (s)
   :header-rows: 1
   :widths: 28 24 24 24

   * - step
     - ``499b722``, before
     - ``225fb8b``
     - ``9be5f52``, after
   * - place-channel, equiv-channel, early-channel
     - 16, 37, 30
     - 16, 32, 29
     - 16, 39, 23
   * - floorplan-channel, synth-engine, early-engine, withdrawn
     - 4, 2, 57, 0
     - 4, 2, 50, 0
     - 4, 2, 47, 1
   * - function-channel
     - 1,734 (with mutants)
     - 951
     - 509
   * - function-engine
     - 1,942 (with mutants)
     - 969
     - 511
   * - mutants-channel
     - in function-channel
     - 638
     - 599
   * - mutants-engine
     - in function-engine
     - 757
     - 725
   * - CI in all
     - 1,942 (9 passed)
     - 969 (11 passed)
     - 725 (11 passed)

Every check, run, seed and mutant is kept. The bench ran 15 items in the
partition and 16 at the top as before, coverage read 98.7% and 97.9% of lines
and branches in the partition and 99.0% and 98.4% at the top, and the mutant
checks ran the same 100 and 108 mutant runs, drew the same mutants (the
mutant tables agree line for line) and gave 90.0% and 95% in the partition
and 86.7% and 100% at the top, as before.

CI at ``e6590f0``, which adds only documents and this record, passed in
704 s in the same way (11 passed, the top's mutant run 703 s).

CI now takes about 12 minutes here, set by the top's mutant run: one bench
build of about 7 minutes with five others beside it, then its mutant runs at
5 threads. The bench's single coroutine stays the floor of every function
check.
