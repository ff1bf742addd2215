============
Verification
============

The engine is verified at the top level by one self-checking testbench
(``tb/scaler_engine_tb.sv`` with its tests in ``tb/scaler_engine_tests.svh``).
It drives the four video inputs and the register port, takes the four video
outputs, and compares every output pixel and flag with the reference model
(``model/scaler_model.sv``), which computes each frame from the
configuration, the coefficient table and the input frame in exact integer
arithmetic. The bench was written from the design specification and the
interface specification, not from the RTL, and it never looks inside the
design.

Each input frame is queued on its source together with the frame that the
model expects from it, and each output is matched to the channel that it
selects. An output frame must match an expected frame pixel for pixel,
including ``sof``, ``eol`` and ``stream``. A pixel outside a frame, a frame
that nobody expects, a frame cut short and a frame left undelivered at the end
of a test are all errors. A watchdog ends a run that hangs.

Runs
====

Sign-off runs the bench once for each of the twelve entries in the design
description (``designs/scaler_engine.json``), twelve being the most it takes,
in Verilator, with the core clock period added by the sign-off command. A run
may name several tests (``+test=geometry,switch,random``), which then run one
after the other with both clocks and the bench reset between them. All twelve
take about 8 s of simulation.

==============  =====  ==================================================================
Test            Seeds  What it checks
==============  =====  ==================================================================
``workload``    1      four channels up-scaling 1,280 to 1,920 pixels a line (the
                       horizontal phase steps on every output pixel), a vertical
                       low-pass at factor 1 with every tap non-zero, peaking on, sources
                       and sinks that never stall; prints ``FIGURE mpixel_per_s`` over
                       output lines 1 to 3 of the second frame (two line ends, 5,760
                       cycles) and fails unless every output delivers a pixel in every
                       cycle of that window; the window also sets the power figure
``unity_rate``  1      the same measurement at factor 1 on 256-pixel lines over six
                       lines (``FIGURE unity_mpixel_per_s``)
``latency``     1      input port to output port at factor 1 on every channel, in one and
                       in two streams, equal to 20 cycles for every pixel that no drain
                       stalled (prints ``FIGURE latency_cycles_*``)
``geometry``    1, 2   widths of every residue mod 4 with 0 to 2 idle cycles at line
                       ends, lines of 1,366 and 2,048 and two streams of 1,024, vertical
                       factors 1 to 1/4 with the source stopping after a frame, frames
                       back to back, horizontal factors 2 to 1/4 with lines back to back
``stalls``      1      random output backpressure and random input gaps
``coef``        1      coefficient round trip on stopped channels, the staging registers,
                       refusal with the error bit on a running channel
``commit``      1      mid-frame writes, commits racing an ``sof``, rejection while
                       pending, abort of a channel whose source stopped, two-stream
                       commits at each stream's own boundary
``switch``      1, 2   input switches with queued frames, a switch to a source in
                       mid-frame, outputs moved between running channels, an output with
                       no channel
``resets``      1      each reset alone in mid-traffic, an access in the first cycle after
                       each, both together at their minimum length, a reset in each cycle
                       of a register write and read, an access held over a long core reset
``errors``      1      on each channel a line one pixel longer and one shorter than the
                       programmed width: only that channel's ``ERROR[8+N]`` is set, it
                       survives writes of zero and of other bits and clears on a one, and
                       the output still follows the model; then 11 unmapped addresses
                       read (zero, acknowledged) and written during traffic, each setting
                       ``ERROR[16]`` and changing no register or coefficient word
``random``      1, 2   five rounds of random geometry, stream mode, routing, gaps and
                       backpressure on all four channels
==============  =====  ==================================================================

The seed-2 runs of ``geometry``, ``switch`` and ``random`` share one run. Each
new test was seen to fail on a scratch copy of the bench with a planted fault:
one sink ready 99% of the time (workload, 399.0 Mpixel/s), a line error that
sees only early or only late ``eol``, unmapped pages not flagged, and a write
to ``ERROR`` that clears the line bits.

The sign-off command also runs every test on the synthesized and the routed
netlists from random and all-ones start states, measures line and branch
coverage, and draws mutants from the RTL.

Design review cases are mapped to these tests in the design review table.

Running it
==========

``signoff run signoff/scaler_engine.toml --only bench`` builds and runs all
twelve runs. One run alone can be built with Verilator from the files in the
design description, with the kit's SRAM models (``-DFUNCTIONAL``) and a model of
the clock-gate cell, and started with ``+test=NAME +seed=N``.

Mutants
=======

The sign-off command's mutant run on the top, with the bench at the commit
that added the two-stream height test (the same draw and the same survivors
with the bench of the up-scaling workload and the error cases), caught 26 of 30 mutants over all
modules (86.7%, bar 85%) and 19 of 20 in control logic (95%, bar 70%). Three
earlier runs caught 24 and then 25 of 30, and the commit, coefficient and
height tests were strengthened after each. Five drawn mutants survived, and
each was read:

* ``horiz_filter`` line 1094, a bit of the stream-1 left border sum for tap 2
  stuck at 1. With three taps the first pixel reaches outputs 1 and 0 only, so
  that entry of the border sum feeds no output.
* ``horiz_filter`` line 109, bit 17 of a 21-bit sum stuck at 1 in the test for
  a negative sum. The sums never reach 2^17 in magnitude, so the sign test
  gives the same answer.
* ``chan_input`` line 249, the load of the line number forced on. The vertical
  filter reads the line number only with the first pixel of a line, whose
  successor in the skid stage belongs to the same line.
* ``vert_filter`` word-valid flag of stream 0 set by every coefficient
  acknowledge. It shows only when a stream-1 fetch is acknowledged between
  stream 0's frame start and its own fetch after a coefficient rewrite. No
  test makes that race on purpose.
* ``horiz_filter`` line 924, the end of the left border-sum count never seen
  (control draw). The count also ends on the word that makes the sum complete,
  and no test was found that tells the two apart.

The first three were judged equivalent by reading, not by proof.

At the partition's own level the draw is over the channel's modules, and the
run with the bench at the commit that added the two-stream input change
caught 26 of 30 over all modules (86.7%) and 18 of 20 in control logic (90%),
after an earlier run at 24 of 30 led to the transposed two-stream and input
change tests. Its survivors were read too: the border-sum count limit
(reached only outside the specification's limits), the row address bit 10
inverted in single-stream mode (the same remap for every read and write, so
the stored lines are unchanged), a stream-1 border-sum entry for tap 2 (unused
with three taps), bit 11 of the transposed line-end count (output lines of
the transposed form stay under 2,048 pixels), and two control mutants in the
transposed line end and the drain decision that no test was found to expose.

What is not covered
===================

* The bench checks the four-phase register handshake and what resets do to it,
  but the crossing's metastability is only modelled by the random phase of
  ``clk_reg``, which changes with the seed.
* Frames outside the specification's limits are not run. The channel is
  specified only to recover from them, which the ``commit`` test's abort shows
  for a stopped source and nothing else.
* The read of a held line-store row (a line shorter than 4 pixels) cannot
  happen at legal widths and is not reached.
* In ``ERROR`` a new event wins over a clear written in the same cycle. The
  register port cannot place a write in a given core cycle, so this is not
  tested.
* The workload runs the vertical filter at factor 1, since vertical scaling is
  only down. Its vertical chroma weight is then always 0, so the vertical
  chroma interpolator passes line ``n`` unchanged there.
* Scan shifting and the four-state reset check are separate scripts
  (``make check-scan``, ``make check-xstate``), not part of this bench.
