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
description (``designs/scaler_engine.json``), in Verilator, with the core clock
period added by the sign-off command. All twelve take about 25 s of
simulation.

============  =====  ====================================================================
Test          Seeds  What it checks
============  =====  ====================================================================
``workload``  1      four channels at factor 1 with sources and sinks that never stall;
                     prints ``FIGURE mpixel_per_s`` over output lines 2 to 8 of the
                     second frame and fails unless every output delivers a pixel in
                     every cycle of that window
``latency``   1      input port to output port at factor 1 on every channel, in one and
                     in two streams, equal to 20 cycles for every pixel that no drain
                     stalled (prints ``FIGURE latency_cycles_*``)
``geometry``  1, 2   widths of every residue mod 4 with 0 to 2 idle cycles at line
                     ends, lines of 1,366 and 2,048 and two streams of 1,024, vertical
                     factors 1 to 1/4 with the source stopping after a frame, frames
                     back to back, horizontal factors 2 to 1/4 with lines back to back
``stalls``    1      random output backpressure and random input gaps
``coef``      1      coefficient round trip on stopped channels, the staging registers,
                     refusal with the error bit on a running channel
``commit``    1      mid-frame writes, commits racing an ``sof``, rejection while
                     pending, abort of a channel whose source stopped, two-stream
                     commits at each stream's own boundary
``switch``    1, 2   input switches with queued frames, a switch to a source in
                     mid-frame, outputs moved between running channels, an output with
                     no channel
``resets``    1      each reset alone in mid-traffic, an access in the first cycle after
                     each, both together at their minimum length, a reset in each cycle
                     of a register write and read, an access held over a long core reset
``random``    1, 2   five rounds of random geometry, stream mode, routing, gaps and
                     backpressure on all four channels
============  =====  ====================================================================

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
* Scan shifting and the four-state reset check are separate scripts
  (``make check-scan``, ``make check-xstate``), not part of this bench.
