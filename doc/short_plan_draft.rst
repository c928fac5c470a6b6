..
   Draft of the short revision's plan, to be merged into doc/specification.rst as a section of its own
   (for example "Short revision", a "----" heading after "Floorplan and clocking"). The headings below are
   of the "~~~~" level. Figures marked as measured come from the first short runs in the short-rev worktree,
   on the stand-in frozen netlist, which is byte for byte the base netlist of the lead's run (same SHA-256).

The short revision is the base revision for the case where the north neighbour
takes a strip of 3% of the height, 52.5 um, off the north edge. You do not
synthesize it again: you lay out the base revision's netlist, as it stands after
scan replacement and chain stitching, in the shorter outline with the same flow
scripts, and you hold it to the same sign-off limits. Both revisions are
delivered.

Frozen netlist
~~~~~~~~~~~~~~

The frozen netlist is the base netlist after scan replacement and chain
stitching. The base gpl stage writes it as ``build/base/4_scan.v``, after
global placement and stitching, ahead of the port buffers and without taps.
You turn it into the committed start of the short revision with

.. code-block:: text

   make frozen-netlist FROZEN_COMMIT=<commit of the base run> FROZEN_RUN=<run name>

which writes three generated files into ``netlist/``:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``pce_base_scan.v.gz``
     - the netlist, compressed with ``gzip -n -9``, so that the same netlist
       always gives the same bytes
   * - ``pce_base_scan.v.gz.sha256``
     - its SHA-256
   * - ``README.md``
     - that the files are generated and by which target, the source path and
       its SHA-256 uncompressed, the digest of the base gpl stage's inputs, the
       cell and scan flop counts, and the commit and run of the base revision
       that wrote it

``FROZEN_SOURCE`` names another run's ``4_scan.v``. The target refuses a
source whose gpl stage has not passed (no ``4_gpl.odb.inputs`` beside it, or a
``4_scan.v`` newer than ``4_gpl.odb``), one without scan flops and one with taps.
You regenerate the frozen netlist only when the base netlist changes for a
reason; the short revision then starts again from its floorplan.

The netlist holds 32,539 cells, 6,602 of them scan flops, in twelve chains of
587 (ten chains), 586 and 146 flops. The four reset synchronizer flops are
plain flops, and every tie cell drives one load.

Start of the flow
~~~~~~~~~~~~~~~~~

``REVISION=short`` sets ``NETLIST_START`` to ``frozen`` (``flow/config.mk``).
With it:

- There is no synthesis; ``make synth REVISION=short`` fails and says why.
- The floorplan stage is the first stage. Before anything else it compares
  ``netlist/pce_base_scan.v.gz`` with its checksum and fails on a mismatch; it
  then unpacks the netlist to ``build/short/1_frozen.v`` and reads it. Both
  committed files are inputs of the stage, so a change to either runs the
  check again.
- The floorplan does no scan replacement, no swap of scan flops for their twins
  without an inverted output and no change to the reset synchronizers, and it
  does not split the tie cells again. ``repair_tie_fanout`` would replace each
  of the 54 ties by a new one of another name, so the stage checks instead that
  each tie drives one load, and fails if any cell of the netlist was added,
  removed or changed before the taps go in.
- The gpl stage does not stitch: the chains keep the base revision's order. The
  base order follows the base placement, so the flop-to-flop length of the
  chains grows from 105.4 mm in the placed base revision to 119.5 mm in the
  placed short revision (measured). Shift runs at 40 ns, where this costs
  nothing that matters.
- Everything after that runs as in the base revision: timing-driven global
  placement, port buffers, the reset tree, repair, clock tree, routing and the
  ECO, which may resize cells and add or remove buffers, and nothing else.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - Short
   * - die (um)
     - 2,800 x 1,750
     - 2,800 x 1,697.5
   * - core (um), 25 um margin on the row grid
     - 25.30 27.20 2,774.72 1,724.48
     - 25.30 27.20 2,774.72 1,670.08
   * - rows
     - 624
     - 604
   * - keep-out (um), south-west corner
     - 560 x 350, 4.0%
     - 560 x 350, 4.1%
   * - utilization at the floorplan (measured)
     - 41.78%
     - 43.53%
   * - utilization after placement (measured)
     - 42.49%
     - 44.05%
   * - utilization limit
     - 42% plus 3 points of growth
     - 48%

The die keeps its west, south and east edges, and the north edge comes down by
52.5 um. The core keeps its margins; its top row ends 54.4 um lower (20 rows).
The keep-out is the same box in both revisions: no rows, a hard placement
blockage and routing obstructions on met1 to met4 from (0, 0) to (560, 350).

The short floorplan counts 417,936 um2 of cells against 401,827 um2 in the base
floorplan, since the frozen netlist already holds the cells that timing-driven
global placement of the base revision resized and buffered. With 47,591 um2 of
taps and 1,425,753 um2 of macros over 4,344,366 um2 of core less the keep-out,
that gives 43.53%, close to the 43.4% estimated from base-1 and well under the
limit of 48%.

Macro rows
~~~~~~~~~~

The macros are placed afresh by the same floorplan script with the same plan
(``MACROS``): the same rows, orientations, edges and packing sides, at least 60
um apart. The south row stands where it stands in the base revision. The north
row follows the core's top edge, and each SRAM's top edge stays on the SRAM top
grid of 0.8 um plus a multiple of 6.9 um. 52.5 um is not a multiple of 6.9 um,
so the north row moves down by eight grid steps, 55.2 um, and the band between
the rows becomes 55.2 um lower.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - SRAM
     - Top edge, base (um)
     - Top edge, short (um)
     - Gap to the core's top edge, short
   * - tree map, R0, flush
     - 1,718.90
     - 1,663.70
     - 6.38 um, under one grid step (base 5.58 um)
   * - timers, MX, channel
     - 1,663.70
     - 1,608.50
     - 61.58 um channel (base 60.78 um)
   * - group map A, R0, flush
     - 1,718.90
     - 1,663.70
     - 6.38 um (base 5.58 um)

The band of logic between the lowest north SRAM (timers, bottom at 1,191.96 um)
and the highest south SRAM (defect state, top at 504.50 um) is 687.5 um high,
against 742.7 um in the base revision. The x positions, and so the side channels
that carry the address pins, do not change. The power grid script is the same,
and it leaves the same ten unconnected met4 to met5 via spots at the SRAM edges
as in the base revision, with both supplies in one piece.

Pins and keep-out
~~~~~~~~~~~~~~~~~

You place the pins with the same script, and it places the side pins relative
to the base outline:

- West (``rpt_*``, 42 pins) and east (``trg_*``, 34 pins) on met3, in columns
  centred on half the base height, all below 95% of it (1,662.5 um), so below
  the short north edge too: the same shapes at the same coordinates.
- South (136 pins: test, AXI, clocks and resets) on met2 at y = 0: the same
  shapes at the same coordinates.
- North (``frame_strobe``, ``tick``, ``irq``) on met2 at 0.58, 0.62 and 0.66 of
  the width, on the new north edge: the same order, x offsets (1,623.89,
  1,735.67 and 1,847.91 um), layer and depth, 52.5 um lower.

``make check-pins`` (``scripts/check_pins.py``) holds a short database to a base
database, by default ``build/short/9_final.odb`` against
``build/base/9_final.odb``; ``PIN_ODB`` and ``PIN_BASE_ODB`` name others, such as
the placed ones. It fails unless

- both databases exist, the short die keeps the base die's west, south and east
  edges, and both heights are those of ``flow/config.mk``;
- both have the same signal pins, each on the same edge;
- every west, south and east pin has the same shapes on the same layers;
- every north pin has the base shapes moved down by the strip, so the same x
  offset, layer and depth on the new edge, and the north pins keep their order;
- the keep-out is the same box: the hard placement blockage and the met1 to
  met4 obstructions at the die's south-west corner.

Supply pins are not compared. ``make check-pins-bad`` moves ``rpt_valid`` up by
one met3 track in a copy of the short database and shows that the check fails
on it. ``make signoff REVISION=short`` runs ``check-pins`` on the final
databases.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

Both revisions use ``signoff/pce.toml``, which includes the locked limits file
``signoff/pce.limits.toml`` unchanged and one file for the revision,
``signoff/revision-$revision.toml``. You sign off the short revision with

.. code-block:: text

   make signoff REVISION=short

which runs ``signoff run signoff/pce.toml -D revision=short`` into
``build/signoff/pce-short``. The two revision files differ as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Setting
     - ``revision-base.toml``
     - ``revision-short.toml``
   * - ``files.synth``
     - ``build/base/1_synth.v``
     - ``netlist/pce_base_scan.v.gz``, the committed frozen netlist itself
       (Yosys reads it compressed)
   * - ``[[inserted]]`` scan
     - ``stage = "layout"``: equivalence holds ``scan_en`` at 0 and leaves the
       scan ports out
     - ``stage = "synthesis"``: the start already holds the scan, so
       equivalence compares the scan paths and the ``scan_out`` ports too; only
       the comparison with the RTL holds ``scan_en`` at 0
   * - ``[frozen]``
     - none
     - ``start`` the frozen netlist, ``keep = ["ports", "logic"]``: only sizes,
       buffers, inverter pairs, clones and swaps of like pins may differ, and
       registers keep their names
   * - ``[[fault]]``
     - none
     - ``moved_pin``: moves a west pin in the short final database, and
       ``make check-pins`` must fail on it

Pins, pin order and outline cannot be frozen against a netlist, and the outline
differs by design, so ``make check-pins`` holds them. The rest of the
configuration, and so every limit, is the same for both revisions. On a copy of
the placed short database, with the nets renamed apart from instances as the
final stage does, ``frozen`` found no change of ports or logic (2,068 cells added,
345 removed and 1,553 resized, all buffers and sizes), and ``equiv`` proved all
88 outputs, 6,606 registers and 348 macro inputs equal to the frozen netlist
(measured).

First runs
~~~~~~~~~~

Both revisions were run with the same flow scripts, at four threads, to the
global route. The short revision starts from the frozen netlist, the base
revision from synthesis; utilization is the flow's (cells, taps and macros over
the core less the keep-out).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base
     - Short
   * - utilization: floorplan, placement, clock tree, global route
     - 41.78%, 42.49%, 43.63%, 43.75%
     - 43.53%, 44.05%, 45.23%, 45.41%
   * - placement: setup WNS ``core_clk``, hold WNS
     - +0.988 ns, +0.088 ns
     - +0.884 ns, +0.103 ns
   * - placement: half-perimeter wire length after the last legalization
     - 2.108 m
     - 2.163 m
   * - clock tree: setup WNS, hold WNS (``func``)
     - +0.925 ns, +0.050 ns
     - +0.702 ns, +0.050 ns
   * - global route: extra iterations, overflow after them
     - 15, 0
     - 23, 0
   * - global route: usage of met1 to met4, wire length
     - 21.41%, 3.94 m
     - 23.39%, 4.10 m
   * - global route: setup WNS, TNS, failing endpoints (``func``)
     - −0.163 ns, −1.192 ns, 11
     - −0.148 ns, −0.159 ns, 3
   * - global route: hold WNS, antenna nets left
     - +0.035 ns, 9
     - +0.051 ns, 9
   * - ``core_clk`` skew over registers, slow corner, estimated
     - 1.005 ns
     - 1.245 ns

The short revision routes without overflow after 23 extra iterations, against
15 for the base revision, and its setup misses at the global route are fewer
and smaller than the base revision's, which the ECO stage repairs in the base
flow. Both databases pass ``make check-floorplan``, and ``make check-pins``
passes on the placed and the globally routed pair.

Building the short revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Run the base revision through its gpl stage, and write the frozen netlist
   with ``make frozen-netlist``, giving the base run's commit and name. Commit
   ``netlist/``.
#. Run ``make final REVISION=short`` and ``make eco REVISION=short``. The first
   stage checks the frozen netlist against its checksum.
#. Run ``make check-floorplan REVISION=short ODB=build/short/9_final.odb`` and
   ``make check-pins``, then ``make signoff REVISION=short``, which runs both.
