r12: release 1.2 from a clean checkout
======================================

``make signoff THREADS=4 SIGNOFF_THREADS=8`` ran from a clean clone of main at
commit ``a69f29e``, with ``build/`` linked to an empty folder. It rebuilt both
levels of release 1.1 from synthesis to GDS, made the release change on them
(``make release``), ran the sign-off command whole on the changed partition
and then on the top with the change's configurations and ``--record``, and
ended with the project's own checks on the released layouts. It took 3,709 s,
of which about 23 minutes ran beside a CI run of the same commit on the same
machine. ``make handoff`` and ``make pictures`` followed in the same checkout.

::

    scaler_channel/final.def: OK
    scaler_engine/final.def: OK
    eco: 4 spares taken, 12 nets to route again
    eco route: 0 router markers, 0 antenna violations
    eco placement: 53035 cells, none added, removed, resized or moved
    eco: scaler_channel change sof_line_error took 5 s
    abstract: PASS, the changed partition's abstract equals the base's byte for byte
    changed layers: Via1 Metal2 Via2 Metal3 Via3 Metal4
    metal_only: PASS
    release_masks_fail: PASS, the merged check failed on the top merged with the base partition
    release_equiv_unpatched: PASS, the changed netlist is not equivalent to the unpatched RTL
    equiv_points: PASS, the only differing point is u_chan_input.line_error$_DFF_PN0_ (data input)
    SIGNOFF PASS scaler_channel: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    release-own-checks: PASS
    signoff: PASS at both levels and in the own checks

The two DEF lines show that the rebuilt base layouts are release 1.1's, byte
for byte (``eco/sof_line_error/base.sha256``). The patched RTL's equivalence
job ended with exit 0. The paired job against release 1.1's netlist prints its
own line as ``eco_equivalence: FAIL ... exit 1``, because it must end not
equivalent; ``equiv_points`` judges its report. The partition's frozen check
passed all nine items with five excepted cells (the four spares and the
line-error register), and its goals gave 0 cells added, removed, resized and
moved, and 13 nets rerouted (limit 13): the change file's 12 and ``net3479``,
whose wiring the detailed router moved. The top's levels check read the
changed partition's run in ``build/signoff/scaler_channel``.

The change
----------

The change file maps four gates onto cluster ``spare07`` of the partition,
which lies in the south region, 94 to 249 um from the nets it joins:

==================  ====================  ======================================
Gate                Spare                 Function
==================  ====================  ======================================
``taken_in_frame``  ``spare07_nor2_0``    ``(line_open | in_frame) & load_real``
``sof_in_frame``    ``spare07_nand2_0``   NAND with the ``sof`` bit of the head
``old_error_n``     ``spare07_inv_0``     the old next state, inverted
``next_error``      ``spare07_o21ai_0``   the new next state of ``line_error``
==================  ====================  ======================================

Spares left: 604 of 608 cells in each partition (every cluster but ``spare07``
whole, which keeps its second inverter, nand2 and nor2, its a21oi, a22oi,
xor2, buffer, delay cell, both flops and all ties), and all 500 in the top.

Masks respun: Via1, Metal2, Via2, Metal3, Via3 and Metal4. Metal1, Via4,
Metal5, the TopMetal layers and every layer below Metal1 are the same as in
release 1.1. On the merged top, every difference lies inside the four
partition outlines on the same six layers, and the same check failed on the
top merged with the 1.1 partition (no layer differs).

Timing, power and area
----------------------

The change's path ends at ``u_chan_input.line_error$_DFF_PN0_/D``. Its slack,
from the release's timing sessions (open timer, sign-off's scales and derates,
record r11), and the worst paths:

==============================================  ==================  ==================
Figure                                          1.1 (base)          1.2 (change)
==============================================  ==================  ==================
line error D, setup slow / fast                 +3.788 / +7.472 ns  +3.371 / +7.334 ns
line error D, hold slow / fast                  +0.899 / +0.318 ns  +1.135 / +0.396 ns
partition worst setup, slow / fast (sign-off)   +0.689 / +2.757 ns  +0.689 / +2.757 ns
partition worst hold, fast (sign-off)           +0.070 ns           +0.070 ns
top worst setup, slow / fast (sign-off)         +0.627 / +4.070 ns  +0.627 / +4.070 ns
top worst hold, fast (sign-off)                 +0.111 ns           +0.111 ns
flat setup slow, hold fast (own)                +0.640, +0.070 ns   +0.640, +0.070 ns
clock insertion / skew at slow (own)            2.917 / 0.429 ns    2.917 / 0.429 ns
power, partition / engine (typical, workload)   33.588 / 146.587 mW 33.589 / 146.591 mW
cell area, partition / top                      435,904 / 228,478   the same
wire length, partition                          1,623,696 um        1,624,140 um
IR drop, sum of both levels                     0.730%              0.730%
mutants, all / control: partition, top          90/95%, 86.7/100%   90/95%, 86.7/100%
==============================================  ==================  ==================

The 1.1 column is record r09, run 2, except the line-error rows, which come
from the base timing of this run. The sign-off command's ``synth_cells`` of the
partition reads 18,067, against 18,376 in r09: it counts the netlist
synthesized from the patched RTL, which the equivalence check compares with
the layout, and synthesis came out 309 cells smaller on the one-line change.
The layout's netlist is release 1.1's with four spares rewired.

Hand-off
--------

``make handoff`` then passed in 9 min 10 s in the same checkout: the engine's
slow model lies within 0.52% of the routed top on all six port figures, and
the 24 stand-alone constraint files read every port slack within 0.000 ps of
the project's constraints. Both abstracts (``scaler_channel.lef`` and
``scaler_engine.lef``) are byte-identical to release 1.1's. The partition's
``final.gds`` is 29,296,426 bytes and the top's 53,515,190.

Not run: the kit's extra DRC rules on the top (its own shapes are release
1.1's, record r08; the partition's whole run checks all rules on the changed
partition), and DRC or LVS on the ECO trial layouts.
