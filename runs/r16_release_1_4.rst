r16: release 1.4 from a clean checkout
======================================

``make signoff THREADS=4 SIGNOFF_THREADS=8`` ran from a clean clone of main at
commit ``13ce275``, with ``build/`` linked to an empty folder. It rebuilt
release 1.1, made the release 1.2 change on it, signed off the base's
partition and top and ran the base's own checks, checked the base's DEF
digests, built and signed off the 120 MHz grade with its own checks, checked
the grade's DEF digests, then laid out the 2x2 derivative's top on the
released partition, signed it off, ran its own checks and the checks that its
plan review asked of the base and the grade. Every sign-off run had
``--record``. It took 8,687 s, of which about 21 minutes ran beside a CI run
of the same commit on the same machine. ``make handoff-2x2`` and ``make
handoff`` followed in the same checkout.

::

    SIGNOFF PASS scaler_channel: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    spares_channel: OPEN, reach over 200 um for o21ai, 4 spares taken (signoff/pending; ...)
    release-own-checks: OPEN in signoff/pending: own-checks
    SIGNOFF PASS scaler_channel_g120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine_g120: 30 passed; not applicable: frozen, rebuilt, faults, record
    own-checks_g120: PASS
    signoff-g120: PASS at both levels and in the own checks
    g120/scaler_channel/final.def: OK
    g120/scaler_engine/final.def: OK
    SIGNOFF PASS scaler_engine_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat_timing_2x2: PASS (unannotated 0, setup_slow 1.430 ns, hold_slow 0.280 ns, setup_fast 3.980 ns, hold_fast 0.070 ns)
    clock_tree_2x2: PASS (slow insertion 2.513 ns skew 0.333 ns, fast insertion 1.060 ns skew 0.132 ns; limits 5.1 ns and 0.7 ns)
    hold_buffer_area_2x2: PASS (scaler_channel 4.28%, scaler_engine 0.55%, limit under 10.0%)
    ir_total_2x2: PASS, partition and top together 0.316% of the supply (limit 3%)
    tm2_spacing_2x2: PASS, 0 wide TopMetal2 runs over 50 um closer than 5 um
    xstate_sim_2x2: PASS, unknown control outputs 0 over 466 core cycles
    scan_shift_channel_2x2: PASS, scaler_channel: 4 chains shift 3432 flops without a bit wrong
    scan_shift_engine_2x2: PASS, scaler_engine: 19 chains shift 15767 flops without a bit wrong
    spares_engine_2x2: PASS, largest reach 199.1 um (tiehi), 0 spares taken
    partition_files_2x2: PASS, signoff/scaler_engine_2x2.toml names the base's five scaler_channel files, ...
    feed_points_2x2: PASS, ... (VDD 60, VSS 60 points)
    floorplan_2x2: PASS, 9 checks on scaler_engine, two rows of partitions
    merged_partitions_2x2: PASS, 4 scaler_channel instances ... (2 FS, 2 N), 1412 pin labels inside their pins
    band_2x2: PASS, band 200.34 um high in 53 rows, 50.4% of its rows filled with logic and registers
    clock_climb: PASS, both corners traced (build/2x2/clock_climb)
    own-checks_2x2: PASS
    signoff-2x2: PASS at the top and in the own checks
    floorplan_engine: PASS, 7 checks on scaler_engine, one row of partitions
    floorplan_clock_fails: PASS, the check failed build/checks/floorplan_clock/moved.def on clk_core (x 0.20, y 800.00 ...)
    feed_points_fails: PASS, the base's feed points fail on the derivative's die
    merged_fails: PASS, the check fails on a DEF that turns u_channel2 to R0
    review-checks-2x2: PASS
    signoff: OPEN in signoff/pending: release-own-checks; SIGNOFF PASS at both levels of both grades and at the 2x2 derivative's top

The base and the grade
----------------------

The base's and the grade's rows of ``runs/signoff.csv`` came out
byte-identical to r14's, and the run only added the derivative's rows. Their
own checks read r14's figures, the base's open spare item included. Of the 34
``.inputs`` files of the base's and the grade's stages, 32 are byte-identical
to r14's; the two tops' finish stages list their partition's GDS, whose
records hold the time it was written, so those two differ in that digest
alone. All five ``final.def`` files (both grades' levels and the changed
partition) are byte-identical to r14's.

The derivative's sign-off run
-----------------------------

Excerpt of ``build/signoff/scaler_engine_2x2/report.json``:

=======================================  ==================
figure                                   value
=======================================  ==================
``die_area_um2``                         7,225,770 (goal at most 7,225,770)
``setup_slack_ns`` (func, slow)          1.5813 (``u_channel3/scan_out[0]`` to ``scan_out[15]``)
``setup_slack_func_fast_..._ns``         4.0145
``hold_slack_ns`` (fast)                 0.0884
``setup_slack_shift_slow_..._ns``        3.3974
``clock_skew_ns``, ``port_skew_ns``      0.2497, 0.1603
``bench_mpixel_per_s``, unity            400, 400
latency, one and two streams             20, 20
``power_mw``                             144.67
``ir_drop_pct``                          0.2425
``cell_area_um2``                        217,374
``synth_cells``, ``placed_cells``        7,585, 12,011
``wire_length_um``                       1,302,398
``lines_percent``, ``branches_percent``  99.0, 98.4
``mutants_percent``, control             86.7, 100.0
``drc_violations``                       0
=======================================  ==================

The layout is record r15's run 3: its ``final.def`` is byte-identical, and
the merged GDS differs only in the write times of its records. The kit's
extra DRC rules ran on that top apart from this run (record r15). The
partition's figures are the base's own run's in this same release run.

Hand-off
--------

``make handoff-2x2`` built the derivative's views in ``build/2x2/handoff/``
in 562 s: the merged GDS, netlist, SPEF with its note, the engine's abstract
(2,179.68 x 3,315.06 um) and Liberty at three corners, and the stand-alone
constraints, beside the released partition's. The engine's model read the six
port figures of the routed top within 0.81% (``vout3_data[12]``, 3.315 against
3.288 ns), and the 24 stand-alone constraint files gave the project's port
slacks to 0.000 ps. ``make handoff`` then built the base's views again in
256 s, with the base's model within 0.52% as in releases 1.2 and 1.3; it
reused the partition's constraint comparisons that ``make handoff-2x2`` had
just made in the same folder, and compared the top's 12 files again, all at
0.000 ps.

Not run
-------

CI runs nothing of the derivative (release notes, release 1.4). No ECO stage or trial change ran
on the derivative's top, and its spares are all free. The stricter antenna
deck of the place-and-route notes ran on the derivative's top only, outside
this run (record r15).
