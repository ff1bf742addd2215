r08: the kit's extra DRC rules on the top
=========================================

The top's release configuration runs the kit's main DRC rules only
(``[decks] extra_rules = false``). The extra rules run on one core, and in
record r06 a run of them on the top had not finished after 3 hours 7 minutes
and 27 GB. Here they ran to an end, each run in the background with the
command that ``make drc-extra-engine`` runs
(``signoff/scaler_engine_extra_rules.toml``, ``--only drc``), at one thread
and under GNU ``time -v`` for the wall time and the peak memory. The configuration now has ``patience = 10``, which multiplies
every tool's time-out, so that the time-out cannot end the run first.

Release 1.0
-----------

The first run was on the release 1.0 layout, rebuilt from commit ``e7d6da1``
(top ``final.def`` sha256 ``f5a6b49f...``), with the partition's whole
sign-off run of that build beside it. It was started before any other work.

::

    PASS  drc          3 of 3 items passed, 2080 s
            note: black boxes, not checked inside: scaler_channel (passed in build/signoff/scaler_channel/report.json)
    Elapsed (wall clock) time (h:mm:ss or m:ss): 34:41.75
    Maximum resident set size (kbytes): 2379840

It took 34 minutes 42 seconds and 2.4 GB, and the sign-off command counted no
violation. The extra rules alone took 1,670 s of it (their log). The
partitions are black boxes here, because each one passed DRC with all rules
in its own whole run on the same GDS. That run, of the partition at its own
level, is what covers their insides. In r06 the main rules alone had taken
65 minutes, against 3.5 minutes here (77, 77 and 55 s), which points to the partitions
having been checked flat in that attempt. Why they were not black boxes
there was not found, since that run's folder is gone.

The decks' own reports hold three markers, all inside a partition's outline,
which the command does not count:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - rule
     - place (top, um)
     - cause
   * - ``M2.b``
     - 2,181.7 x 654.1 and 2,181.7 x 1,182.1
     - Inside the kit's 512x64 SRAMs of ``u_channel2``. The partition's own
       run lists the same marker at the same place in every SRAM (2,576 in
       all), inside the kit's black boxes.
   * - ``M4.d``
     - 3,791.8 x 194.1
     - A Metal4 landing pad of ``u_channel3`` 1.3 um inside its south edge.
       In the partition's GDS and in the top's ``final.gds`` it is
       0.21 x 0.71 um (0.1449 um2, limit 0.144). The copy that the command
       checks (``drc/checked.gds``) draws it 0.20 um wide. The partition's
       extra rules found nothing there.

No layout change followed, since none of the three is a fault of the
engine's own shapes.

Release 1.1
-----------

The second run was on the release 1.1 top of record r09, run 2 (commit
``975d733``, top ``final.def`` sha256 ``5d34127a...``), started in that run's
checkout as soon as the partition's whole run had passed and before the top's
sign-off run went on.

::

    PASS  drc          3 of 3 items passed, 2090 s
            note: black boxes, not checked inside: scaler_channel (passed in build/signoff/scaler_channel/report.json)
    Elapsed (wall clock) time (h:mm:ss or m:ss): 34:51.30
    Maximum resident set size (kbytes): 2419100

It took 34 minutes 51 seconds and 2.4 GB, the extra rules 1,620 s of it, and
the command counted no violation. The decks' reports hold the same kinds of
marker as on 1.0, all inside partition outlines: the two ``M2.b`` markers in
the SRAMs of ``u_channel2``, and one ``M4.d`` at 2,589.0 x 195.4 um in
``u_channel2``, on a Metal4 landing pad 2.6 um inside its south edge that is
0.21 x 0.71 um (0.1449 um2) in the partition's and the top's GDS and 0.20 um
wide in the command's checked copy.

.. list-table::
   :header-rows: 1

   * - top
     - wall time
     - peak memory
     - violations counted
     - deck markers inside partitions
   * - release 1.0
     - 34 min 42 s
     - 2.4 GB
     - 0
     - 2 ``M2.b``, 1 ``M4.d``
   * - release 1.1
     - 34 min 51 s
     - 2.4 GB
     - 0
     - 2 ``M2.b``, 1 ``M4.d``

120 MHz grade
-------------

The grade's top had run the main rules only in release 1.3. Its extra rules ran
to an end in release 1.4, on the release 1.3 top rebuilt by run r14 (commit
``5e34b2e``, grade top ``final.def`` sha256 ``638bf87b...``), with
``signoff/scaler_engine_g120_extra_rules.toml`` (``--only drc``, one thread),
started first, before the other work of that session.

::

    PASS  drc          3 of 3 items passed, 1893 s
            note: black boxes, not checked inside: scaler_channel (passed in build/signoff/scaler_channel_g120/report.json)
    Elapsed (wall clock) time (h:mm:ss or m:ss): 31:34.06
    Maximum resident set size (kbytes): 2496676

It took 31 minutes 34 seconds and 2.5 GB, the extra rules 1,464 s of it, and the
command counted no violation (862 rules). The extra deck's own report is empty,
and the back-end report holds the two ``M2.b`` markers inside the SRAMs of
``u_channel2`` at the same places as on the base, inside a partition's outline.
The ``M4.d`` marker of the base's runs does not appear on the grade's
partition.

The 2x2 derivative's top ran the extra rules too in release 1.4, on the top
that record r15 closed; that record gives its run.

.. list-table:: All runs
   :header-rows: 1

   * - top
     - wall time
     - peak memory
     - violations counted
     - deck markers inside partitions
   * - release 1.0
     - 34 min 42 s
     - 2.4 GB
     - 0
     - 2 ``M2.b``, 1 ``M4.d``
   * - release 1.1
     - 34 min 51 s
     - 2.4 GB
     - 0
     - 2 ``M2.b``, 1 ``M4.d``
   * - 120 MHz grade, release 1.3
     - 31 min 34 s
     - 2.5 GB
     - 0
     - 2 ``M2.b``
   * - 2x2 derivative, release 1.4
     - 18 min 23 s
     - 2.2 GB
     - 0
     - 1 ``M2.b``
