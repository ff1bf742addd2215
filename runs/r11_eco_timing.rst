r11: ECO stage timing read as sign-off reads it
===============================================

Record r07 gave the top's base setup slack at the slow corner as +1.164 ns
from the ECO stage's own timing, while sign-off read +0.627 ns on the same
layout (r09, run 2), on the register-read path along the band. A change judged
on the stage's figure could pass there and fail sign-off.

Cause
-----

The stage timed both corners in one session, on the finish stage's
extraction as written (``*C_UNIT 1 PF``), with the flow's constraints, which
free ``scan_en`` and ``scan_mode`` for hold repair. Sign-off times one corner
a session on the same rules and via resistances, but with every capacitance
scaled (``*C_UNIT 1.12 PF`` at slow, ``0.88`` at fast, in its
``parasitics/*.spef``), with 5% on-chip variation (``set_timing_derate -early
0.95`` and ``-late 1.05`` in its ``effective.sdc``) and the functional mode's
SDC as written. The unscaled wires account for the top's optimism on the
band's long wires.

Fix
---

The stage itself no longer reports slack. ``flow/common/eco_timing.tcl``
times one corner in a session of its own: the corner's Liberty, the level's
DEF, the nominal SPEF with its capacitance unit scaled as sign-off scales it,
the derates, then ``constraints/<level>.func.sdc``. The parasitics and derates
come before the constraints, because the port budgets take a register's clock
arrival (``at_mean_arrival``) when the SDC is read. ``scripts/eco_timing.py``
tabulates base and change and, in ``make signoff``, compares the change with
sign-off's figures (limit 50 ps, ``check-eco-timing``).

The first version ran in the place-and-route tool and still read the
partition's slow setup 114 ps under sign-off's: its timer took the
reference-pin arrival of the scan-out budget early, with reconvergence credit,
and so picked another reference register (``u_horiz_filter.bs_offset[8]`` at
11.436 ns against sign-off's ``spare19_sdfrbpq_0`` at 11.587 ns). The open
timer, reading the DEF because it cannot read that tool's database, agreed
with sign-off to 26 ps, so the sessions run in the open timer (see the tools
README).

Figures on release 1.1 (r09, run 2)
-----------------------------------

Worst slack in ns, functional mode. Stage: r07's in-session figures. Tool: one
corner a session in the place-and-route tool, scaled SPEF, derates and
reordered reads. Now: the same in the open timer.

==============  ============  ========  ======  ======  ========  ==========
Level           Check         Stage     Tool    Now     Sign-off  Now - s/o
==============  ============  ========  ======  ======  ========  ==========
scaler_channel  setup slow    +0.601    +0.575  +0.663  +0.689    -0.026
scaler_channel  setup fast    +2.689    +2.701  +2.749  +2.757    -0.008
scaler_channel  hold fast     +0.087    +0.068  +0.068  +0.070    -0.002
scaler_channel  hold slow     n/a       +0.287  +0.286  +0.276    +0.010
scaler_engine   setup slow    +1.164    +0.634  +0.635  +0.627    +0.008
scaler_engine   setup fast    +4.019    +4.061  +4.062  +4.070    -0.008
scaler_engine   hold fast     +0.114    +0.111  +0.111  +0.111    +0.000
scaler_engine   hold slow     n/a       +0.361  +0.361  +0.360    +0.001
==============  ============  ========  ======  ======  ========  ==========

The "Now" figures are the base rows of ``make release-timing`` on the 1.1
layouts, which are byte-identical to r09 run 2's (DEF digests
``34f505be...`` and ``5d34127a...``). The top is timed with the partitions by
their slow and fast views. Both ECO trials of r07 were run again with the new
timing and passed, slack unchanged by the trial change at both levels.

Not checked: the typical corner and shift mode, which the stage does not
judge; the partition's remaining 26 ps at slow setup, which lies on the
scan-out budget's reference register.
