r07: trial of the metal-only ECO stage
======================================

Both levels place spare-cell clusters at the floorplan (32 in the channel, 23
at the top), so a late fix can be made in metal alone. Each level now has an
ECO stage (``make eco-channel ECO_CHANGE=FILE`` and ``make eco-engine
ECO_CHANGE=FILE``). It reads the level's ``final.odb`` and a change file,
maps each new gate onto the nearest free spare of its kind, rewires the pins,
destroys the changed nets' wires and routes them again in an incremental global
route and a detailed route whose antenna cure is held to metal bridges. It
writes the database, DEF, netlist, SPEF and GDS into
``build/<level>/eco/<change>/`` and stops if any cell was added, removed,
resized or moved. The change file's format is given at the top of the stage's
common script (``flow/common/eco.tcl``).

We qualified the stage on one change at each level that is not released: two
spare inverters in series on the data input of one register
(``tests/cases/eco_trial_channel.txt`` on
``u_chan_config.g_copy[0].copy_v_step[13]``, ``tests/cases/eco_trial_engine.txt``
on ``u_reg_file.error_refused[3]``). The function stays as it is, so the
changed netlist must be equivalent to the base netlist. ``make
eco-trial-channel`` and ``make eco-trial-engine`` run the stage, the
metal-only check (``scripts/metal_only.py``), the equivalence checker against
the base's final netlist (functional mode, ``scan_en`` and ``scan_mode`` at 0,
``scan_out`` taken off both netlists, registers paired one to one) and the
timing comparison, and fail if any of them fails.

The trials ran with the targets' default variables in the checkout of release
1.1 (record r09, run 2, commit ``975d733``), after its ``make signoff`` and
``make handoff``, on the signed-off layouts of both levels. Make found every
base stage up to date and rebuilt nothing. The two targets took 2 min 47 s
together. The figures of an earlier trial on a development layout of the top
were the same in kind (two spares, 0 markers, exit 0, no slack moved).

::

    make eco-trial-channel
    make eco-trial-engine
    make eco-metal-only-fails

From the channel's stage and checks::

    eco gate: first is spare01_inv_1 (sg13g2_inv_1) at 229.20 92.61 um, 19.92 um from its nets' nearest pins
    eco gate: second is spare01_inv_0 (sg13g2_inv_1) at 227.76 92.61 um, 14.76 um from its nets' nearest pins
    eco: 2 spares taken, 4 nets to route again: eco_trial_data eco_trial_middle spare01_low_0 {u_chan_config.pin_v_step\[13\]}
    eco route: 0 router markers, 0 antenna violations
    eco placement: 53035 cells, none added, removed, resized or moved
    layer Cont           6/0      4352515 shapes,      0 texts: same
    components: 53035 in the base, 53035 after the change, 0 differ
    metal_only: PASS
    eco_equivalence: PASS, scaler_channel change against its base, exit 0
    eco_timing: PASS, every worst slack met

The metal-only check compares every GDS layer that is not Metal1 to TopMetal2
or their vias, by the platform's layer map: Activ, GatPoly, Cont, pSD,
DigiBnd, SRAM, NWell, TEXT, Recog and prBoundary, which are all such layers
that the two GDS hold. Each must give an empty XOR and the same texts, and
every DEF component must keep its master, status, place and orientation.

Results
-------

=====================================  =================================  =================================
Figure                                 scaler_channel                     scaler_engine
=====================================  =================================  =================================
spares taken                           spare01_inv_1, spare01_inv_0       spare09_inv_0, spare09_inv_1
distance to the nets' nearest pins     19.92 and 14.76 um                 17.70 and 21.96 um
cells added, removed, resized, moved   0, 0, 0, 0                         0, 0, 0, 0
nets rerouted                          4 (2 rewired, 2 new)               4 (2 rewired, 2 new)
router markers, antenna violations     0, 0                               0, 0
metal-only check                       PASS                               PASS
equivalence checker                    exit 0, registers paired           exit 0, registers paired
setup WNS slow, before / after         +0.601 / +0.601 ns                 +1.164 / +1.164 ns
setup WNS fast, before / after         +2.689 / +2.689 ns                 +4.019 / +4.019 ns
hold WNS slow, before / after          +0.234 / +0.234 ns                 +0.353 / +0.353 ns
hold WNS fast, before / after          +0.087 / +0.087 ns                 +0.114 / +0.114 ns
register data pin, setup / hold        +8.870 / +0.157 to                 +3.825 / +0.286 to
                                       +8.774 / +0.193 ns                 +3.678 / +0.336 ns
stage (route, outputs, GDS)            5 s                                7 s
=====================================  =================================  =================================

Slacks are the flow's, on the finish stage's extraction of the base and the
stage's own extraction of the change. The worst paths lie elsewhere, so the
worst slacks do not move; the inverter pair adds 0.10 to 0.15 ns at the
register's data pin at the slow corner and 0.04 to 0.05 ns of hold. The
metal-only check takes most of the top's trial (122 s and 3.1 GB in the earlier
trial, against 34 s and 0.9 GB at the channel). About 54 s of that goes to reading the 6.6
million texts of each GDS flat.

The sign-off command's own ``frozen`` check agreed on the earlier trials (the
same channel layout, the top's development layout). It ran with
a configuration made for the run and not kept (``--only frozen`` with its own
``--out``, keeping ports, logic, clock_tree, placement, base_layers, pins,
pin_order and outline against the base DEF): 8 of 8 items passed at each
level, with ``cells_moved`` 0 and ``nets_rerouted`` 4. Its ``routing`` and
``antenna`` checks passed on both trial layouts too.

Checks seen to fail
-------------------

* ``make eco-metal-only-fails`` moves the channel trial's first spare
  inverter by one site (0.48 um) in a copy of the GDS, of the DEF and of both.
  The check failed on all three with exit 1: 4 differences in the GDS (Activ,
  GatPoly, Cont and pSD), 1 in the DEF (``component spare01_inv_1 was
  sg13g2_inv_1 FIXED (228480 90720) FS, is ... (228960 90720) FS``) and 5 in
  both.
* A change with one spare inverter on the same data pin, run through the
  channel's trial target, passed the stage and the metal-only check, and the
  equivalence checker refused it with exit 1 (``eco_equivalence: FAIL,
  scaler_channel change against its base, exit 1``), naming the register's
  data input as the one point that differs.
* The timing comparison failed on a stage log with a change slack of
  -0.012 ns and on one without the change's line.
* The stage stopped on an unknown kind (``mux2`` in the channel), on a 33rd
  ``a22oi`` where the channel has 32, on an unknown edit, on an input left open,
  on a net with two drivers, and, in a short script on the base database, on a
  spare moved by one site.
* With the router replaced by a stand-in that writes one marker, the stage
  printed ``eco route: 1 router markers, 0 antenna violations`` and stopped.

Not run
-------

No released change has been made. The trial layouts were not signed off
whole: DRC and LVS decks, slack at the sign-off corners, flat timing across
both levels and the scan shift simulation were not run on them. A channel
change would also need the partition's views and the top's GDS to be made
again, and the top's stage then pointed at them; that was not tried. The
real router never left a marker or an antenna violation here, and no change
has used a spare flop or a tie-high pin.
