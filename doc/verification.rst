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
including ``sof``, ``eol`` and ``stream``. A frame that differs fails at its
first differing pixel and is followed to its end, where the count of
differing pixels, luma and chroma apart, is printed. A pixel outside a frame, a frame
that nobody expects, a frame cut short and a frame left undelivered at the end
of a test are all errors. A watchdog ends a run that hangs.

Runs
====

Sign-off runs the bench once for each of the twelve entries in the design
description (``designs/scaler_engine.json``), twelve being the most it takes,
in Verilator, with the core clock period added by the sign-off command. A run
may name several tests (``+test=geometry,switch,random``), which then run one
after the other with both clocks and the bench reset between them. All twelve
take about 10 s of simulation. The directed tests of release 1.2's ``sof``
rule and ``border_limit``, ``line_end`` and ``drain_pause`` run after
``errors`` in the same run
(``+test=errors,sof_short_frame,sof_mid_line,sof_short_stream,sof_stream_start,sof_stream_flag,sof_abort,border_limit,line_end,drain_pause +seed=1``),
so they count at a release as well.

The tests of the horizontal filter's rates and transposed chroma run after
four short tests: ``direct_line_gap`` in the ``unity_rate`` run,
``border_sum_rate`` in the ``latency`` run, ``chroma_reciprocal``,
``chroma_inconsistent`` and ``chroma_sweep_reciprocal`` in the ``commit`` run,
``chroma_sweep_arbitrary``, ``chroma_drift_beyond`` and ``chroma_drift_far``
in the ``switch`` run, and ``border_sum_hostile`` and ``border_sum_commit`` in
the ``stalls`` run. ``limits_recovery`` runs after ``coef``.

=======================  =====  ==================================================================
Test                     Seeds  What it checks
=======================  =====  ==================================================================
``workload``             1      four channels up-scaling 1,280 to 1,920 pixels a line (the
                                horizontal phase steps on every output pixel), a vertical
                                low-pass at factor 1 with every tap non-zero, peaking on, sources
                                and sinks that never stall; prints ``FIGURE mpixel_per_s`` over
                                output lines 1 to 3 of the second frame (two line ends, 5,760
                                cycles) and fails unless every output delivers a pixel in every
                                cycle of that window; the window also sets the power figure
``unity_rate``           1      the same measurement at factor 1 on 256-pixel lines over six
                                lines (``FIGURE unity_mpixel_per_s``)
``latency``              1      input port to output port at factor 1 on every channel, in one and
                                in two streams, equal to 20 cycles for every pixel that no drain
                                stalled (prints ``FIGURE latency_cycles_*``)
``geometry``             1, 2   widths of every residue mod 4 with 0 to 2 idle cycles at line
                                ends, lines of 1,366 and 2,048 and two streams of 1,024, vertical
                                factors 1 to 1/4 with the source stopping after a frame, frames
                                back to back, horizontal factors 2 to 1/4 with lines back to back
``stalls``               1      random output backpressure and random input gaps
``coef``                 1      coefficient round trip on stopped channels, the staging registers,
                                refusal with the error bit on a running channel
``commit``               1      mid-frame writes, commits racing an ``sof``, rejection while
                                pending, abort of a channel whose source stopped, two-stream
                                commits at each stream's own boundary
``switch``               1, 2   input switches with queued frames, a switch to a source in
                                mid-frame, outputs moved between running channels, an output with
                                no channel
``resets``               1      each reset alone in mid-traffic, an access in the first cycle after
                                each, both together at their minimum length, a reset in each cycle
                                of a register write and read, an access held over a long core reset
``errors``               1      on each channel a line one pixel longer and one shorter than the
                                programmed width: only that channel's ``ERROR[8+N]`` is set, it
                                survives writes of zero and of other bits and clears on a one, and
                                the output still follows the model; then 11 unmapped addresses
                                read (zero, acknowledged) and written during traffic, each setting
                                ``ERROR[16]`` and changing no register or coefficient word
``random``               1, 2   five rounds of random geometry, stream mode, routing, gaps and
                                backpressure on all four channels
``sof_*``                1      release 1.2's rule, each case on its own channel beside clean
                                frames on the others, with ``ERROR`` cleared and read clear first,
                                compared under mask ``0x0001_0FFF`` against the model's frame
                                placement (``place_input``), and clean frames after the bit is
                                cleared raising nothing: ``sof_short_frame`` a single-stream frame
                                one line short, whose merged frame's pixels follow the model;
                                ``sof_mid_line`` an ``sof`` inside a line; ``sof_short_stream`` a
                                stream-1 frame one line short while stream 0 runs clean frames;
                                ``sof_stream_start`` a stream-0 ``sof`` on a line's first pixel
                                while stream 1 is inside a frame (a frame starts, nothing rises),
                                in both stream orders; ``sof_stream_flag`` an ``sof`` inside a
                                stream-1 line carrying stream 0's flag (the bit rises);
                                ``sof_abort`` a source stopped in mid-line, the channel aborted,
                                and the next pixel an ``sof`` (a frame starts, nothing rises)
``border_limit``         1      on every channel (two streams on 1 and 3), a direct-form frame
                                with ``H_STEP_INV`` left at its reset value of zero, then a
                                transposed frame. With a zero
                                inverse step only the limit of 63 entries ends the left border
                                pass, and the transposed frame waits for its border sums
``line_end``             1      transposed lines at factors 1/2, 3/4, 1/4 and 2/3 whose
                                ``out_width`` reaches past the ``m_last + 2`` outputs that the
                                input gives, so that every line ends on the last entry of the
                                line-end flush, in both stream modes
``drain_pause``          1      frames back to back on 96-pixel lines, 8 lines high, at vertical
                                factors 1/2, 1/4 and 1 (one, no and two drain lines). From a
                                frame's last pixel to line 1 of the next, less line 0, the input
                                pauses at least the drain lines' pixels and at most 64 cycles
                                more (measured: 114, 4 and 210 cycles)
``direct_line_gap``      1      direct form on every channel with sources valid and sinks ready in
                                every cycle, one frame per stream, in each stream mode: lines of
                                200, 64 and 300 pixels at steps ``0xE000``, ``0xF000`` and
                                ``0xC800`` and 96 at factor 1, then a seeded sweep of widths 16 to
                                400 at steps ``0x4000`` to ``0x10000``, each with an output width
                                of ``((in_width - 1) << 16) / h_step + 1`` so that no line is
                                cropped; fails on any cycle with the sink ready and no pixel
                                between a frame's first and last output pixel, counted per stream
``border_sum_rate``      1      transposed lines of 16, 19, 20, 22, 25, 26 and 40 pixels at named
                                reciprocal pairs (16 pixels at ``0x2D6D2``/``0x5A2B``, 5 lines to
                                4 and to 5), then a seeded sweep of widths 16 to 40 with
                                ``H_STEP_INV`` from ``0xFFFF`` down to ``0x4000`` and ``H_STEP``
                                its reciprocal rounded down, to nearest or up, three frames each
                                with 300 cycles of blanking; the cycles from a
                                frame's first accepted input pixel to its last must equal its
                                pixel count. In two-stream mode both streams' frames start
                                together with their lines alternating, the pair is measured as
                                one, and the output height leaves no line to the drain, since a
                                drain would pause the input inside the other stream's frame
``chroma_*``             1      transposed chroma, whose position comes from ``H_STEP`` while the
                                line's output count comes from ``H_STEP_INV``, every pixel against
                                the model: ``chroma_reciprocal`` steps ``0x100B6``, ``0x100C6``,
                                ``0x100CD`` and ``0x100C2`` on lines of 2,048 pixels with the
                                inverse rounded to nearest, which for these steps equals the one
                                rounded up, and then rounded down; ``chroma_inconsistent`` the
                                pairs ``0x10001``/``0x10000``, ``0x20000``/``0x9000``,
                                ``0x30000``/``0x6000`` and ``0x18000``/``0xB000`` on 16 x 4 frames
                                programmed to 17 x 4, in both stream modes;
                                ``chroma_sweep_reciprocal`` a seeded sweep of steps ``0x10001`` to
                                ``0x40000`` with the inverse rounded down, to nearest or up, on
                                lines of up to 2,048 pixels (1,024 in two streams);
                                ``chroma_sweep_arbitrary`` a seeded sweep of unrelated legal pairs
                                on lines of 16 to 32 pixels
``chroma_drift_edge``    1      transposed chroma at a drift just inside 24 outputs either way,
                                every pixel against the model. The drift of a line is
                                ``(in_width - 1) * (H_STEP_INV - 2^32 / H_STEP) / 2^16``
                                outputs. Pairs ``0x40000``/``0x10000`` and ``0x10001``/``0x4000``
                                on 32-pixel lines (+23.25 and -23.25) in both stream modes, then
                                2,048 pixels at ``0x40000``/``0x4300`` and ``0x20000``/``0x7D00``
                                (+23.99 and -23.99), 1,024 in two streams at ``0x18000``/
                                ``0xB0A4`` and ``0x2AAAB``/``0x5A06``, and 64, 300, 500 and 1,000
                                pixels at four more pairs (23.5 to 23.7 either way), each with
                                ``OUT_SIZE`` at the line's output count or above it; fails unless
                                every drift lies between 23 and 24 either way
``chroma_drift_beyond``  1      drifts of 47 and 149 outputs either way (``0x40000``/``0x10000``
                                and ``0x10001``/``0x4000`` on lines of 64 and 200 pixels) in both
                                stream modes, on frames whose chroma is never 0: in every line,
                                chroma follows the model before some pixel ``p`` and is 0 from
                                ``p`` on, while luma, flags and the pixel count follow the model.
                                Prints ``p`` for every line (10 of 65 and 10 of 201 at +47 and
                                +149, 33 of 51 at -149, all 17 pixels at -47), then runs the
                                32-pixel pairs of ``chroma_drift_edge`` strictly
``border_sum_hostile``   1      two-stream frames of 16, 17, 20 and 25 pixels at ``H_STEP_INV``
                                ``0x4000`` and ``0x5A2B``, then two seeded rounds of 16 to 40
                                pixels at ``0x4000`` to ``0x6000``, one frame per stream a round.
                                One stream leads by 2 lines or more, so that two of its
                                transposed output lines fall between lines 0, 1 and 2 of the
                                other's frame, and the output height leaves no line to the
                                drain. In every cycle from a frame's first accepted input pixel
                                to its last a pixel of either stream must be taken, and every
                                output follows the model. A stream's frames back to back would
                                leave less blanking than the specification asks, and the next
                                frame would wait for its boundary (20 cycles less the width on
                                lines of 16 to 19 pixels)
``border_sum_commit``    1      a commit that changes the inverse step between the two streams'
                                frame starts. A two-stream channel is loaded at idle with 17 x 8
                                to 7 x 8 at ``0x40000``/``0x4000``, and ``0x3F4E1``/``0x40B3``
                                wait in the programmed set. The source offers stream 0's line 0,
                                stream 1's lines 0 to 2 and then a line of each in turn, with no
                                idle cycle, and the commit is written so that it reaches the
                                channel from 2 cycles before to 32 cycles after stream 0's
                                ``sof``, one round for each cycle. Then 40 rounds take widths 16
                                to 20 in turn, seeded inverse steps from ``0x4000`` to ``0x4800``
                                and seeded commit times, on every channel. From the first ``sof``
                                to the end of both frames no pixel may wait at the input port,
                                except within a drain (its lines times the width, plus 64
                                cycles) after a frame's last pixel, and every output follows the
                                model under one of the two sets. Each round prints the set that
                                each frame took, the cycles from stream 1's ``sof`` to the end of
                                its line 3 and every hold
``chroma_drift_far``     1      transposed chroma far beyond a drift of 24 outputs, every pixel
                                against the model: 64 pixels at ``0x40000``/``0x10000`` (+47),
                                200 at ``0x20000``/``0x10000`` (+99), 400 at ``0x18000``/
                                ``0xC000`` (+33) and 300 at ``0x11000``/``0xC000`` (-57), with
                                output widths of 65, 201, 301 and 226, one pair on each channel.
                                The pairs run in one stream and in two with alternating lines,
                                with the sinks always ready and then ready half the time. The
                                table has unit gain with small side taps and the frames carry no
                                chroma 0, so each port also counts its outputs with chroma 0,
                                which must be none, beside its lines and pixels
=======================  =====  ==================================================================

The seed-2 runs of ``geometry``, ``switch`` and ``random`` share one run. Each
new test was seen to fail on a scratch copy of the bench with a planted fault:
one sink ready 99% of the time (workload, 399.0 Mpixel/s), a line error that
sees only early or only late ``eol``, unmapped pages not flagged, and a write
to ``ERROR`` that clears the line bits.

The ``sof_*`` tests were run on the release 1.1 RTL as well: ``sof_short_frame``,
``sof_mid_line``, ``sof_short_stream`` and ``sof_stream_flag`` fail there
(``ERROR`` reads 0), and ``sof_stream_start`` and ``sof_abort`` pass on both.
Each of these planted faults, on a scratch copy, fails at least one of them: a model in which an
``sof`` always starts a frame, a model without the new rule, an RTL that raises
the bit for an ``sof`` while either stream is inside a frame, an RTL that reads
the pixel's own ``stream`` flag inside a line, and an RTL whose abort leaves the
frame state. Not tested: that no pixel raises the bit during the one-cycle
flush of an abort (the register port cannot place it), and an ``sof`` dropped
for a wrong switch tag against ``ERROR``. An ``sof`` that waits for its frame
boundary occurs only inside ``sof_short_frame``.

The rate and chroma tests were run on the release 1.4 RTL, where each of
them fails (record r18 gives what each found). Luma follows the model in every
frame.

``chroma_drift_far`` fails on the release 1.6 RTL, whose pairing queue
covers a drift of 24 outputs. In every round each pair's lines carry chroma 0
from some pixel on (220 of 260, 692 of 804, 324 of 1,204 and 420 of 904
pixels of a frame at +47, +99, +33 and -57), while luma stays exact. It
passes on the current RTL at 3 to 6 taps.

``border_sum_commit`` cannot place its commit in a chosen core cycle, since
the commit goes through the register port. A build that adds
``tests/probe/scaler_channel_probe.sv`` binds a probe to every channel's ports,
and each round then prints where its commit reached the channel against each
stream's ``sof``, and checks that a stream took the new set when the commit
came 3 or more cycles before its ``sof`` and the old one when it came 3 or
more cycles after. The sign-off runs have no probe and accept either set. At
seed 1 the commits fell from 2 cycles before to 32 cycles after stream 0's
``sof``. The test passes on the current RTL at 3 to 6 taps and fails on the
release 1.6 RTL at every tap count:

=====  ==========================================================================
Taps   Release 1.6 RTL, seed 1
=====  ==========================================================================
3      5 holds of 1 cycle in 75 rounds
4      stopped at 60 errors: wrong luma on the first pixels of a frame (621 for
       1023 at column 0), frames judged against the wrong set, and a hold
5, 6   as at 4 taps
=====  ==========================================================================

The 1-cycle holds came whenever a commit reached the channel 2 cycles before
either stream's ``sof``, at every tap count, because the active copy loaded
only after the stream's frame permission had dropped for a cycle. The wrong
luma at 4 to 6 taps came from border sums of the other stream's set when the
commit changed the inverse step during a border pass shared by both streams.
With the chroma engine's RTL but the release 1.6 border pass and
configuration, the same test saw 34 holds in 75 rounds at 6 taps, the longest
13 cycles (98 cycles for stream 1's first 85 pixels), and 28 at 5 taps, the
longest 5.

The sign-off command also runs every test on the synthesized and the routed
netlists from random and all-ones start states, measures line and branch
coverage, and draws mutants from the RTL.

Design review cases are mapped to these tests in the design review table.

Running it
==========

``signoff run signoff/scaler_engine.toml --only bench`` builds and runs all
twelve runs. They build the channels at 3 taps. ``make bench-taps``, a step of
``make ci``, runs ``border_sum_commit`` and ``chroma_drift_far`` at 4, 5 and 6
taps in the simulator, with the channel probe, and fails unless every run
exits cleanly with ``BENCH PASS``.
One run alone can be built with Verilator from the files in the design
description, with the kit's SRAM models (``-DFUNCTIONAL``) and a model of
the clock-gate cell, and started with ``+test=NAME +seed=N``.

The 120 MHz grade
-----------------

The grade runs the same twelve runs on the same RTL, model and testbench,
each with ``+period_ns=8.333``, from design descriptions that
``scripts/grade_designs.py`` writes from the base's (``make g120-designs``).
The testbench takes its core period from that argument, so the throughput
figures are 480 Mpixel/s where the design keeps one pixel a cycle in each
channel. The sign-off command's lock check holds the coefficient file and
the release 1.2 change's patch to their locked copies in both grades. A bench
item that a grade misses would stand in
``tb/pending`` with its figure; none does.

The 2x2 derivative
------------------

The derivative has the base's RTL, netlist and clock, so its top's sign-off
run takes the base's design description as it stands and runs the same
twelve runs at 10 ns. Its mutant draw is the top's, as in the base. What it
adds is layout checks, which the release notes list under release 1.4 (``make own-checks-2x2``); the
scan-shift simulation runs the derivative's top netlist with the base
partition's, and the four-state reset simulation is the RTL's, the same as the
base's.

Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, at each level, and a run catches a mutant when it fails or hangs. The
partition's draw lies in its own modules, simulated as ``dut.u_channel0`` of
this bench. On the release 1.6 RTL (run r19, the same draws and verdicts as
run r18 on release 1.5):

=========  ==============  ==========================================
Level      Draw (bar)      Caught
=========  ==============  ==========================================
top        all (85%)       25 of 30 (83.3%), 3 more proved equivalent
                           and 1 set aside; open in ``signoff/pending``
top        control (70%)   19 of 20 (95%)
partition  all (85%)       28 of 30 (93.3%)
partition  control (70%)   20 of 20 (100%)
=========  ==============  ==========================================

The grade's and the derivative's tops draw the same mutants with the same
result. The sign-off command's mutant run of the top on the release 1.5 RTL,
repeated with the bench unchanged, gave the same verdict for every mutant of
both draws. Release 1.6 numbers the line-number mutant 32, where release 1.5
drew it as 33. The survivors, and what is known of each:

===================  =================================================  ==============================
Level, number        Mutant                                             Outcome
===================  =================================================  ==============================
top 21, partition    ``horiz_filter``, a bit of tap 2 of the stream-1   changes no output: that entry
15                   first-pixel border sum stuck at 1 or inverted      reaches output -1 only
top 29               ``horiz_filter``, bit 17 of the scaled direct sum  changes no output: the sign
                     stuck at 1 in its sign test                        bit decides the test
top 23               ``horiz_filter``, the border walk's entry count    changes only a left pass of
                     starting at 17 for 1                               over 46 entries, which no
                                                                        inverse step within the
                                                                        limits gives
top 32               ``chan_input``, the line number loaded in every    changes no output: a waiting
                     cycle                                              first pixel's line number
                                                                        stays put on lines of two
                                                                        pixels or more
top 18               ``vert_filter``, the word-valid flag of stream 0   survives, not reachable
                     set by every coefficient acknowledge
top 92 (control)     ``horiz_filter``, the flush buffer's frame flag    survives, not analysed
                     stepped at every line end
partition 14         ``chan_input``, row bit 8 (column bit 10)          proved for release 1.4's RTL,
                     inverted in single-stream mode                     ``row_remap`` and
                                                                        ``row_remap_two``
===================  =================================================  ==============================

Top 18, 23 and 32 were also run, each in the sign-off command's mutant bench
of CI's build, under eight tests (``stalls``, ``random``, ``geometry``,
``workload``, ``switch``, ``latency`` with ``border_sum_rate`` and
``drain_pause``, ``errors`` with ``line_end`` and ``border_limit``, ``commit``
with ``coef``) at seeds 1 to 4, 96 runs in all, and none failed. Top 18, 21,
29 and 32 and partition 14 and 15 are the survivors of release 1.4's draws
at the same places. The left border walk of a frame covers at most 16 border
pixels at 3 taps within the limits, and its count ends a pass at 63, so a
count started at 17 still ends it late enough. Only a zero inverse step,
outside the limits, makes the pass run to its limit, and then the sums feed no
output, since that frame runs in direct form (``border_limit``).

The line number of a pixel is read only on the first pixel of a line, where
the vertical filter decides whether that line produces output. Once a first
pixel is loaded its line is open, since a line within the limits has at least
16 pixels, so the stream, its line count and its frame flag cannot change
while the pixel waits, and a stream's configuration copy loads only between
its frames. The number loaded in every cycle is then the number loaded with
the pixel for as long as the vertical filter reads it. Only a line of one
pixel, outside the limits, closes at its first pixel and moves the count
under it. The change was also made by hand in a copy of the RTL, on channel 1
alone, and all twelve runs pass on it in the simulator. The same holds for the
word-valid change on channel 0 alone.

The vertical word race cannot be made at the ports. A stream fetches its next
vertical word when a line that produces output enters the line store, and the
fetch takes the first free slot of the coefficient memory. The horizontal
filter leaves a slot free at the start of every output line, and it starts the
output of that same input line at most nine pixels after the line entered
(three pixels of prefill and six stages of the vertical filter). A stream-0
frame can start only after that line has ended, at least 16 pixels later, so
the acknowledge always comes first. A fetch at a stream-1 frame start finds the
horizontal filter idle unless stream 0 is inside a frame, and stream 0 cannot
then start one. A scratch copy of the bench watched the vertical filter on
two-stream frames with the sinks ready 15% of the time. It saw a stream-1
fetch still waiting after a stream-0 frame start on lines of 4 to 6 pixels,
outside the limits (3 seeds), and never on lines of 10 to 15 or 16 to 24
pixels (12 seeds each).

Proofs
------

The proofs were made for release 1.4's draws and were not run again on the
release 1.5 RTL. ``make -f tools/mutants.mk prove-mutants`` runs each proof job in
``tools/mutant_proofs``: the mutant is a patch on a copy of the RTL in the
build folder, which synthesis turns into a netlist, and the equivalence
checker compares that netlist with the unchanged RTL, in every cycle from a
reset of two cycles, at every output and macro pin. The target fails unless
every job ends proved (exit 0). The condition that a proof relies on is given
as inputs held at a constant in its job. A wrong patch was seen to fail the
target with exit 1, and so does a patch that does not apply.

==================  ================================  ==================  ============
Job                 Top and condition                 Result              Mutant
==================  ================================  ==================  ============
``horiz_sign``      horizontal filter at three taps,  proved, exit 0      top 33
                    functional mode
``row_remap``       channel input and line store,     proved, exit 0      partition 15
                    single-stream mode held, and
                    row bit 8 inverted again at
                    each bank's address pins
``row_remap_two``   the same in two-stream mode,      proved, exit 0      partition 15
                    without the inversion
``border_tap``      horizontal filter at three taps   no answer, exit 2   partition 17
``border_tap_top``  horizontal filter at three taps   no answer, exit 2   top 5
``tail_count``      horizontal filter at three taps   no answer, exit 2   partition 29
``line_number``     channel input and vertical        not equivalent,     top 29
                    filter, inputs free               exit 1
==================  ================================  ==================  ============

The sign test reads only the sign bit, so ``horiz_sign`` needs no condition,
and the reading that the sums never reach 2\ :sup:`17` is not used. With row
bit 8 inverted again at the bank pins, ``row_remap`` finds the mutant and the
RTL alike at every output and macro pin, so the mutant changes nothing but that
bit of the row, the same way for every read and write-back, which leaves what
each read returns unchanged. Without that inversion the job fails (exit 1) at
bit 8 of a bank address. Neither job covers a change of stream mode, which is
made only between frames. The first line of every frame then rewrites each
column word that the frame reads, and tap words read on the first two lines
reach no output.

The last four jobs stay outside the target and can be run one at a time
(``prove-NAME``). The checker pairs registers one to one, or one with the
inverse of another, and these mutants need a relation that holds only in
some states. The stream-1 border entry of tap 2 reaches the bank entry that
the first pixel adds to output -1, which differs only while the transposed
tail count stands at its start. Bit 11 of the line-end count needs the count
bounded by the line length, at most 2,048 pixels. The line number needs lines
of two pixels or more and a configuration that holds within a frame, which
no constant input expresses. With the inputs free, and again with enable,
stream mode, tag and abort held, the checker found a difference at the
vertical filter's ready (exit 1). These remain survivors of the reading
alone.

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
* No test reaches the vertical word race after a coefficient rewrite (the
  word-valid mutant), which lines of 16 pixels or more cannot make.
* A lost line-end flag of the last flush entry shows only from a start other
  than all ones, so the mutant check, which starts from all ones, cannot see it.
* Pairs of ``H_STEP`` and ``H_STEP_INV`` that drift by more than 24 outputs
  over a line are checked against the model only on the eight pairs of
  ``chroma_drift_beyond`` and ``chroma_drift_far``, on lines of 64 to 400
  pixels.
* Five survivors of the top's draw rest on reading alone: the stream-1 border
  entry of tap 2, the sign test's bit, the border walk's count start, the line
  number loaded in every cycle, and the word-valid race. The row-address
  proofs are of release 1.4's RTL and do not cover a change of stream mode.
