r20: trial of exact transposed chroma from the line store
=========================================================

The released RTL gives every transposed output its defined chroma only while
``H_STEP`` and ``H_STEP_INV`` drift by at most 24 outputs over a line. Output
line ``j`` interpolates its chroma between input lines ``n`` and ``n + 1``,
and while line ``n + 2`` is live both are stored lines, so the chroma of any
column of the current output line can be read again from the line store. The
branch ``chroma-line-store`` (commit ``c45e039``) builds that: a chroma engine
in the horizontal filter walks a line's outputs in order and reads their
columns through a second, lower-priority read port of the line store, each
word carries the writing line's number in bits ``[61:60]``, and the next line
of the same stream waits at the store's input while the engine may still read
a column. The pairing queue goes. The trial is not in a release.

Function
--------

On ``c45e039`` all twelve bench runs passed in the sign-off command's bench
(15 of 15 items, 781 s), with 400 Mpixel/s and a latency of 20 cycles in both
stream modes. Trial runs outside the bench compared 102,528 pixels of 24
configurations with grossly inconsistent pairs (``0x40000``/``0x10000``,
``0x10001``/``0x4000``, ``0x40000``/``0x4000``, ``0x10001``/``0x10000`` at
1,024 and 2,048 pixels, both stream modes, with the output ready always and
half the time) against the model without a difference. With reciprocal pairs
(inverses rounded down, to nearest and up, 16 to 2,048 pixels) no input pixel
was held. The pair ``0x40000``/``0x10000`` takes 8,193 cycles for four lines
of 2,048 pixels. A new test, ``limits_recovery``, runs out-of-limit steps to
the end of their frames and found a hang in the first version of the engine,
which the shared output count of ``c45e039`` removed.

Layout
------

The flow of release 1.6 took the branch's RTL through synthesis and the
partition's layout in the frozen outline:

===============================  ===========  ===========
Figure                           release 1.6  trial
===============================  ===========  ===========
cells at synthesis               18,857       23,284
registers at synthesis           3,535        3,881
starting utilization             54.0%        62.6%
utilization after placement      59.3%        68.1%
final utilization                65.5%        75.1%
setup at slow, flow (ns)         +0.320       +0.507
hold at fast, flow (ns)          +0.084       +0.079
router markers                   0            0
===============================  ===========  ===========

The release 1.6 column is the flow's own figures in run r19. At 52% the trial's cells would need a core
1,648.08 um tall, against the frozen 1,508.22 um, and the placed partition is
over the floorplan check's 60%. The engine of four such partitions holds
about 100,700 cells at synthesis, against the specification's estimate of
83,000.

Review
------

The change was reviewed as an architecture change, from the requirements and
the changed specification. Three faults were shown:

============================================  ========  =======================================
Failing case                                  Severity  Outcome
============================================  ========  =======================================
the partition does not fit its frozen         high      open: the trial is not released
outline (above)
``H_STEP`` ``0x20000`` with ``H_STEP_INV``    medium    mended in ``c45e039`` (one output count
``0x1FFFF`` (outside the limits) on 64-pixel            feeds both sides); ``limits_recovery``
lines hung the channel after 262 pixels
the specification's rule for a free bank      low       open on the branch: the RTL is right
leaves out the bank of a line's last but one
column at a line wrap
============================================  ========  =======================================

What was not run
----------------

The sign-off command's other checks, the top and the other products were not
run on the trial. Its synthesis estimate puts the worst path in the engine's
position adder (-1.25 ns with ideal clocks and no wires), and the routed
partition met timing at 10 ns. The 120 MHz grade was laid out only on the
first version of the engine (setup +0.159 ns, hold +0.085 ns at 8.333 ns).
