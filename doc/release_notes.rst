=============
Release notes
=============

Each release is a commit of the repository, and ``git checkout`` of it
followed by ``make signoff`` rebuilds it from synthesis to sign-off. The
times given for a release run are wall-clock times with the sign-off command
at 8 threads and the flow at 4
(``make signoff THREADS=4 SIGNOFF_THREADS=8``), from a clean clone with
``build/`` linked to an empty folder. They vary with the machine's load, and
at the default of 4 threads for both a run takes longer. The run records in
``runs/`` hold the logs and tables that these notes quote.

Release 1.8
===========

Release 1.8 is commit ``a552c25``. It mends two faults of the release 1.7 RTL
in the horizontal filter, neither of which changes a product's netlist, and
signs off every level of every product again.

One ``make signoff`` from a clean checkout (run r22, 13,036 s, the grade
beside the base) gave the lines below.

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

Every level of every product passes the sign-off command, and the base's and
the derivative's own checks pass. The four runs of the base and the grade
found no locked reference to compare, and their ``lock`` check, run alone
afterwards, passed (record r22). The layouts are release 1.7's again: the
base's routed layouts are byte for byte r21's, and every figure that the
sign-off command records is r21's, at every level. The release is not closed,
for the same two own checks as release 1.7, each a row in
``signoff/pending``. The hand-off views were built again, with the engine's
models within 0.31%, 0.31% and 0.65% of the routed tops.

Changes
-------

* At 5 and 6 taps, which no product builds, the input is taken at one pixel a
  cycle on transposed lines just below factor 1. At a line's end the flush
  buffer sends the line's last ``H_TAPS`` outputs one a cycle, and the next
  line's first output came due while ``LEFT - 1`` of them were still waiting,
  so the filter's pipeline stopped for a cycle and the input with it. A spill
  queue of ``LEFT - 1`` outputs in the horizontal filter now takes such an
  output, which reads its chroma when it leaves. This was also the
  cause of the 1- and 2-cycle holds of ``border_sum_rate`` at 5 and 6 taps
  that releases 1.6 and 1.7 list below among their weaknesses.
* The two checks on the tag of the chroma engine's word apply only to a
  stream width within the limits. A width of 0 or 1 in transposed form, which
  the limits allow with undefined pixels, made them fail, while the channel
  took every frame and recovered at the abort.
* The specification states the input rate for factors below 1 as one pixel a
  cycle with reciprocal steps, and leaves it unspecified with other pairs
  (specification, Throughput and latency).
* New bench tests ``line_rate_taps``, which fails on the release 1.7 RTL at 5
  and 6 taps, and ``width_zero_recovery``, which fails on it at 3 taps. ``make
  bench-taps`` runs ``line_rate_taps`` at 3 to 6 taps.

Open items
----------

* ``floorplan_channel``: the placed partition holds 68.2% of its placeable
  area, over the floorplan check's 60%, and starts at 62.5% of the frozen
  outline against 52% (as in release 1.7).
* ``spares_engine_g120``: the grade top's spare reach is 457.8 um (as in
  release 1.7).
* The partition's spares are 1.68% of its cell area, against about 2%.

Known weaknesses
----------------

* At 5 and 6 taps, which no product builds, the bench's ``line_end`` test
  assumes the first tap at -1 and fails.
* In transposed form an ``OUT_WIDTH`` of 0, outside the limits, takes one
  frame and then holds the input until an abort, which recovers the channel.
  A scratch probe found it; no test of the project covers it, and the RTL is
  not mended.
* The chroma engine's guard at the line store input never holds a pixel in
  the bench.
* In the derivative, ``scan_in`` reaches ``u_channel3`` at 5.56 ns and the top
  takes 5.77 ns after ``scan_out`` in run r19, over the partition's 5.5 ns scan
  budget (floorplan document); the budgets were not read again on r21 or r22.
* The kit's extra DRC rules and the mutant proofs were not run on the release
  1.8 layouts.

Release 1.7
===========

Release 1.7 is commit ``610fbcb``. It mends the two faults of the RTL that
release 1.6 had written into the specification as limits, and a third that
the new bench test of the second found, and it lays out every level of every
product again.

One ``make signoff`` from a clean checkout (run r21, 13,157 s, the grade
beside the base) gave the lines below.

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

Every level of every product passes the sign-off command, and the base's and
the derivative's own checks pass. The release is not closed: the grade's top
misses its spare reach, and the placed partition is over the floorplan
check's 60%, each a row in ``signoff/pending``. Record r21 gives the run.

Changes
-------

* Transposed chroma follows its definition for every pair of steps within the
  limits. A chroma engine in the horizontal filter walks each transposed line's
  outputs from ``x * h_step`` and reads their sample columns again from the
  line store, through a second reader that takes the banks the live stream
  leaves free. Each column word carries the writing line's tag, and a later
  line of the same stream waits at the store's input while the engine may
  still read its column. The pairing queue and its limit of 24 outputs of
  drift are gone (specification, Transposed form and Line store).
* Above 3 taps each stream has its own border-sum walker, started by its own
  frame start, so a frame never waits for the other stream's pass. Release
  1.6 shared one pass between the streams while their geometry matched, and a
  commit between the two streams' frame starts could hold the input for up to
  13 cycles at 6 taps, and give border sums of the other stream's set.
* A stream outside a frame loads a commit on the next edge, and its ``sof``
  never waits for the load. Release 1.6 withdrew the stream's frame permission
  for a cycle first, which held the input once when a commit reached the
  channel 2 cycles before an ``sof``, at every tap count.
* The partition's clock regions include the logic south, north and east of
  the macro column, so that no clock gate's net runs round the column's
  corner, and the route stage's spread check names the latest registers when
  it fails (floorplan document, Clocking).
* New bench tests: ``chroma_drift_far`` and ``border_sum_commit``, which fail
  on the release 1.6 RTL, ``limits_recovery``, and ``vertical_word_stall`` and
  ``chroma_step_change``, which catch two mutants that survived r21's draws.
  ``make bench-taps`` runs the first two at 4, 5 and 6 taps in CI, and the
  bench builds at any tap count with ``SCALER_H_TAPS``.
* Every top now catches 28 of its 30 drawn mutants (93.3%), and the tops'
  mutant rows left ``signoff/pending``.

Open items
----------

* ``floorplan_channel``: the chroma engine brings the partition to 23,236
  cells at synthesis (18,857 in release 1.6). They start at 62.5% of the
  frozen outline's placeable area, against 52%, and hold 68.2% after
  placement, over the floorplan check's 60%. The outline is frozen; the
  partition routes in it with +0.577 ns of setup and +0.037 ns of hold at
  sign-off.
* ``spares_engine_g120``: the grade top's spare reach is 457.8 um, set by two
  setup-repair inverters in the channel between ``u_channel0`` and
  ``u_channel1``, where no spare cluster stands.
* The partition's spares are 1.68% of its cell area, against about 2%.

Known weaknesses
----------------

* At 5 and 6 taps, which no product builds, the bench's ``line_end`` test
  assumes the first tap at -1 and fails, and ``border_sum_rate`` sees the
  input held for 1 or 2 cycles a frame on lines of about 30 pixels. Those
  holds are no wait for the border sums; release 1.8 found their cause and
  mends it.
* The chroma engine's guard at the line store input never holds a pixel in
  the bench.
* In the derivative, ``scan_in`` reaches ``u_channel3`` at 5.56 ns and the top
  takes 5.77 ns after ``scan_out`` in run r19, over the partition's 5.5 ns scan
  budget (floorplan document); the budgets were not read again on r21.
* The kit's extra DRC rules and the mutant proofs were not run on the release
  1.7 layouts.

Release 1.6
===========

Release 1.6 is commit ``cd66872``. It lays out every level of every product
again on release 1.5's RTL, with a partition clock tree that no longer routes
round the macro column, and it mends the border sums of the transposed form
above 3 taps, which leaves the products' 3-tap logic as it was (the
partition's synthesized netlist is byte-identical to release 1.5's).

One ``make signoff`` from a clean checkout (run r19, 9,476 s, the grade
beside the base) gave the lines below. The grade's spare item has stood in
``signoff/pending`` since.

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

The release is not signed off. Every partition passes the sign-off command,
every top passes it but for its mutant draw, the base's own checks all pass,
and the grade's top misses its spare reach. The open items below stand in
``signoff/pending``. Record r19 gives the run and the clock tree's figures.

Changes
-------

* Partition clock tree: before the tree is built, each logic strip between
  facing line-store macros hangs from one buffer at the strip's east end, and
  each clock gate gets a copy in every region that holds its registers, so
  that no clock net has pins on both sides of a macro. The route stage checks
  the register clock spread on the global routes against 0.3 ns. The base's
  skew from the corner pin fell from 0.765 ns to 0.434 ns at slow
  (floorplan document, Clocking).
* The partition buffers every port at placement and setup repair keeps those
  buffers, as the grade already did. Without it the first layout with the new
  tree left ``vout_ready`` on a gate beside its hold cell, which the sign-off
  command's electrical check failed.
* The grade's partition takes the base's clock-tree and route stages, which
  now hold the grade's own repairs.
* Border sums above 3 taps: one pass serves both streams of a two-stream
  channel while their inverse steps and input widths are equal, starts on the
  frame start and counts as done when its walk ends, so a transposed line no
  longer waits for it in the cases that release 1.5 listed. One case is left
  (below).
* The verification plan gives the reasons why the top's survivors change no
  output within the limits, among them the line number loaded in every cycle.

Open items
----------

* ``spares_engine_g120``: the grade top's spare reach is 1,200.8 um, set by a
  register-port output buffer and the buffer before it, which placement put in
  the channel between ``u_channel0`` and ``u_channel1``, where no spare cluster
  stands (record r19). In release 1.5 the grade's top passed.
* ``mutants`` at each top: 25 of 30 drawn mutants caught (83.3%), against 85%.
  Three survivors change no output, one changes only a border pass longer than
  any inverse step within the limits gives, and one needs a coefficient fetch
  race that lines within the limits cannot make (verification plan, Mutants).
  No test that checks specified behaviour reaches any of them.
* Starting utilization 54.0% in the frozen outline, against 52%.
* Transposed chroma beyond a drift of 24 outputs (specification, Transposed
  form). A second read of the line store gives exact chroma for every pair
  without new storage, and a trial of it passes the bench and every
  inconsistent pair tried, but its partition holds 23,284 cells and starts at
  62.6% in the frozen outline (record r20, branch ``chroma-line-store``).
* At 5 and 6 taps, which no product builds, a commit that changes one stream's
  inverse step or width while the other stream's border pass runs can still
  make a short line wait (specification, Transposed form).

Known weaknesses
----------------

* At 5 and 6 taps the bench's own model check and its ``line_end`` test
  assume the first tap at -1 and fail, and at 6 taps ``border_sum_rate`` holds
  the input for a cycle in the middle of a line, for a cause that release 1.8
  found and mends. No product builds these tap counts.
* Outside the limits, an inverse step above 1.0 gives fewer outputs a line
  than the specification's count formula (65 against 127 on 64-pixel lines at
  ``H_STEP_INV`` ``0x1FFFF``, in the simulator with the trial branch's
  ``limits_recovery`` test), which the limits allow as undefined pixels. Every
  input pixel was taken, and nothing hung.
* In the derivative, ``scan_in`` reaches ``u_channel3`` at 5.56 ns and the top
  takes 5.77 ns after ``scan_out``, over the partition's 5.5 ns scan budget
  (floorplan document), while the flat timing keeps +0.740 ns at slow and the
  sign-off command passes.
* The kit's extra DRC rules and the mutant proofs were not run on the release
  1.6 layouts.

Release 1.5
===========

Release 1.5 is commit ``764f36a``. It mends four faults of the released RTL
and lays out every level of every product again from synthesis, on sources
that now hold release 1.2's change. There is no metal-only change any more:
the base partition is the released partition, and release 1.2's change, its
ECO run and checks stay in the tree outside the build (``flow/release_1_2.mk``,
run at commit ``c3dd1da``).

One ``make signoff`` from a clean checkout (run r18, 7,444 s, the grade beside
the base) gave the lines below. The two own checks that failed are in
``signoff/pending`` now, beside the tops' mutant draws, which were listed
there before the tops' runs began.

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

The release is not signed off. Every partition passes the sign-off command,
every top passes it but for its mutant draw, and the open items below stand in
``signoff/pending``. Record r18 gives the run, the failing checks' reports and
the faults' tests before and after.

Changes
-------

* Transposed chroma: chroma meets its luma in a pairing queue, so every
  output's chroma follows its definition while ``H_STEP`` and ``H_STEP_INV``
  drift by at most 24 outputs over a line. That covers every inverse rounded
  down, to nearest or up at every width, and every pair within the limits on
  lines of up to 32 pixels; past it, the line's later outputs carry chroma 0
  (specification, Transposed form). Release 1.4 lost the chroma of a few
  pixels a line with the inverse rounded to nearest, and most of it with
  inconsistent pairs.
* Direct form at factors between 1 and about 4/3: a queue ahead of the window
  takes a line's pixels early, so lines run back to back without the idle
  output cycle that release 1.4 left after every output line.
* Border sums: the pass reads one border pixel a cycle, so transposed lines of
  16 to 25 pixels no longer wait for it.
* Register port: no ``clk_reg`` register is cleared by the core reset, so a
  core reset at the edge that loads ``reg_ack`` can no longer mix two reads in
  ``reg_rdata``. ``reg_ack`` can rise in the first two ``clk_reg`` cycles of a
  core reset for an access that the core acknowledged before it (interface
  specification, Register port). The own check ``reset_crossing`` holds the
  top's netlist to this, in CI and in ``make signoff``.
* Nine new bench tests, each of which fails on the release 1.4 RTL
  (verification plan).
* The partition keeps the outline frozen at RTL freeze, 1,029.6 x 1,515.78 um.
  The mended RTL's cells fill 54.0% of its placeable area at the start,
  against the 52% of the specification's targets, which would have needed a
  partition 26.46 um taller than the locked die area allows.
* The grade is laid out and signed off beside the base in ``make signoff``.
* Documents: the partition's ports, the register access times, the latency at
  six taps, the rate of cropped lines and the other gaps that release 1.4's
  documents left are in the specification and the interface specification.

Open items
----------

* ``clock_tree``: the base's core-clock skew from the corner pin is 0.765 ns at
  slow over 16,306 registers, against 0.7 ns. Three clock nets into the strip
  between line-store banks 0 and 1 route round the macro column (2,119 um
  against an estimate of 547 um for the worst), which spreads the partition's
  register clocks to 0.416 ns after routing (record r18). The grade passes
  (0.403 ns).
* ``spares_engine``: the base top's spare reach is 1,138.7 um, set by one
  scan-chain buffer that repair placed at the north edge. The grade's top
  passes (195.1 um).
* ``mutants`` at each top: 25 of 30 drawn mutants caught (83.3%), against 85%.
  Two survivors change no output, one changes only a border pass longer than
  any inverse step within the limits gives, and two survived release 1.4's
  draw as well (verification plan, Mutants).
* Starting utilization 54.0% in the frozen outline, against 52%.
* Transposed chroma beyond a drift of 24 outputs (specification, Transposed
  form).
* At 5 and 6 taps, which no product builds, a two-stream line of 16 to 18
  pixels can wait up to 14 cycles for the border sums.

Release 1.4
===========

Release 1.4 is commit ``13ce275``. It adds the 2x2 derivative of the 100 MHz
engine for a slot of at most 2,250 x 3,400 um, with the released partition
reused as a hard macro and only the top laid out again. The 100 MHz base and
the 120 MHz grade do not change: their layouts, figures and
``runs/signoff.csv`` rows are release 1.3's.

One ``make signoff`` from a clean checkout at ``13ce275`` (run r16, 8,687 s,
about 21 minutes of it beside a CI run) rebuilt and signed off the base and
the grade as in r14, checked that both grades' DEF digests are their released
ones, then laid out the derivative and signed off its top:

.. code-block:: text

    SIGNOFF PASS scaler_channel: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    release-own-checks: OPEN in signoff/pending: own-checks
    SIGNOFF PASS scaler_channel_g120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine_g120: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff-g120: PASS at both levels and in the own checks
    SIGNOFF PASS scaler_engine_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record
    own-checks_2x2: PASS
    signoff-2x2: PASS at the top and in the own checks
    review-checks-2x2: PASS
    signoff: OPEN in signoff/pending: release-own-checks; SIGNOFF PASS at both levels of both grades and at the 2x2 derivative's top

The base's open spare item (release 1.3) is the only open item. The
derivative's own checks all passed, and so did the checks that its plan
review asked of the base and the grade (``make review-checks-2x2``). ``make
handoff-2x2`` then built the derivative's views in the same checkout. CI
(``.ci/run`` from a clean clone with an empty HOME) passed at the same commit,
9 passed and 0 failed in 1,259 s beside the release run, and at ``5df27a6``
in 1,501 s alone. Record r16 gives the run and r15 the closing runs, and r16's
rows of the derivative are added to ``runs/signoff.csv``.

The 2x2 derivative
------------------

The four partitions stand in two rows of two, the north row in R0 and the
south row mirrored (MX), with their pins facing the band of top logic
between the rows. Video in comes in on the west edge and video out leaves on
the east edge, both level with the band, the register port and ``clk_reg``
come in on the north edge at the head of the channel between the columns, and
``clk_core`` enters at the southwest corner. Its trunk runs 1.1 mm along the
ring margin to the foot of that channel and climbs it to the band. The
floorplan document (section 2x2 derivative) derives the band, the climb, the
pins and the grid, and the integration notes (section The 2x2 derivative) give
its outline, pins, grid, clock input and views, with a table of its figures
beside the base's.

The partition is release 1.2's, the base's own files (GDS, abstract, timing
models, checked by digest), signed off by the base's partition run. Its
figures, the open spare item among them, carry over from the base. The top
starts from the base's synthesized netlist with the base's constraints, which
needed no change. Everything of the derivative is in its own files
(``flow/2x2/``, ``flow/2x2.mk``, ``signoff/scaler_engine_2x2*.toml``), picked
by make variables whose defaults leave every stage input of the base and the
grade as it was. The design review document (findings D1 to D5) lists what
the derivative's plan review found.

"Sign-off" is the sign-off command's whole run of the derivative's top in
r16, and "own" one of its own checks (``make own-checks-2x2``) in the same
run, on the routed top with the released partition's layout and parasitics.

.. list-table:: Targets of the 2x2 derivative, measured in r16
   :header-rows: 1
   :widths: 28 22 32 18

   * - Target
     - Specification
     - Measured in r16
     - Check
   * - die inside the slot
     - at most 2,250 um wide and 3,400 um tall
     - 2,179.68 x 3,315.06 um, 7,225,770 um2 (the configuration's
       ``die_area_um2`` goal at that outline)
     - sign-off ``goals``; own floorplan check
   * - arrangement and pins
     - two rows of two, band between; video in west, video out east, level
       with the band; register port north; ``clk_core`` at the southwest
       corner
     - north row R0, south row MX, columns aligned; every interface on its
       edge; ``clk_core`` 20.16 um from the corner on the south edge
     - own floorplan check, merged-GDS check
   * - channels
     - at most 40 um
     - 39.84 um between the columns
     - own floorplan check
   * - band
     - sized from its cells, at most 76 rows by the slot
     - 53 rows, 50.4% filled, no global-route overflow (floorplan document,
       section Band under 2x2 derivative)
     - own band figures; ``make 2x2/groute-engine``
   * - core clock, setup at slow with 5% OCV
     - 10 ns, 0.3 ns uncertainty
     - +1.430 ns flat; top +1.581 ns (the chain out of ``u_channel3``);
       TNS 0
     - own flat timing; sign-off
   * - setup at fast
     - as above
     - +3.980 ns flat; top +4.015 ns
     - own flat timing; sign-off
   * - hold at fast
     - 0, 50 ps uncertainty
     - +0.070 ns flat (inside the partition, as in the base); top +0.088 ns
     - own flat timing; sign-off
   * - recovery and removal
     - at the top and flat
     - met; the top's recovery +4.664 ns at slow, removal +0.242 ns at fast
     - sign-off ``slack``; own flat timing
   * - scan shift, 25 MHz
     - 40 ns, every chain shifts
     - top setup +3.397 ns; 19 chains of 15,767 flops
     - sign-off; own scan shift
   * - port budgets (video in 4.5 ns, out 4.0 ns, register port 9.0 and
       8.0 ns on ``clk_reg``)
     - as specified
     - the base's constraints, held to them in both modes; the stand-alone
       constraints give the same port slacks to 0.000 ps, and the engine's
       model the routed top's port figures within 0.81%
     - sign-off ``sdc``; ``make handoff-2x2``
   * - throughput
     - 400 Mpixel/s
     - 400.0 on the workload and 400.0 at factor 1
     - bench ``workload``, ``unity_rate``
   * - channel latency
     - 20 cycles
     - 20 in one and in two streams
     - bench ``latency``
   * - core clock insertion delay and skew from the corner pin
     - at most 5.1 ns and 0.7 ns, over every register
     - 2.513 and 0.333 ns slow, 1.060 and 0.132 ns fast
     - own clock tree
   * - hold buffers
     - under 10% of the top's cell area
     - 0.55% top (partition 4.28%, the base's)
     - own hold-buffer area
   * - static IR drop
     - 1% top, 3% with the partition
     - top 0.243%, with the partition's 0.074% 0.316% in all
     - sign-off; own IR sum
   * - TopMetal2 for power only, TM2.bR spacing
     - signals up to TopMetal1
     - no TopMetal2 signal wire, no spacing violation
     - sign-off ``routing``; own TopMetal2 check
   * - spare cells
     - about 2% of the top's cell area, about 200 um reach in the band
     - 21 clusters, 3.01%, 199.1 um (the partition's figures, its open item
       included, are the base's)
     - own spare check
   * - power on the sustained workload
     - reported beside the base's 146.6 mW
     - 144.7 mW engine (base 146.6 mW) (typical corner)
     - sign-off ``power``
   * - four-state reset simulation
     - no control output unknown after reset
     - 0 unknown over 466 core cycles
     - own four-state simulation
   * - DRC, LVS
     - clean, no waiver, the kit's extra rules run once to an end on the top
     - 0 markers with the main rules; the extra rules apart (record r15,
       18 min 23 s): no violation counted; LVS 10 of 10
     - sign-off
   * - coverage, mutants
     - 90% of lines and branches; 85% of draws, 70% in control
     - 99.0% and 98.4%; 86.7% and 100%
     - sign-off
   * - cells
     - the base's netlist
     - 7,585 at synthesis; 12,011 placed and routed in the top
     - sign-off ``size``

Beside the base, the derivative's shorter band and shorter straps (2.1 mm
from feed to feed against 4.3 mm) give it shorter wires, an earlier clock and
a lower drop. The partition and its power are the same, so the engine's power
barely moves. The integration notes' table (section The 2x2 derivative) sets
the two side by side.

Open items and known weaknesses of release 1.4
----------------------------------------------

* The derivative's spare clusters take 3.01% of its top's logic area (r16),
  above the 2% aimed at. Its band is 200 um tall, so one line of clusters
  reaches it only at a 204 um pitch, and both 1.5 mm channels need clusters
  of their own, the south one for the clock trunk's three buffers alone
  (record r15).
* The derivative's band carries 604 wires across its middle (r16), more than
  the base's 508 that its plan took as a bound, on 954 tracks. The bound does
  not carry over from the base's layout; the band was sized from its cells and
  routed without overflow.
* The derivative's clock pin drives 1,105 um of wire along the south ring
  margin to the trunk's root buffer at the foot of the middle channel, with
  no buffer on the way (0.123 ns of slew there at slow in r16, with the
  chip's driver taken as ``sg13g2_buf_8``). A weaker driver in the chip slows
  that edge. The integration notes (section Clock input, under The 2x2
  derivative) give the pin's load and the chip's driver that the derivative
  needs (record r17).
* The derivative's scan chains all start and end on the west edge, so the
  chains of ``u_channel1`` and ``u_channel3`` cross the band: ``scan_in``
  reaches ``u_channel3`` 5.34 ns after its mean clock, within the partition's
  5.5 ns budget, and the top's worst setup is a chain port (+1.581 ns, r16).
* The derivative reuses the released partition unchanged, so its partition
  figures, the open ``spares_channel`` item among them, are the base's. No
  ECO stage or trial change has run on the derivative's top, and its spares
  are all free.
* The kit's extra DRC rules ran on the derivative's top apart from the
  release run (record r15, 18 min 23 s, no violation counted). The stricter
  antenna deck of the place-and-route notes wrote no marker on that top, and
  654 on a copy without the top's antenna cells (record r15). It is not part
  of ``make signoff``.
* CI runs nothing of the derivative. Its early constraint check names the
  released partition's views, which only the release change on the routed
  partition makes.

Release 1.3
===========

Release 1.3 is commit ``5e34b2e`` (its records landed at ``79f35e9``). It
adds a second speed grade, ``g120``, closed at 120 MHz beside the 100 MHz
base, which stays the released base with release 1.2's layouts and figures.
One ``make signoff`` from a clean checkout at ``5e34b2e`` (run r14, 6,613 s,
about 21 minutes of it beside a CI run) rebuilt release 1.1, made the release
1.2 change on it as before, signed off both levels of the base, checked that
the base's DEF digests are release 1.1's, then built the grade from synthesis
and signed off both of its levels:

.. code-block:: text

    SIGNOFF PASS scaler_channel: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    release-own-checks: OPEN in signoff/pending: own-checks
    SIGNOFF PASS scaler_channel_g120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine_g120: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff-g120: PASS at both levels and in the own checks
    signoff: OPEN in signoff/pending: release-own-checks; SIGNOFF PASS at both levels of both grades

Every own check passed on both grades but one on the base, which stands open
in ``signoff/pending``: the spare check, corrected in this release, finds that
the spare o21ai nearest to 137 cells of the released partition is the one that
release 1.2 took (see the open items below). ``make handoff`` and ``make
handoff-g120`` then built both grades' views in the same checkout. The
figures below come from that run and are recorded in ``runs/signoff.csv``.
Release 1.4's run r16 rebuilt the grade's layouts byte for byte and wrote the
same rows, so these figures stand.

The 120 MHz grade
-----------------

The grade has release 1.2's function and RTL (the line-error change
included), the same SRAMs, metal stack, outlines, partition placement, pins,
power grid and spare scheme, and is laid out again from synthesis at an
8.333 ns core clock in ``build/g120/`` (``make g120``). Its constraints,
settings and own stage scripts are separate files (``constraints/g120/``,
``flow/g120/``), chosen by make variables whose defaults leave every stage
input of the base as it was. Its sign-off configurations,
``signoff/scaler_channel_g120.toml`` and ``signoff/scaler_engine_g120.toml``,
include the levels' locked limits unchanged and add the grade's goals
(``period_clk_core_ns`` at most 8.334 and ``bench_mpixel_per_s`` at least 480).
``make signoff-g120`` signs the grade off with its own checks
(``make own-checks-g120``, which fail on a sign-off run of another name or
core period), and ``make signoff`` signs off both grades.

What closing it took (record r13, and the floorplan document's section
120 MHz grade):

* Partition port budgets from the routed top at 8.333 ns
  (``make g120-budgets``), interface by interface, since the base's premise
  of short wires does not hold for the coefficient bus, the replies and the
  selects. The reset's earliest arrival is one fast-corner skew ahead of the
  mean clock, which removes the delay cells that the base's -0.6 ns forced,
  and the scan chain ends take the top's measured share.
* A buffer at every partition port, kept by setup repair; at the grade's hold
  budgets few ports get the hold cell that served as the base's port buffer.
* A 0.6 ns transition limit on the top's data paths, so that the band's long
  nets get repeaters whatever their slack, and a finish stage that sizes up
  the drivers left over that limit on sign-off's scaled wires.
* The base's pins, placed from the base's floorplans.

The RTL is release 1.2's: no path called for a change. The line store's read
from its SRAMs kept +0.502 ns at slow (the partition's sign-off run in r14,
endpoint ``u_line_store.bank_out[0][18]``), so no clock skew was spent on the
SRAMs. Its layout pictures, drawn as the base's, are
``doc/images/scaler_engine_g120.png`` and ``doc/images/scaler_channel_g120.png``
(``make pictures-g120``). The integration notes (section The 120 MHz grade)
set its figures beside the base's.

"Sign-off" is the sign-off command's whole run of a grade's level in r14, and
"own" one of the grade's own checks (``make own-checks-g120``) in the same run.

.. list-table:: Targets of the 120 MHz grade, measured in r14
   :header-rows: 1
   :widths: 28 22 32 18

   * - Target
     - Specification
     - Measured in r14
     - Check
   * - core clock, setup at slow with 5% OCV
     - 8.333 ns, 0.3 ns uncertainty
     - +0.460 ns flat; partition +0.238 ns (status outputs against their
       6.9 ns budget), top +0.463 ns; TNS 0
     - own flat timing; sign-off
   * - setup at fast
     - as above
     - +2.430 ns flat; partition +0.776 ns, top +2.359 ns
     - own flat timing; sign-off
   * - hold at fast
     - 0, 50 ps uncertainty
     - +0.080 ns flat; partition +0.076 ns, top +0.106 ns
     - own flat timing; sign-off
   * - recovery and removal
     - at both levels and flat
     - met; the partition's worst recovery +0.41 ns (``rst_core_n``, budget
       4.3 ns)
     - sign-off ``slack``; own flat timing
   * - scan shift, 25 MHz
     - 40 ns, every chain shifts
     - setup +6.721 ns partition, +3.380 ns top; 4 x 858 flops a partition,
       19 chains of 15,775 flops at the top
     - sign-off; own scan shift
   * - port budgets (video in 4.5 ns, out 4.0 ns, register port 9.0 and
       8.0 ns on ``clk_reg``), crossing bounds of one core period
     - as specified, 8.333 ns for the bounds
     - constraints held to them in both modes; the stand-alone constraints
       give the same port slacks within 1 ps
     - sign-off ``sdc``; ``make handoff-g120``
   * - throughput
     - 480 Mpixel/s
     - 480.0 on the workload and 480.0 at factor 1
     - bench ``workload``, ``unity_rate``; goal
   * - channel latency
     - 20 cycles
     - 20 in one and in two streams
     - bench ``latency``
   * - core clock insertion delay and skew from the corner pin
     - at most 5.1 ns and 0.7 ns, over every register
     - 2.942 and 0.436 ns slow, 1.294 and 0.253 ns fast
     - own clock tree
   * - hold buffers
     - under 10% of cell area
     - 4.41% partition, 2.73% top
     - own hold-buffer area
   * - static IR drop
     - 2.0% partition + 1.0% top, 3% in all
     - partition 0.098%, top 0.783%, 0.880% together
     - sign-off; own IR sum
   * - power on the sustained workload at 120 MHz
     - none given (base 146.6 mW)
     - 175.3 mW engine, 40.1 mW a partition (typical corner)
     - sign-off ``power``
   * - outline
     - the base's: partition 1,560,647 um2, engine 7,558,085 um2
     - the same (1,029.6 x 1,515.78 um and 4,318.56 x 1,750.14 um), pins on
       the base's shapes
     - sign-off ``goals``; grade floorplans
   * - starting utilization, partition
     - recorded beside the base's 51.8%
     - 51.6% at floorplan, 62.9% final
     - partition flow
   * - spare cells
     - about 2% of cell area, about 200 um reach
     - partition 32 clusters, 2.03%, 189.5 um; top 25 clusters, 2.83%,
       195.1 um
     - own spare check
   * - TopMetal2 spacing (TM2.bR)
     - 5 um
     - no violation
     - own TopMetal2 check
   * - four-state reset simulation
     - no control output unknown after reset
     - 0 unknown over 466 core cycles
     - own four-state simulation
   * - DRC, LVS
     - clean, no waiver
     - 0 markers at both levels (the top with the main rules); LVS 11 of 11
       and 10 of 10
     - sign-off
   * - coverage, mutants
     - 90% of lines and branches; 85% of draws, 70% in control
     - partition 98.7% and 97.9%, 90.0% and 95%; top 99.0% and 98.4%,
       86.7% and 100%
     - sign-off
   * - cells
     - about 18,000 a partition, 11,000 in the top
     - 17,982 and 7,594 at synthesis; 24,392 and 16,126 placed, 113,694 in all
     - sign-off ``size``

Open items and known weaknesses of release 1.3
----------------------------------------------

* ``spares_channel`` stands open in ``signoff/pending`` from this release on.
  The spare check now counts a spare as taken once its pins are on signal
  nets. On the released partition the o21ai kind reaches 260.9 um (r14, and
  the same in r16), over the 200 um target: release 1.2 took
  ``spare07_o21ai_0``, the only o21ai within 200 um of 137 cells north of
  cluster ``spare07`` (the farthest, ``rebuffer1475``, is 260.9 um from
  ``spare06_o21ai_0``). Release 1.2's check, which counted taken spares as
  free, read 189.5 um on the same layout (r12). A metal-only release cannot
  add a spare. Every kind
  that ``spare07`` holds once is now one change away from the same miss
  there, which ``make check-spares-fails`` shows for the nor2. The 120 MHz
  grade's layouts have all their spares free and pass.
* The grade's partition budgets are taken from the routed top with margin
  over three measured tops (record r13). The top's share of a path floats
  with its slack, since the top repairs only paths that miss, so the budgets
  are a contract that the partition meets, and only the flat timing check
  proves the two levels together at 8.333 ns.
* The grade's transition limit put repeaters on the band's long nets: the
  routed top's cells grew by 19% (record r13, runs 3 and 7), and the engine
  draws 175.3 mW (r14), 1.20 times the base's, as the clock does.
* The kit's extra DRC rules ran on the grade's top in release 1.4 (record
  r08: 31 min 34 s, no violation counted), apart from its release run, which
  runs the main rules as the base's do. The stricter antenna deck of the
  place-and-route notes was run on neither grade. The router's own antenna
  check counts one marginal net on the grade top's routed database when it is
  read back (``net6232``, ratio 202.6 against 200), where its route stage
  counted none; the sign-off command's antenna check passes (tools README).
* No region holds the grade's read word together in the band. The placer put
  ``held_rdata`` under the register port's channel and each channel's read
  stage toward its channel, and those paths met timing there.
* No ECO stage or trial change has run on the grade's layouts, and no spare of
  the grade is taken.
* CI runs nothing of the grade: its constraint checks, layouts and sign-off
  are left to ``make signoff-g120``, since they would take CI past 25 minutes.

Release 1.2
===========

Release 1.2 is commit ``a69f29e``. Its ``make signoff`` (run r12, 3,709 s,
about 23 minutes of it beside a CI run) gave SIGNOFF PASS at both levels:

.. code-block:: text

    SIGNOFF PASS scaler_channel: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    release-own-checks: PASS
    signoff: PASS at both levels and in the own checks

Its own checks passed then with that release's spare check, which counted
taken spares as free (see release 1.3's open items).

The change
----------

A source frame with fewer lines than the channel's ``in_height`` went
unreported. The next frame's ``sof`` pixel arrived while the channel's frame
was still open and was taken as an ordinary pixel, the two frames merged, and
since every ``eol`` matched the width no error bit rose, so the panel showed a
torn frame that the firmware could not see. From release 1.2, an ``sof`` that
is taken as an ordinary pixel raises the channel's input line error,
``ERROR[8+N]``, as an ``eol`` mismatch does. The output does not change. The
design specification ("Pixels and frames") gives the rule, which follows the
line's stream, and what raises nothing.

How it was made
---------------

The change was asked for in metal alone, on the routed partition of release
1.1, so that one change serves all four channels and the engine's base masks
stay as they are.

* The frozen design's RTL, model, testbench, constraints and flow are release
  1.1's, and ``make`` rebuilds the 1.1 databases exactly (the DEF digests in
  ``eco/sof_line_error/base.sha256`` are checked). The change lives in
  ``eco/sof_line_error/``: a patch of RTL, model and testbench, which ``make
  release-source`` applies to a copy under ``build/``, and the change file.
* The edits were derived by synthesizing the patched RTL and comparing the
  line-error register's input cone with the base netlist
  (``scripts/netlist_cone.py``), and mapped by hand onto four spares of
  cluster ``spare07``: a nor2, a nand2, an inverter and an o21ai. The change
  file gives the derivation.
* The ECO stage rewired them on the routed 1.1 partition in 5 s (r12), with the
  router's antenna cure held to metal bridges: 12 nets rerouted by the change
  and one neighbour moved by the router, no cell added, removed, resized or
  moved, 0 router markers. The masks that the change respins are Via1, Metal2,
  Via2, Metal3, Via3 and Metal4.
* The partition's views were built again from the changed layout; its
  abstract is byte-identical to release 1.1's. The top's own database is
  untouched (its ``final.def`` has the 1.1 digest), and only its GDS was
  merged again, which differs from 1.1's only inside the four partition
  outlines, on the same six layers.
* The sign-off configurations ``signoff/scaler_channel_eco.toml`` and
  ``signoff/scaler_engine_eco.toml`` run under the levels' own names, include
  the same locked limits, and judge the patched copy. The partition's holds a
  frozen table on the 1.1 layout (ports, netlist but for the five rewired
  cells, placement, base layers, clock tree, pins, pin order, outline) and the
  change's own goals.
* The equivalence checker proves the changed netlist equal to the patched RTL
  and not equal to the unpatched RTL, and against release 1.1's netlist finds
  the line-error register's data input as the only differing point
  (``make release-equiv``).
* Six directed tests in the bench's ``errors`` run check the rule against the
  model's frame placement; four of them fail on the 1.1 RTL.

The line-error register's own path gave up 0.417 ns of setup slack at slow
(+3.788 to +3.371 ns) and gained 0.236 ns of hold; every worst slack, the
power and the rest of the figures are release 1.1's. Run record r12 gives the
before-and-after tables. The sign-off command's ``synth_cells`` of the
partition reads 18,067 from this release on, against 18,376 in r09, because it
counts the netlist synthesized from the patched RTL; the layout's netlist is
release 1.1's with four spares rewired (record r12).

Release 1.2 also fixes the ECO stage's timing, which read the top's setup
0.54 ns kinder than sign-off: each corner is now timed in a session of its
own on sign-off's scaled parasitics and derates, within 26 ps of sign-off at
both levels (record r11). Record r10 explains release 1.1's clock skew and
power growth.

.. list-table:: Targets of the release 1.2 change, measured in r12
   :header-rows: 1
   :widths: 28 22 32 18

   * - Target
     - Specification
     - Measured in r12
     - Check
   * - line error on an ``sof`` taken as an ordinary pixel
     - ``ERROR[8+N]`` rises; output unchanged
     - six directed cases pass, four of them fail on the 1.1 RTL
     - bench ``errors`` run (``sof_*``)
   * - metal-only change
     - the release change on the routed 1.1 partition, base masks kept
     - 4 spares, 0 cells added, removed, resized or moved, 13 nets rerouted,
       0 router markers; Via1 to Metal4 changed; top DEF and partition
       abstract byte-identical to 1.1's; line error D setup +3.371 ns at slow
     - sign-off ``frozen``, ``goals``; ``make release-masks``,
       ``release-equiv``, ``release-timing``
   * - ECO stage timing against sign-off
     - within about 50 ps
     - within 26 ps at both levels and corners
     - own ECO timing check

Open items and known weaknesses of release 1.2
----------------------------------------------

* The partition's change rerouted 13 nets against the 12 that the change file
  rewires: the detailed router also moved the wiring of one neighbour
  (``net3479``). The change's goal allows 13 and says why.
* The top's extra-rule DRC was not run again for release 1.2, because the top's
  own shapes are release 1.1's (r08, no violation) and the partition's whole
  run checks all rules on the changed partition.
* The ``sof`` rule is not tested for a pixel inside the one-cycle flush of an
  abort (the register port cannot place it), nor for an ``sof`` dropped for a
  wrong switch tag against ``ERROR``. No drawn mutant lies in the changed
  logic, so planted faults stand in for it (verification plan).
* The ECO timing sessions run in the open timer: the place-and-route tool's
  timer read the partition's slow setup 114 ps under sign-off's, taking the
  port budgets' reference arrivals early (record r11, tools README).
* Release 1.2 took four spare gates of one partition cluster. No spare flop or
  tie-high pin has been used in a change yet, and the top's ECO stage has only
  run its trial change (release 1.1).

Release 1.1
===========

Release 1.1 is commit ``975d733``. Its ``make signoff`` (run r09, run 2,
2,994 s) gave SIGNOFF PASS on the routed partition and then on the routed top,
and every own check passed:

.. code-block:: text

    SIGNOFF PASS scaler_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: PASS at both levels and in the own checks

Release 1.1 made the engine ready for changes in metal alone and closed what a
hand-off review of 1.0 found. The RTL is the same as in 1.0.

* Spare cells. Both levels carry clusters of spare gates, a delay cell and two
  clocked scan flops in the chains, fixed and dont-touch from the floorplan
  on (32 in a partition, 25 in the top). Every logic cell lies within 200 um
  of a spare of each kind (``make check-spares``). See the floorplan
  document, section Spare cells.
* An ECO stage at each level (``make eco-channel`` and ``make eco-engine``
  with ``ECO_CHANGE=FILE``) maps a change's new gates onto the nearest free
  spares and routes only the changed nets. ``scripts/metal_only.py`` holds
  every layer up to the contacts and every cell's place to the base. A trial
  change at each level, which is not released, passed it, the router's and
  the equivalence checker's checks and timing (``make eco-trial-channel``,
  ``make eco-trial-engine``, record r07).
* The kit's extra DRC rules ran to an end on the top of both releases, in
  about 35 minutes and 2.4 GB each (``make drc-extra-engine``, record r08),
  with no violation.
* The hand-off constraints stand alone. Each port budget counts from the
  register that ``at_mean_arrival`` picks on the routed layout, written out as
  a reference pin, one file a mode and corner, and a plain timer reads them
  with the same port slacks as the project's constraints (``make handoff``).
* The surviving mutants got three directed tests and three proofs by the
  equivalence checker (``make prove-mutants``); the verification plan lists
  what survives and what was tried.
* The top's electrical repair frees ``scan_mode``, whose net had no slew
  under case analysis. With the spare clusters in place it came out with no
  repeater and missed the slew limit at the partitions' pins.

Record r09 sets release 1.1's figures beside release 1.0's, and release 1.2
kept them but for the changed path (record r12).

Open items and known weaknesses of release 1.1
----------------------------------------------

* The spare clusters take 3.40% of the top's cell area (r09, and the same in
  r16), above the 2% aimed at, because the register port's 133 repeaters in
  the channel need seven clusters of their own.
* The ECO stage was tried at each level alone, with two spare inverters, and
  a change in a partition needs its views and the top's GDS built again. The
  trial layouts had the router's, the metal-only, the equivalence and the
  timing checks, not the DRC and LVS decks.
* The core clock's skew from the corner pin grew from 0.271 ns to 0.429 ns at
  slow in release 1.1 (limit 0.7 ns), and its insertion delay from 2.880 to
  2.917 ns (r06 and r09). Record r10 finds ordinary flops at both ends: the partition's
  tree, rebuilt around its spare flops, came out one buffer shallower, and the
  top balances its band on the flow's nominal wires against partition views
  that carry sign-off's 1.12 scale. The spare flops' clock takes 2.1 of the
  4.1 mW of power growth. A later rebuild of the top keeps this bias unless
  the top's flow balances on scaled wires.
* The top's worst path, the register read along the band, is sensitive to
  small layout changes: it read +0.287 ns in run 1 of r09 and +0.627 ns in run
  2, on layouts that differ only in the spare pitch. A derivative that moves
  the band's cells should expect that spread.
* The stand-alone hand-off constraints name the register that
  ``at_mean_arrival`` picks in the open timer on the handed-over SPEF.
  Sign-off extracts afresh and may pick another register of nearly the same
  arrival (1.9 ps apart at slow on the release 1.0 partition). The files keep
  the constraints' Tcl variables, and their comparison needs a mount
  namespace (``unshare``) to hide the sign-off command's files.
* The top's DRC in ``make signoff`` runs the kit's main rules only
  (``[decks] extra_rules = false``), as the sign-off command does at a release
  of a block over 10,000 cells, because the extra rules take about 35 minutes
  on one core. They ran apart with ``make drc-extra-engine`` on the release
  1.0 top (34 min 42 s, 2.4 GB) and on the release 1.1 top (34 min 51 s,
  2.4 GB), and the command counted no violation either time (record r08). It
  checks the partitions there as black boxes, covered by their own whole runs
  with all rules. The decks' reports hold three markers inside partition
  outlines, which record r08 explains.
* Eight drawn mutants survive the release run's mutant check (r09, and the
  same draw since), four at each level. Two of them are proved equivalent (``make prove-mutants``: the sign
  test of a sum, and the row remap in one-stream and two-stream mode). Of the
  rest, the stream-1 border entry of tap 2 (at both levels) and bit 11 of the
  transposed line-end count ended without an answer in the equivalence
  checker, the line number loaded every cycle was refuted with the inputs
  that can be held, the last flush entry's line-end flag shows only from a
  start other than all ones, and the vertical word-valid race cannot be made
  on lines of 16 pixels or more. The verification plan lists each one.

Release 1.0
===========

Release 1.0 is commit ``e7d6da1``, the first release. Its ``make signoff``
(run r06, run 2 at commit ``8e358e1``, 2,570 s) gave SIGNOFF PASS on the
routed partition (29 checks) and then on the routed top (30 checks, ``levels``
among them, which needs the partition's pass on the same GDS and RTL), and
every own check passed:

.. code-block:: text

    SIGNOFF PASS scaler_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: PASS at both levels and in the own checks

``make handoff`` then built the hand-off views of both levels in the same
checkout. Nothing stood open in ``signoff/pending``. Record r06 gives the
run's own-check lines, and record r09 its figures beside release 1.1's.

The RTL was frozen at commit ``a279545`` (the last RTL change, which keeps the
output port's flags known after reset). Since then only the testbench,
constraints, flow and documents have changed. A later RTL change names the
report, review finding or failing test that calls for it; release 1.2's
change is a patch in ``eco/`` on a copy, and the frozen RTL is unchanged.

Open items and known weaknesses of release 1.0
----------------------------------------------

These were found at release 1.0 and still stand.

* The static drop of each level is fed where its supply arrives (the top at
  the strap ends on its ring, the partition at its TopMetal1 pins under the
  top's straps), with ideal sources. The package and the chip's grid come on
  top of the summed drop (0.709% in r06, 0.730% from release 1.1 on).
* The workload runs the vertical filter at factor 1, because vertical scaling
  is only down, so its vertical chroma weight stays 0.
* In ``ERROR``, a new event wins over a clear written in the same cycle; the
  register port cannot place a write in a chosen core cycle, so this is not
  tested.
* The extraction rules hold one process model. Sign-off times the slow and
  fast corners with every capacitance scaled by 1.12 and 0.88, and the
  hand-off views and SPEF use the same scales.
* The router's own antenna check reads a partition pin's gate area only from
  the layer that the abstract names, so the top's flow reads a copy of the
  abstract with the gate areas on every layer (record r06).
* The bench's main procedure compiles to one very large C++ function in
  Verilator. At release 1.0 the sign-off command built it in about 80 s, and
  a plain ``-O1`` build took about 25 minutes. Record r17 gives its build
  times in the sign-off command's function checks since, which set CI's
  time.

At release 1.0 the kit's extra DRC rules had not finished on the top after
3 hours 7 minutes (record r06); they ran to an end in release 1.1. Some drawn
mutants survived, three of them judged equivalent by reading; release 1.1
added tests and proofs.
