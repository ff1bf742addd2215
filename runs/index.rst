====
Runs
====

Each row is a run that reached the stage shown. Slack is at the slow corner
for setup and the fast corner for hold, in ns, from the flow's own timing
unless the row says sign-off. Area is standard-cell area.

====  =====================  ==========  ======  =====  ======  ========  =====  ============  ==============================
Run   Level                  Stage       WNS     TNS    Hold    Overflow  DRC    Area (um2)    Record
====  =====================  ==========  ======  =====  ======  ========  =====  ============  ==============================
r01   scaler_channel         groute      +1.272  0      -0.65   0         n/a    413,480       ``r01_channel_trial.rst``
r02   both                   synthesis   n/a     n/a    n/a     n/a       n/a    312,052 (3)   ``r02_tap_count.rst``
r03   scaler_channel         GDS         +0.733  0      +0.097  0         0      see record    ``r03_channel_route.rst``
r04   scaler_engine          GDS         +1.03   0      +0.142  0         n/a    see record    ``r04_engine_route.rst``
r05   scaler_channel         sign-off    +0.733  0      +0.096  0         0      426,086       ``r05_signoff.rst``
r05   scaler_engine          sign-off    +1.028  0      +0.142  0         0      219,629       ``r05_signoff.rst``
r06   scaler_engine          sign-off    -0.079  -0.31  +0.129  0         0      219,903       ``r06_clean_signoff.rst``
r06   scaler_channel         sign-off    +0.733  0      +0.096  0         0      426,086       ``r06_clean_signoff.rst``
r06   scaler_engine          sign-off    +0.591  0      +0.129  0         0      219,903       ``r06_clean_signoff.rst``
r07   scaler_channel         ECO trial   +0.601  0      +0.087  n/a       0      435,904       ``r07_eco_trial.rst``
r07   scaler_engine          ECO trial   +1.164  0      +0.114  n/a       0      228,478       ``r07_eco_trial.rst``
r08   scaler_engine          DRC, extra  n/a     n/a    n/a     n/a       0      n/a           ``r08_extra_rules.rst``
r09   scaler_channel         sign-off    +0.689  0      +0.070  0         0      435,904       ``r09_release_1_1.rst``
r09   scaler_engine          sign-off    +0.287  0      +0.108  0         0      229,857       ``r09_release_1_1.rst``
r09   scaler_channel         sign-off    +0.689  0      +0.070  0         0      435,904       ``r09_release_1_1.rst``
r09   scaler_engine          sign-off    +0.627  0      +0.111  0         0      228,478       ``r09_release_1_1.rst``
r10   both                   analysis    n/a     n/a    n/a     n/a       n/a    n/a           ``r10_clock_skew_power.rst``
r11   scaler_channel         ECO timing  +0.663  0      +0.068  n/a       n/a    435,904       ``r11_eco_timing.rst``
r11   scaler_engine          ECO timing  +0.635  0      +0.111  n/a       n/a    228,478       ``r11_eco_timing.rst``
r12   scaler_channel         sign-off    +0.689  0      +0.070  0         0      435,904       ``r12_release_1_2.rst``
r12   scaler_engine          sign-off    +0.627  0      +0.111  0         0      228,478       ``r12_release_1_2.rst``
r13   scaler_channel_g120    sign-off    +0.490  0      +0.063  0         0      430,690       ``r13_g120_closure.rst``
r13   scaler_channel_g120    sign-off    +0.219  0      +0.068  0         0      430,660       ``r13_g120_closure.rst``
r13   scaler_engine_g120     sign-off    +0.752  0      +0.110  0         0      275,340       ``r13_g120_closure.rst``
r14   scaler_channel         sign-off    +0.689  0      +0.070  0         0      435,904       ``r14_release_1_3.rst``
r14   scaler_engine          sign-off    +0.627  0      +0.111  0         0      228,478       ``r14_release_1_3.rst``
r14   scaler_channel_g120    sign-off    +0.238  0      +0.076  0         0      438,094       ``r14_release_1_3.rst``
r14   scaler_engine_g120     sign-off    +0.463  0      +0.106  0         0      271,500       ``r14_release_1_3.rst``
r15   scaler_engine_2x2      sign-off    +1.378  0      +0.101  0         0      215,672       ``r15_2x2_closure.rst``
r15   scaler_engine_2x2      sign-off    +1.581  0      +0.088  0         0      217,374       ``r15_2x2_closure.rst``
r16   scaler_channel         sign-off    +0.689  0      +0.070  0         0      435,904       ``r16_release_1_4.rst``
r16   scaler_engine          sign-off    +0.627  0      +0.111  0         0      228,478       ``r16_release_1_4.rst``
r16   scaler_channel_g120    sign-off    +0.238  0      +0.076  0         0      438,094       ``r16_release_1_4.rst``
r16   scaler_engine_g120     sign-off    +0.463  0      +0.106  0         0      271,500       ``r16_release_1_4.rst``
r16   scaler_engine_2x2      sign-off    +1.581  0      +0.088  0         0      217,374       ``r16_release_1_4.rst``
r17   scaler_engine_2x2      analysis    n/a     n/a    n/a     n/a       n/a    n/a           ``r17_clock_input_ci.rst``
r18   scaler_channel         sign-off    +0.504  0      +0.079  0         0      460,005       ``r18_release_1_5.rst``
r18   scaler_engine          sign-off    +0.153  0      +0.135  0         0      230,354       ``r18_release_1_5.rst``
r18   scaler_channel_g120    sign-off    +0.259  0      +0.055  0         0      451,307       ``r18_release_1_5.rst``
r18   scaler_engine_g120     sign-off    +0.622  0      +0.120  0         0      263,879       ``r18_release_1_5.rst``
r18   scaler_engine_2x2      sign-off    +1.421  0      +0.078  0         0      215,636       ``r18_release_1_5.rst``
r19   scaler_channel         sign-off    +0.929  0      +0.064  0         0      456,187       ``r19_release_1_6.rst``
r19   scaler_engine          sign-off    +0.598  0      +0.137  0         0      225,425       ``r19_release_1_6.rst``
r19   scaler_channel_g120    sign-off    +0.189  0      +0.032  0         0      453,165       ``r19_release_1_6.rst``
r19   scaler_engine_g120     sign-off    +0.560  0      +0.117  0         0      275,673       ``r19_release_1_6.rst``
r19   scaler_engine_2x2      sign-off    +0.939  0      +0.104  0         0      218,131       ``r19_release_1_6.rst``
r20   scaler_channel         GDS         +0.507  0      +0.079  0         0      522,974       ``r20_chroma_trial.rst``
r21   scaler_channel         sign-off    +0.577  0      +0.037  0         0      528,292       ``r21_release_1_7.rst``
r21   scaler_engine          sign-off    +0.231  0      +0.102  0         0      227,141       ``r21_release_1_7.rst``
r21   scaler_channel_g120    sign-off    +0.109  0      +0.060  0         0      530,578       ``r21_release_1_7.rst``
r21   scaler_engine_g120     sign-off    +0.945  0      +0.130  0         0      277,335       ``r21_release_1_7.rst``
r21   scaler_engine_2x2      sign-off    +1.342  0      +0.137  0         0      221,257       ``r21_release_1_7.rst``
r22   scaler_channel         sign-off    +0.577  0      +0.037  0         0      528,292       ``r22_release_1_8.rst``
r22   scaler_engine          sign-off    +0.231  0      +0.102  0         0      227,141       ``r22_release_1_8.rst``
r22   scaler_channel_g120    sign-off    +0.109  0      +0.060  0         0      530,578       ``r22_release_1_8.rst``
r22   scaler_engine_g120     sign-off    +0.945  0      +0.130  0         0      277,335       ``r22_release_1_8.rst``
r22   scaler_engine_2x2      sign-off    +1.342  0      +0.137  0         0      221,257       ``r22_release_1_8.rst``
====  =====================  ==========  ======  =====  ======  ========  =====  ============  ==============================

r01 is the first channel at four taps, placed before the clock tree. r02
compares tap counts at synthesis. r03 and r04 give the sign-off command's
timing of the routed levels; r04 times the partitions by their models.
The first r06 row is the top in the first clean ``make signoff``, which failed
crossings at both levels and the top's antenna and shift-mode setup checks.
The other two are the second, which passed.
r07 is a trial change on spare cells at each level, which is not released;
its slack is the same before and after.
r08 runs the kit's extra DRC rules on the top of release 1.0 and of release
1.1. The first two r09 rows are run 1 of release 1.1, which passed the
sign-off command at both levels and failed the own spare check on the top;
the last two are run 2, which passed.
r10 reads release 1.1's clock sinks and power tables; nothing was built.
r11 times the release 1.1 layouts a corner a session, as the ECO stage now
does, against sign-off's figures. r12 is release 1.2: release 1.1 rebuilt, the
metal-only change on its partition, and the sign-off command's whole runs of
the changed layouts.
r13 closes the 120 MHz grade: the first row is run 4's partition, the other
two run 8's layouts, before the grade took the base's pins. r14 is release
1.3: the base rebuilt with the same figures as r12, and the grade's layouts of
r13's run 9 signed off at both levels. Grade rows are at its 8.333 ns clock.
r15 closes the 2x2 derivative's top on the released partition: the first row
is its first layout, the second its last, after the spare layout changed.
r16 is release 1.4: the base and the grade rebuilt with r14's figures, and the
derivative's top of r15's last run signed off. r17 reads the derivative's
clock input on r16's routed top, and times CI before and after its function
checks were split; nothing was built.
r18 is release 1.5: the mended RTL laid out again at every level of every
product, signed off but for the tops' mutant draws and two of the base's own
checks, which stand in ``signoff/pending``.
r19 is release 1.6: every level of every product laid out again on release
1.5's RTL with the partition's clock regions, signed off but for the tops'
mutant draws and the grade top's spare reach. r20 is a trial of exact
transposed chroma from a second read of the line store, on a branch: the
partition's flow only, not a release.
r21 is release 1.7: the chroma engine of r20, a border-sum walker per stream
above 3 taps and a configuration load that never holds an ``sof``, laid out
again at every level of every product. Every level signs off; the grade
top's spare reach and the placed partition's utilization stand in
``signoff/pending``.
r22 is release 1.8: release 1.7's layouts built again from a clean checkout
with the horizontal filter's spill queue and tag-check change, which leave
the 3-tap netlists as they were, and signed off at every level of every
product with r21's figures; the same two own checks stand in
``signoff/pending``.
