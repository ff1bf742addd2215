=============
Design review
=============

The plan was reviewed before the RTL was written, from the requirements and
the plan alone, by working concrete cases through it. A second set of cases
came later from reading the plan and the requirements. Each row
gives the failing case, its severity, the fix now in the specification, and
what covers it. Test names are the testbench's ``+test=`` groups (see the
verification plan).

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A 1,366-pixel line followed by one idle cycle: the write-back of column
       1364 and the read of column 0 of the next line meet on bank 0.
     - high
     - Write-back holding register per bank, with a bypass for a read of a
       held row. Lines are at least 16 pixels.
     - ``geometry``: widths of every residue mod 4 with 0 to 2 idle cycles,
       both stream modes, and lines of 1,366, 2,048 and two streams of 1,024;
       assertion in ``line_store`` that no bank sees a read and a write in one
       cycle.
   * - R2
     - At factor 1, 1,080 lines: output lines 1078 and 1079 need lines that
       never arrive.
     - high
     - End-of-frame drain of up to two lines, counted from the programmed
       height, with the live tap replaced by the newest stored line.
     - ``geometry``: vertical factors 1, 1/2, 1/4 and 3/4 in both stream modes
       with the source stopping after one frame.
   * - R3
     - At horizontal factor 2 the coefficient macro needs a vertical read at
       every line start while the horizontal filter reads every cycle.
     - high
     - Word 0 is held in a register, so every phase-0 position frees a slot,
       and the vertical word is prefetched into a shadow register.
     - ``workload`` (400 Mpixel/s) and ``geometry``: back-to-back lines at
       factors 2, 1, 1/2 and 1/4; assertion in ``coef_store`` of one access a
       cycle.
   * - R4
     - A register access to a running channel's coefficients takes the macro
       in a filter cycle.
     - medium
     - The register port reaches the memory only while the channel is
       disabled and idle; otherwise the access is refused with an error bit.
     - ``coef``: accesses to a running and a stopped channel.
   * - R5
     - Geometry written field by field while frames arrive gives a frame with
       mixed settings.
     - medium
     - Programmed and active sets, loaded at the frame boundary after a
       commit; drop until ``sof`` after an input switch or a reset.
     - ``commit``: mid-frame geometry writes with the commit after an ``sof``,
       a commit racing an ``sof``; ``switch``: a switch to a source in
       mid-frame; ``resets``: a core reset in mid-frame.
   * - R6
     - A reset of one domain clears held address and data while the other
       domain samples them.
     - medium
     - Held address, data, write flag and read data have no reset and load
       only while their side is idle.
     - ``resets``: each reset in each cycle of a write and of a read, at the
       minimum length, alone and together, from a random start.
   * - R7
     - The first partition size put 280,000 um2 of cells at 81% of the free
       area.
     - high
     - Utilization is counted over the placeable area, and the partition is
       sized from the first synthesis.
     - Partition floorplan, global placement and global route with density
       and congestion maps; the floorplan check script.
   * - R8
     - Band registers tapped early off the clock trunk are clocked 1.6 ns
       before the video-out registers and 3 ns before the partitions.
     - medium
     - Band registers hang on branches balanced to the partitions' internal
       latency.
     - The top's clock tree run and the flat insertion and skew report.
   * - R9
     - Hold across the partition boundary needs about 0.67 ns of delay a bit
       at the fast corner.
     - medium
     - Band registers clocked within 0.1 ns of the pin registers, and
       partition port budgets with minimum delays.
     - Flat timing at the fast corner and the hold-buffer area report.
   * - R10
     - Ready seen two registers late lets four beats into a two-entry skid
       buffer.
     - medium
     - Every register stage on a valid/ready path is a two-entry skid stage
       with a registered ready.
     - ``stalls`` and ``random``: random ``voutK_ready`` and random input
       gaps, scoreboarded pixel by pixel.
   * - R11
     - The transposed form at factor 1/4 spends 12 extra cycles a line on
       replicated border inputs.
     - medium
     - Border coefficients are summed once per frame and added to the first
       and last real pixels' coefficients.
     - ``geometry``: factors 1/2 and 1/4 with back-to-back lines, each input
       taken one a cycle from line 1 of a frame on.

Second set of cases
===================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - After an input switch, the old input's ``sof`` queued in the skid
       stages starts the frame.
     - high
     - A switch tag travels with every pixel from the crossbar, and the
       channel waits for an ``sof`` with the new tag.
     - ``switch``: input switch with back-to-back frames.
   * - S2
     - Overlapping the drain with the next frame overwrites lines that the
       drain still needs.
     - high
     - The drain never overlaps the next frame: the input pauses.
     - ``geometry``: three frames with no blanking at vertical factors 1 to
       1/4.
   * - S3
     - An output moved between two running channels gets a partial frame.
     - medium
     - The output detaches at the old channel's next ``sof`` or idle state and
       attaches at the new channel's ``sof``.
     - ``switch``: output moves between unaligned channels.
   * - S4
     - A source that stops mid-frame locks its channel until a core reset.
     - medium
     - A per-channel abort ends the frame and loads a pending set.
     - ``commit``: abort after the source stops.
   * - S5
     - In two-stream mode no moment is between frames of both streams.
     - medium
     - An active copy per stream, loaded at that stream's boundary; a
       channel-wide change waits for both streams.
     - ``commit``: unaligned streams with commits.
   * - S6
     - Writes made while a commit is pending leak into it.
     - medium
     - Writes to a pending set are rejected with a sticky error, and pending
       is readable.
     - ``commit``: writes while pending.

Findings on the release 1.2 plan
================================

Release 1.2 raises the line error for an ``sof`` taken as an ordinary pixel,
made in metal alone on the routed partition of release 1.1. Its plan was
reviewed in the same way before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - A change configuration that runs under its own name
       (``scaler_channel_eco``) writes its run where neither the top's levels
       check nor the own checks look for the partition's run.
     - high
     - Each change configuration carries its level's name and includes that
       level's limits, and runs with ``--out build/signoff/<level>``.
     - Release run r12: the top's ``levels`` check passes on the changed
       partition's run.
   * - E2
     - The paired equivalence job matches registers one to one, so a layout
       netlist with 64 spare flops and scan chains fails against a netlist
       synthesized from the patched RTL, whatever the change.
     - high
     - The RTL job proves the changed netlist against the patched RTL and
       must fail against the unpatched RTL. The paired job runs against
       release 1.1's netlist and must name the line-error register's data
       input as the only differing point.
     - ``make release-equiv`` in r12 (all three jobs).
   * - E3
     - The metal-only check compares only the layers below Metal1, so it
       cannot list the changed masks, and on the merged top it passes whether
       or not the merge took the changed partition.
     - high
     - Every metal and via layer is compared and listed. The partition's
       differences must be on its routing layers, and the merged top's must
       lie inside the partition outlines on the same layers.
     - ``make release-masks`` in r12, and ``make release-masks-fail``, where
       the merged check fails on a top merged with the 1.1 partition.
   * - E4
     - A sticky error bit cannot show whether one ``sof`` with a wrong ``eol``
       raised one event or two, and the register port cannot place an
       ``sof`` inside the one-cycle flush of an abort.
     - medium
     - Both cases dropped. A source stalled in mid-frame, then aborted, whose
       next pixel is an ``sof``, must start a frame and raise nothing.
     - ``sof_abort`` (in the ``errors`` run).
   * - E5
     - The first wording let the ``stream`` flag of a pixel inside a line
       decide, which the RTL ignores there: an ``sof`` inside a stream-1 line
       carrying stream 0's flag joins the stream-1 line.
     - medium
     - The rule is stated on the line's stream: an ``sof`` inside a line, or
       on a line's first pixel while that line's stream is inside a frame,
       raises the error.
     - ``sof_stream_flag`` and ``sof_stream_start`` (in the ``errors`` run).

Findings on the release 1.3 plan
================================

Release 1.3 adds a 120 MHz grade of the engine (``g120``), laid out again
from synthesis at an 8.333 ns core clock beside the released 100 MHz base.
Its plan was reviewed in the same way, with the base's routed layouts timed at
8.333 ns as the concrete cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The partition's coefficient, status and select budgets assume short
       wires between registers that the top does not have: ``coef_wdata``
       reaches ``u_channel3`` about 6.8 ns after the partition's mean clock,
       and the ``held_rdata`` paths were missing from the plan.
     - high
     - The grade's budgets are taken from the routed top's paths at 8.333 ns
       (``make g120-budgets``), interface by interface, with margin. The top
       repairs its long nets at the grade's clock.
     - Runs r13 and r14: the budget table in the floorplan document, SIGNOFF
       PASS at both levels of the grade, and the own flat timing at 8.333 ns.
   * - G2
     - Reset release fails at both levels at 8.333 ns. The partition's window
       of -0.6 to 3.5 ns has no period term and forces 1.84 ns of delay cells
       onto the reset tree.
     - high
     - The release is budgeted across both levels: the latest arrival from
       the routed top, the earliest one fast-corner skew ahead of the mean
       clock (-0.2 ns), so no delay cells are needed.
     - Recovery and removal at both levels in r14, and flat.
   * - G3
     - The partition's functional-mode scan ports fail their 5.5 ns budgets
       at 8.333 ns, while the top keeps about +0.35 ns on the same chains.
     - medium
     - Budgets derived again from the routed top, with the earliest arrivals
       of the functional mode carried into the grade's shift constraints.
     - Shift-mode hold and setup at both levels in r14; the own scan shift
       simulation on the grade's netlists.
   * - G4
     - Grade edits in the base's flow files or constraints change the base
       stages' inputs, rebuild release 1.1 and can break release 1.2's
       change, which connects by generated names.
     - high
     - The grade's constraints, settings and stage scripts are its own files
       in ``constraints/g120/`` and ``flow/g120/``, chosen by make variables
       whose defaults leave the base's stage inputs as they were.
     - Every stage-input digest of the base equal to release 1.2's, and
       ``make signoff`` checks the base DEF digests before the grade.
   * - G5
     - The own checks read the base's reports, parasitics and 10 ns
       constraints by default, so a grade run could pass on the base's data.
     - high
     - The grade has its own check targets, and the checks fail on a sign-off
       report whose name or core period is not the expected one, and on
       constraints with another core period.
     - ``make own-checks-g120``, and the checks seen failing on the base's
       runs with the grade's period (r13).

Findings on the release 1.4 plan
================================

Release 1.4 adds the 2x2 derivative of the 100 MHz engine, the released
partition in two rows of two for a slot of 2,250 x 3,400 um, with only the
top laid out again. Its plan was reviewed in the same way, with the base's
configurations, checks and stage scripts run against the derivative's first
floorplan as the concrete cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - The top's IR feed points are written for the base's die, at the
       ends of its 16 strap pairs on a 4,318 um wide ring. On the derivative
       they miss 44 of each rail's 60 points and name 16 that are not on its
       layout, so the drop would be solved with the wrong supplies.
     - high
     - Feed points per die: each configuration includes its die's power
       table, and the derivative's is written from its routed DEF by
       ``scripts/feed_points.py``. The base and the grade share theirs.
     - ``make check-feed-points`` holds each die's table to its layout, and
       ``make check-feed-points-fails`` sees the base's table fail on the
       derivative's die (runs r15 and r16).
   * - D2
     - The plan had moved ``clk_core`` off the southwest corner, and the
       floorplan check tests only the pin's x, so a pin anywhere up the west
       edge would pass.
     - high
     - The clock stays at the corner, and its climb to the band is derived
       in the floorplan document. The check tests both coordinates and holds
       the derivative to its own rows, orientations, edges and slot.
     - ``make check-floorplan-clock-fails`` (a base top with the pin moved to
       y = 800 um on the west edge fails) and ``check-floorplan-2x2`` in the
       derivative's own checks.
   * - D3
     - A band sized from every bus that crosses its middle would be far
       taller than its cells need and would miss the slot.
     - medium
     - The crossings are bounded by the base's measured 508, the band is
       sized from its cells (53 rows), and the slot's cap of 76 rows is
       stated.
     - The band figures of r16 in the floorplan document: 50.4% filled, 604
       wires on 954 tracks at the middle (more than the 508 bound), no
       global-route overflow.
   * - D4
     - The top's stage scripts assume one row of partitions: the delay cells
       go south of each pin, the antenna cells below each partition, the
       clock script is sourced by folder, and the band is found below
       ``u_channel0``.
     - high
     - The derivative's own stage folder (``flow/2x2/scaler_engine``), whose
       clock and route steps source its own clock script. Delay and antenna
       cells stand on the band side of each row, and the band measurement
       finds the band between the rows.
     - The derivative's stage inputs hash and run its clock script. In r16
       every stage input of the base and the grade equalled release 1.3's
       but the partition GDS's digest in the tops' finish inputs, which
       carries the GDS's write times, every final DEF was byte-identical, and
       the derivative's top passed the sign-off command.
   * - D5
     - The reused partition's open spare item (``spares_channel``) would fail
       the derivative's own checks, though the derivative cannot change the
       partition.
     - medium
     - The derivative's spare check judges its top alone. The partition's
       figures, its open item included, are the base's and carry over.
     - ``spares_engine_2x2`` in the derivative's own checks; the release
       notes' open items of release 1.4.

Faults found on release 1.4
===========================

These four were found on the released design, not in a review. Release 1.5
mends each in the RTL and lays every level out again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - Transposed form at ``H_STEP`` 0x100B6 with ``H_STEP_INV`` 0xFF4B (the
       inverse rounded to nearest) on 2,048-pixel lines: pixel 1,441 of line
       0 gets chroma 0, since its chroma columns pass outside the luma
       accumulator bank's window. Inconsistent pairs lose chroma anywhere.
     - high
     - Chroma meets its luma in a pairing queue that covers a drift of 24
       outputs between the two steps over a line; the specification states
       the drift limit and the rule beyond it.
     - ``chroma_reciprocal``, ``chroma_inconsistent``,
       ``chroma_sweep_reciprocal``, ``chroma_sweep_arbitrary``,
       ``chroma_drift_edge``, ``chroma_drift_beyond``.
   * - F2
     - Direct form at 200 to 228 pixels (``H_STEP`` 0xE000): one idle output
       cycle after every output line, since the next line's first pixel is
       taken only after the current line's last pixel has entered the window.
     - medium
     - A queue of two entries (three at 6 taps) takes a line's pixels ahead
       of the window.
     - ``direct_line_gap``.
   * - F3
     - Transposed form on 16-pixel lines at ``H_STEP_INV`` 0x5A2B: the input
       is held 24 cycles in every frame while the border-sum pass, one entry
       at a time with a 13-cycle multiply, finishes.
     - medium
     - The pass reads one border pixel a cycle and finds the right border's
       start during the left walk.
     - ``border_sum_rate``, ``border_sum_hostile``.
   * - F4
     - A core reset a few hundred picoseconds before the ``clk_reg`` edge
       that loads ``reg_ack`` clears the acknowledge synchronizer, whose
       output is the D input of ``reg_ack`` and the load enable of the 32
       ``reg_rdata`` flops, so the read word can mix two reads.
     - high
     - No ``clk_reg`` register is cleared by the core reset; the acknowledge
       crosses its synchronizer alone, and ``reg_ack`` may rise in the first
       two ``clk_reg`` cycles of a core reset for an acknowledge raised
       before it.
     - The own check ``reset_crossing`` on the top's synthesized netlist,
       which fails on release 1.4's; ``resets`` holds ``reg_ack`` to the
       first two edges of a core reset.
