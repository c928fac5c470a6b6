Outline from the first synthesis
================================

Run base-1 synthesized the complete RTL for the first time and fixed the outline. The plan's
2,765 by 1,728 um rested on about 0.35 mm2 of cells. The synthesized netlist is larger, and scan
replacement at the floorplan adds about 6 um2 to each of the 6,553 scan flops:

.. code-block:: text

   flop             6557     162742.3
   logic           41182     191516.2
   buffer           4150      16510.8
   cells           51958     372034.3
   floorplan: 6 macros, 1425753 um2; 51958 cells after scan replacement, 413101 um2
   floorplan: utilization 43.08% = (cells 413101 + taps 48209 + macros 1425753) / (core 4548132 - keep-out 167703) um2
   floorplan: outline for 42%: core less keep-out 4500460 um2, die 2799.8 x 1749.7 um at 1.60:1

The floorplan stage solves for the outline. With W = 1.6 H, a core margin m of 25 um and a keep-out of
0.2 W by 0.2 H, the core less the keep-out is (W - 2m)(H - 2m) - (0.2 W - m)(0.2 H - m). Taps fill
1.8% of the row area, so cells and macros plus that share of the free rows must be 42% of it. The
root is H = 1,749.7 um, which was rounded to a die of 2,800 by 1,750 um with a keep-out of 560 by
350 um (4.0% of the outline). The short revision takes 3% of the height off the north edge, which
leaves 2,800 by 1,697.5 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Keep-out (um)
     - Utilization at the floorplan
   * - plan
     - 2,765 x 1,728
     - 553 x 345
     - 43.08%
   * - base-1 onwards
     - 2,800 x 1,750
     - 560 x 350
     - 42.03%

The core snaps to the site grid at (25.30, 27.20) to (2,774.72, 1,724.48), which makes the figure
42.03% rather than 42.00%. The short revision's floorplan gives 43.42%, below its 48% limit.
