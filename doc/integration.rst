=================
Integration notes
=================

The engine is handed to chip integration as two levels: the channel
partition ``scaler_channel``, placed four times, and the top ``scaler_engine``
that holds them. ``make handoff`` builds both from the checkout and collects
the views in ``build/handoff/``.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``scaler_channel/final.gds``
     - routed partition with fill, kit cells and SRAMs merged
   * - ``scaler_channel/scaler_channel.lef``
     - abstract: outline, 353 signal pins on the south edge, ``VDD`` and
       ``VSS`` on TopMetal1, obstructions over Metal1 to Metal5 and TopMetal1
   * - ``scaler_channel/*.lib``
     - timing models at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``, each written in a session with that corner alone
   * - ``scaler_channel/final.v``
     - routed netlist with scan
   * - ``scaler_channel/final.spef``
     - extracted parasitics (nominal rules)
   * - ``scaler_channel/*.sdc``
     - partition constraints, functional and shift modes
   * - ``scaler_engine/final.gds``
     - routed top with the four partitions merged
   * - ``scaler_engine/final.v``
     - routed top netlist, partitions as instances
   * - ``scaler_engine/final.spef``
     - parasitics of the top's own nets
   * - ``scaler_engine/*.sdc``
     - top constraints, functional and shift modes

The timing models are written from a copy of the partition's constraints
without the ``set_driving_cell`` lines, because the model would otherwise carry
the driving cell's delay into every arc.

Outline and pins
================

The partition is 1,029.6 um by 1,515.78 um and the die 4,318.56 um by
1,750.14 um (these are the current floorplan's figures, derived in the
floorplan document). All partition pins are on its south edge, and its clock
pin sits at the middle of that edge. At the top, video in is on the west edge,
video out on the east edge, the register port on the north edge, and clocks,
resets and scan on the south edge with ``clk_core`` at the southwest corner.
The top routes signals up to TopMetal1 and keeps TopMetal2 for its power grid,
which joins the partitions' TopMetal1 supply pins.

Memory rebank
=============

The memory release withdrew ``RM_IHPSG13_1P_1024x64_c2_bm_bist``. The line store
was planned on two of them per channel and is built on four
``RM_IHPSG13_1P_512x64_c2_bm_bist``, interleaved on the two low column bits,
with the same 3-cycle read and the same channel latency.

=====================================  ===================  ===================
Per channel                            original banking     rebanked
=====================================  ===================  ===================
line-store macros                      2 x 1024x64          4 x 512x64
line-store macro area (um2)            527,892              600,408
macro column height, line store (um)   672.92               765.36
=====================================  ===================  ===================

The rebank adds 72,516 um2 of macro area a channel (13.7%) and 290,064 um2 for
the engine, and makes the line-store part of the macro column 92.44 um
taller, with the same 784.48 um width. Macro areas and sizes are the kit's
datasheet and LEF figures. The setup of the flow removes the withdrawn macro
from the copied platform, and ``scripts/check_withdrawn.sh`` checks every
netlist and GDS of the hand-off for it.

Clocking and resets
===================

``clk_core`` enters at the southwest corner. The top's tree runs east along
the band to the four partition clock pins and balances the band's registers
to the partition's internal insertion delay, as the partition's timing model
gives it. ``rst_core_n`` and ``rst_reg_n`` are synchronized in the top, and each
partition receives the synchronized core reset. In scan mode ``scan_mode``
holds the reset synchronizers transparent.
