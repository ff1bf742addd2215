r14: release 1.3 from a clean checkout
======================================

``make signoff THREADS=4 SIGNOFF_THREADS=8`` ran from a clean clone of main at
commit ``5e34b2e``, with ``build/`` linked to an empty folder. It rebuilt
release 1.1 from synthesis to GDS, made the release 1.2 change on it, ran the
sign-off command whole on the base's partition and top, ran the own checks on
the base, checked the base's DEF digests, then built the 120 MHz grade from
synthesis to GDS at both levels, ran the sign-off command whole on its
partition and top, and ended with the grade's own checks. Every sign-off run
had ``--record``. It took 6,613 s, of which about 21 minutes ran beside a CI
run of the same commit on the same machine. ``make handoff``, ``make
handoff-g120``, the pictures and the budget tables followed in the same
checkout.

::

    SIGNOFF PASS scaler_channel: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    spares_channel: OPEN, reach over 200 um for o21ai, 4 spares taken (signoff/pending; ...)
    release-own-checks: OPEN in signoff/pending: own-checks
    pins: 353 signal pins placed where the base's floorplan put them
    pins: 327 signal pins placed where the base's floorplan put them
    slew: 0 pins over 95% of 0.6 ns on sign-off's wires
    SIGNOFF PASS scaler_channel_g120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine_g120: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat_timing_g120: PASS (unannotated 0, setup_slow 0.460 ns, hold_slow 0.270 ns, setup_fast 2.430 ns, hold_fast 0.080 ns)
    clock_tree_g120: PASS (slow insertion 2.942 ns skew 0.436 ns, fast insertion 1.294 ns skew 0.253 ns; limits 5.1 ns and 0.7 ns)
    hold_buffer_area_g120: PASS (scaler_channel 4.41%, scaler_engine 2.73%, limit under 10.0%)
    ir_total_g120: PASS, partition and top together 0.880% of the supply (limit 3%)
    spares_channel_g120: PASS, largest reach 189.5 um (xor2), 0 spares taken
    spares_engine_g120: PASS, largest reach 195.1 um (tiehi), 0 spares taken
    own-checks_g120: PASS
    signoff-g120: PASS at both levels and in the own checks
    signoff: OPEN in signoff/pending: release-own-checks; SIGNOFF PASS at both levels of both grades

The base
--------

The base's rows of ``runs/signoff.csv`` came out byte-identical to r12's, and
its own checks read r12's figures but for the spare check, which now counts
taken spares and stands open (see the release notes' open items of release 1.3). The base's stage
inputs are those of release 1.2: of the 19 ``.inputs`` files of the base's
stages, 18 are byte-identical to r12's. The top's finish stage lists the
partition's GDS, whose header holds the time it was written, so that one file
differs in the GDS's digest alone; the top's ``final.def`` that the stage
writes has release 1.1's digest.

The grade's sign-off runs
-------------------------

Excerpts of the two reports (``build/signoff/*_g120/report.json``):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - ``scaler_channel_g120``
     - ``scaler_engine_g120``
   * - ``period_clk_core_ns``
     - 8.333
     - 8.333
   * - ``setup_slack_ns`` (slow)
     - 0.2378
     - 0.4630
   * - setup slack, functional, fast
     - 0.7759
     - 2.3589
   * - ``hold_slack_ns`` (fast)
     - 0.0761
     - 0.1065
   * - setup slack, shift, slow
     - 6.7207
     - 3.3805
   * - ``clock_skew_ns``
     - 0.2875
     - 0.3427
   * - ``bench_mpixel_per_s``, ``bench_unity_mpixel_per_s``
     - 480 and 480
     - 480 and 480
   * - latency in one and two streams (cycles)
     - 20 and 20
     - 20 and 20
   * - ``power_mw``
     - 40.09
     - 175.28
   * - ``ir_drop_pct``
     - 0.098
     - 0.783
   * - ``cell_area_um2``
     - 438,094
     - 271,500
   * - ``synth_cells``, ``placed_cells``
     - 17,982 and 24,392
     - 7,594 and 16,126
   * - ``lines_percent``, ``branches_percent``
     - 98.7 and 97.9
     - 99.0 and 98.4
   * - ``mutants_percent``, control draws
     - 90.0 and 95.0
     - 86.7 and 100.0
   * - ``drc_violations``
     - 0
     - 0

The partition's worst setup paths at slow are its status registers into the
``stat_*`` outputs against their 6.9 ns budget (+0.238 ns), then the reset's
recovery (+0.410 ns). Flat, the same status paths have +0.460 ns or more,
since the top takes 5.96 ns of the period after those pins, not 6.9. The
line store's read from its SRAMs into ``bank_out`` kept +0.502 ns at slow in
the partition's sign-off run (its endpoint table, at
``u_line_store.bank_out[0][18]``; release 1.4 replaced the open timer's
+0.497 ns on the same layout, which read the worst setup at +0.229 against
sign-off's +0.238), so no clock skew was spent on the SRAMs. Power grew from
146.6 to 175.3 mW, 1.20 times, as the clock did.

The layouts are those of r13's run 9, byte for byte (both ``final.def``),
and the finish stage found no pin over 95% of the transition limit on them.

Hand-off
--------

``make handoff-g120`` built the grade's views in ``build/g120/handoff/``. The
engine's model read the six port figures of the routed top within 0.36%,
and the 24 stand-alone constraint files gave the project's port slacks to
0.000 ps. It took 486 s. ``make handoff`` built the base's views again in
506 s, with the base's model within 0.52%, as in release 1.2.

Not run
-------

The kit's extra DRC rules (``make drc-extra-engine``) were not run on the
grade's top; the partitions' whole runs checked all rules. The grade's layouts
had no ECO stage or trial change. The stricter antenna deck of the kit's
notes was not run on either grade.
