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
the ``stalls`` run. ``limits_recovery`` and ``width_zero_recovery`` run
after ``coef``, and ``vertical_word_stall`` and ``chroma_step_change`` after
``resets``.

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
``line_rate_taps``       1      transposed frames just below factor 1, with sources valid in every
                                cycle and sinks always ready, three frames back to back per
                                stream: 19 x 6 to 18 at ``0x12B90``/``0xDAC6``, 99 x 6 to 82 at
                                ``0x13D5A``/``0xCE82``, 40 x 4 at ``0x12BBB``/``0xDAA6``, 37 x 7
                                at ``0x10F6C``/``0xF174`` and 250 x 6 in two streams at
                                ``0x13E09``/``0xCE11``; fails on any cycle inside a frame with
                                the input valid and not ready, but for the drain's pause at the
                                start of a following frame, and checks every frame against the
                                model. Run by ``make bench-taps`` at 3 to 6 taps
``width_zero_recovery``  1      channel 3 at 17 x 9 to 10 x 10 (``0x20000``/``0x8000``), then the
                                same set with ``IN_WIDTH`` 0 committed between frames and three
                                frames of 9 lines of 16 pixels behind up to 20 idle cycles, each
                                to be taken within 10,000 cycles with assertions on; then an abort
                                that loads the legal set and one exact frame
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
``vertical_word_stall``  1      a two-stream frame whose first output line's vertical word can be
                                read only after the other stream's long output line, stalled at
                                the sink, has freed the coefficient memory; the input must take
                                the frame's line 1 while the sink stands, and every output must
                                follow the model (Mutants, Added tests)
``chroma_step_change``   1      transposed chroma across a change of ``H_STEP`` between frames,
                                ``0x18000`` then ``0x30000``, where output 1 of the second frame
                                lies on the sample column that the first frame's odd output held;
                                every output against the model (Mutants, Added tests)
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

``line_rate_taps`` fails on the release 1.7 RTL at 5 and 6 taps with 53
holds of one cycle in its five cases (8, 9, 3, 21 and 12), each just before
the last pixel of a channel line from the frame's second output line on, and
passes at 3 and 4 taps. It passes on the current RTL at 3 to 6 taps.
``width_zero_recovery`` fails on the release 1.7 RTL, where the check on the
tag of the chroma engine's word fails twice in each frame of width 0 (6
failures). Every frame is taken and the frame after the abort is exact on
both.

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
``make ci``, runs ``border_sum_commit``, ``chroma_drift_far`` and
``line_rate_taps`` at 4, 5 and 6 taps and ``line_rate_taps`` at 3 taps in the
simulator, with the channel probe, and fails unless every run exits cleanly
with ``BENCH PASS``.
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
this bench, and every mutant run starts from all ones. The figures below are
those of the mutant runs of the sign-off command on the RTL of this release
(run r21), with the bench as it stood before ``vertical_word_stall`` and
``chroma_step_change`` were added:

=========  ==================  ============================================
Level      Draw (bar)          Caught
=========  ==================  ============================================
partition  all (26 of 30)      26 of 30 (86.7%), 1 more proved equivalent
partition  control (14 of 20)  18 of 20 (90%), 1 more proved equivalent
top        all (26 of 30)      28 of 30 (93.3%), 2 more proved equivalent
                               and 1 set aside
top        control (14 of 20)  19 of 20 (95%)
=========  ==================  ============================================

The 120 MHz grade's partition and top and the 2x2 derivative's top draw the
same mutants with the same survivors. We ran the mutant check of both levels
again with the two tests in the bench, from the same draws. It caught
partition 92 and top 108, so the partition's control draw gives 19 of 20 (95%)
and the top's 20 of 20 (100%), and every other verdict stayed. The sign-off
runs of release 1.8 (run r22), with both tests in the bench, gave the same:
86.7% and 95% at the partition, 93.3% and 100% at every top, with the
survivors below but for partition 92 and top 108. The survivors of run r21,
and what is known of each:

=======================  ====================================================  ================================
Level, number            Mutant                                                Outcome
=======================  ====================================================  ================================
partition 11             ``horiz_filter``, the left border walk's end test     changes no output: the pass
                         (next position left of pixel -1) stuck at 0           ends a cycle later, long before
                                                                               its sums are needed
partition 23, top 21     ``horiz_filter``, tap 2 of the stream-1 first-pixel   changes no output: that entry
                         border sum, bit 3 inverted (partition) or bit 8       reaches output -1 only
                         stuck at 1 (top)
partition 29             ``horiz_filter``, the store input guard's walker      changes no output: the bound
                         bound taken one column higher                         still lies at or left of every
                                                                               column read later
partition 30             ``horiz_filter``, the output count's multiply left    changes no output: the count
                         busy by an abort                                      is ready long before line 2
partition 90 (control)   ``horiz_filter``, the second entry of the chroma      changes no output: a second
                         engine's line queue never loaded                      line never waits there
partition 92 (control)   ``horiz_filter``, the chroma engine's held-sample     caught by the added test
                         flag neither cleared at a line start nor set          ``chroma_step_change``
top 17                   ``vert_filter``, the word-valid flag of stream 0      changes no output within the
                         set by every coefficient acknowledge                  limits
top 108 (control)        ``vert_filter``, the first pixel of an output line    caught by the added test
                         no longer waits for its vertical word                 ``vertical_word_stall``
=======================  ====================================================  ================================

Each mutant was also made by hand in a scratch copy of the RTL, where it acts
on all four channels. The top's twelve runs, which hold every test of the
partition's, were run on each copy in the simulator, from an unknown start
state. Partition 92 failed ten of them with unknown chroma, and every other
copy passed all twelve. Seeds 2 to 5 of the runs that reach each changed
block, 48 runs on the other seven copies, passed as well.

Added tests
-----------

Both tests run after ``resets`` in the same run
(``+test=resets,vertical_word_stall,chroma_step_change +seed=1``), in the
design descriptions of both levels. They add about 1.2 s to it in the
simulator. Both pass on the RTL at seed 1 with 3 to 6 taps, and at seeds 2 to
4 with 3 taps.

Top 108 lets the first pixel of a line that produces output enter the line
store without its vertical coefficient word. The word is fetched ahead, in a
free slot of the coefficient memory, and it can be late only when the
horizontal filter keeps that memory busy. ``vertical_word_stall`` makes that
happen on every channel in two-stream mode. Stream 1 ends a frame on vertical
phase 16. Stream 0's line 2 then gives an output line of 512 pixels at
``H_STEP`` ``0x5555``, whose phases are 0 only at its first output, and stream
1's next frame follows that line at the input. The sink stops for 700 cycles
near the end of the long line while stream 1's lines 0 and 1, which give no
output, are taken, so the phase-0 word of stream 1's first output line can
only be read after the sink moves again. The test checks at the input port
that stream 1's line 1 was taken while the sink stood (499 cycles before it
moved, at seed 1), and every output against the model. On the mutant, line 0
of that frame is filtered with the phase-16 word, and 448 to 510 of its 512
pixels differ in luma on the four outputs (seed 1). It fails at seeds 2 to 4
as well, and in the repeated mutant run of the top, where the mutant acts on
``u_channel3`` alone, output 3 fails.

Partition 92 keeps the chroma engine's flag for a held sample at its state
from power-up. From all ones, the start of every mutant run, the flag stays
set, and an output whose left sample column equals that of the sample held for
its parity takes the held sample, which may come from another line or frame.
``chroma_step_change`` runs a transposed frame at ``H_STEP`` ``0x18000`` with
two outputs a line, whose odd output ends on sample column 3, and then a frame
at ``0x30000``, whose output 1 lies on column 3 with weight 0, on every
channel in one stream and then in two. We built the bench with Verilator and
started it from all ones, as the mutant runs are. On the mutant, output 1 of
the second frame's first line then has the wrong chroma on every channel in
both rounds (8 errors at seed 1), and a random start fails it on two channels.
The repeated mutant run of the partition fails in the same test. From zeros
the flag stays clear, every left sample is read again, and the chroma is
right, but the extra reads hold the input: ``border_sum_rate`` then fails on
three channels, with the input held in each of their frames (seed 1).

No output change
----------------

The other seven survivors change no output or port within the
specification's limits. For most of them the reason rests on reading, as
each paragraph says, and the runs above support it.

Partition 11 ends the left border walk one cycle later, when the position has
already left the range, and adds no read. The turn to the right border also
waits for the 6-cycle multiply that places it, so a pass lasts longer only
when its left walk outlasts the multiply. A probe in a scratch copy followed
1,854 passes through the twelve runs. On the mutant 17 of them ended one
cycle later, their sums were ready at least 50 cycles before the frame's
first transposed pixel reached the horizontal filter (10 cycles over all
passes within the limits), and no frame's first pixel was taken in another
cycle. A left walk outlasts the multiply only when the other stream's output
lines keep the memory busy at the pass start, and the frame's own lines 0 and
1, which give no output, then leave it free long before line 2. That bound
rests on reading.

Partition 23 and top 21 change the stream-1 left border sum of tap 2. The
first real pixel of a transposed line carries the left border sums, and at 3
taps its tap ``t`` adds to output ``1 - t``, so tap 2 adds to output -1,
which the accumulator drops before the line's first output. Nothing else
reads that entry. The proof jobs ``border_tap`` and ``border_tap_top`` (see
Proofs) hold exactly these two changes.

Partition 29 moves the store input guard by one column. The guard holds a
pixel of a later line of the same stream while its column is one that the
chroma engine may still read, and each walker's share of that bound lies one
column left of the left sample of its next output. The mutant takes that
column itself. Every column that a walker reads later is that column or one
to its right, and requests already queued count with their own left columns,
so the bound still holds. A probe found that the guard never held a pixel in
the twelve runs, so the runs say nothing here and the verdict rests on
reading.

Partition 30 leaves the output count's multiply running after an abort. It
ends within 7 cycles and may mark a stream's count valid before that stream's
next frame asks for it. Every line comes inside a frame that starts after the
abort, the frame start clears the mark and queues a new multiply, and that
one ends within 14 cycles of the frame start. The count is first used by the
frame's line 2, at least 32 input pixels later. The twelve runs hold 7 aborts.

Partition 90 never loads the second entry of the queue of output lines that
the chroma engine has still to walk. A second line would have to enter the
line store while the engine still works on the line before the first. A
transposed output waits for its chroma, and the six-entry queue ahead of the
horizontal filter stops the store's input within ten pixels of the next
line, so the engine takes up each line before the next one, of 16 pixels or
more, can follow. A probe saw no load of the second entry in the twelve runs,
and with that entry unknown in the simulator every run passes.

Top 17 sets stream 0's word-valid flag whenever a vertical word of stream 1
arrives. It matters only if stream 1's fetch arrives after stream 0's frame
start has cleared the flag and before stream 0 reads its own word, with the
old word at the same phase and the coefficients rewritten since, which needs
the channel stopped and idle. A fetch waits only while the horizontal filter
reads the coefficient memory in every cycle, or holds a read for a stalled
output, and so only within one output line, since a line's first output uses
word 0 from its register. Stream 1 fetches at its frame start and at the start
of each line that gives output. At its frame start its previous frame has left
the channel, since a stream waits for its own boundary, so the memory is busy
only with stream 0's output, and stream 0 is then inside a frame and cannot
start one. At a line start the fetch takes the free slot of that line's own
first output, which comes before the line's tenth pixel enters the line store
(six pixels in the vertical filter and three in the prefill), while stream 0's
``sof`` can only follow the line's last pixel. ``vertical_word_stall`` holds a
stream-1 fetch for 700 cycles, but inside stream 0's frame, and passes on the
mutant. A probe saw no stream-1 word arrive in the twelve runs while stream 0
had its flag clear and a line to plan. The verdict rests on reading.

Proofs
------

The proofs were made for release 1.4's draws, on release 1.4's RTL, and were
not run again. ``make -f tools/mutants.mk prove-mutants`` runs each proof job
in ``tools/mutant_proofs``: the mutant is a patch on a copy of the RTL in the
build folder, which synthesis turns into a netlist, and the equivalence
checker compares that netlist with the unchanged RTL, in every cycle from a
reset of two cycles, at every output and macro pin. The target fails unless
every job ends proved (exit 0). The condition that a proof relies on is given
as inputs held at a constant in its job. A wrong patch was seen to fail the
target with exit 1, and so does a patch that does not apply.

==================  ================================  ====================
Job                 Top and condition                 Result (release 1.4)
==================  ================================  ====================
``horiz_sign``      horizontal filter at three taps,  proved, exit 0
                    functional mode
``row_remap``       channel input and line store,     proved, exit 0
                    single-stream mode held, and
                    row bit 8 inverted again at
                    each bank's address pins
``row_remap_two``   the same in two-stream mode,      proved, exit 0
                    without the inversion
``border_tap``      horizontal filter at three taps   no answer, exit 2
``border_tap_top``  horizontal filter at three taps   no answer, exit 2
``tail_count``      horizontal filter at three taps   no answer, exit 2
``line_number``     channel input and vertical        not equivalent,
                    filter, inputs free               exit 1
==================  ================================  ====================

``border_tap`` and ``border_tap_top`` are the changes of partition 23 and top
21 of the current draws, and their patches still apply to the current RTL.
The checker pairs registers one to one, or one with the inverse of another,
and these need a relation that holds only in some states, since the entry
differs only while the transposed tail count stands at its start. On the
current RTL ``make -f tools/mutants.mk prove-border_tap`` stops at synthesis,
because the three-tap top that the jobs of the horizontal filter share lacks
the ports that the chroma engine added to the filter. The patches of
``horiz_sign`` and ``tail_count`` no longer apply.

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
* The verdicts on partition survivors 11, 23, 29, 30 and 90 and top survivors
  17 and 21 rest on reading, backed by runs where the Mutants section says
  so. The row-address proofs are of release 1.4's RTL and do not cover a
  change of stream mode.
* The chroma engine's guard at the line store input never holds a pixel in
  the bench, so its hold is not exercised.
* At 5 and 6 taps, which no product builds, ``line_end`` assumes the first tap
  at -1 and fails. ``make bench-taps`` runs ``border_sum_commit``,
  ``chroma_drift_far`` and ``line_rate_taps`` alone at these tap counts.
* In transposed form an ``OUT_WIDTH`` of 0, outside the limits, takes one
  frame whole and then holds the input until an abort, which recovers the
  channel. A scratch probe of out-of-limit sets found it at 3, 4 and 6 taps.
  No test of the project covers it, and the RTL is not mended.
