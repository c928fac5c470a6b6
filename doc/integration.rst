Integration notes
=================

``pce`` is a hard sky130hd block, one flat macro with six SRAMs of the kit
inside. It sits between the framer bank on its west side and the APS controller
on its east side, with the ODU multiplexer as its north neighbour. It is
delivered in two revisions. ``base`` has the full outline, and ``short`` has the
same netlist in an outline 3% lower, for the case where the ODU multiplexer
takes a strip off the north edge. The ports are listed in the interface
description, section Ports, and the outline is derived in the specification,
section Sizes and margins.


Outlines and pins
-----------------

Both revisions have the same pins on the same layers. Only the north edge and
its three pins move. Coordinates are pin centres from the die's south-west
corner, in um.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``base``
     - ``short``
   * - die
     - 2,800 x 1,750
     - 2,800 x 1,697.5
   * - keep-out, south-west corner
     - 0 to 560 x 0 to 350
     - 0 to 560 x 0 to 350
   * - north edge pins, met2
     - ``frame_strobe`` at x 1,624.03, ``tick`` at 1,735.81, ``irq`` at
       1,848.05, y 1,749.5
     - the same x, y 1,697.0

.. list-table::
   :header-rows: 1
   :widths: 12 10 34 44

   * - Edge
     - Layer
     - Pins, in order
     - Place, both revisions
   * - west
     - met3
     - ``rpt_data[39:0]``, ``rpt_ready``, ``rpt_valid``, from south to north
     - x 0.5, y 735.42 to 1,014.22, 6.8 um pitch
   * - east
     - met3
     - ``trg_data[31:0]``, ``trg_ready``, ``trg_valid``, from south to north
     - x 2,799.5, y 762.62 to 987.02, 6.8 um pitch
   * - south
     - met2
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, the AXI write
       channels, ``core_rst_n``, ``core_clk``, ``axi_clk``, ``axi_rst_n``, the
       AXI read channels, from west to east
     - y 0.5, x 1,130.91 to 1,565.61, 3.22 um pitch; ``core_clk`` at 1,398.17
       and ``axi_clk`` at 1,401.39

The order of the south pins is given bit by bit in the LEF views (section
`Hand-off views`_).


Clocks
------

``core_clk`` (83.67 MHz) and ``axi_clk`` must come from the chip clock generator
as one clock and its synchronous divide-by-two, with their rising edges
aligned. Both clock pins are at the centre of the south edge.

The skew between ``core_clk`` and ``axi_clk`` at the block's ports must be at
most 150 ps, in either direction and at every corner. Transfers between the two
domains are single-cycle paths with no synchronizer, and the block was timed
with that skew added to the uncertainty between the two clocks. A larger skew
breaks hold or setup inside the block.

In scan shift both clocks run at 25 MHz.


Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low. You may assert and release them
asynchronously at the pins. Each passes a two-flop synchronizer in its own
domain, so every flop clears and restarts on a clock edge, and recovery and
removal are timed inside the block.

Both clocks must run while either reset is applied. At power-up, hold both
resets low together for at least eight ``core_clk`` cycles with both clocks
running. The outputs keep their power-up values until about six core cycles
after the first low sample. After that, a pulse that is low at one rising edge
of its clock is taken, so holding it low for one full period of its clock is
enough. A core reset holds ``core_down`` for at least four core cycles, which
stops the AXI side before the core logic is reset. You may reset either domain alone. What
each reset does is given in the specification, section Clocks and resets.


Port timing
-----------

The port budgets in the interface description are the delays outside the block,
counted from the mean clock arrival at the block's port registers, with a
minimum of 0 for hold. The block was timed with a ``sky130_fd_sc_hd__buf_2``
driving every input and a load of 10 fF on every output. Every input but the
ready inputs is registered in a first flop beside its pin, and every output
leaves a flop through a buffer. ``trg_ready``, ``s_axi_bready`` and
``s_axi_rready`` drive the load enable of a two-entry output stage beside their
pins within their budgets.

Use the Liberty views for the chip's timing. They carry the block's own clock
latency, so the chip's clock tree can be balanced to it. The block's clock
insertion delay from its clock pin to its registers on the extracted layout of
release 1.1 (``make clock-report``; release 1.0 in brackets):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - ``base`` (run base-19): range, mean
     - ``short`` (run short-13): range, mean
   * - ``core_clk``, slow
     - 4.117 to 5.120 ns, 4.525 ns (4.524 ns)
     - 4.304 to 5.257 ns, 4.687 ns (4.760 ns)
   * - ``core_clk``, fast
     - 1.531 to 1.862 ns, 1.685 ns (1.685 ns)
     - 1.579 to 1.958 ns, 1.739 ns (1.763 ns)
   * - ``axi_clk``, slow
     - 4.318 to 4.370 ns, 4.348 ns (4.348 ns)
     - 4.334 to 4.361 ns, 4.349 ns (4.349 ns)
   * - ``axi_clk``, fast
     - 1.595 to 1.619 ns, 1.609 ns
     - 1.600 to 1.614 ns, 1.607 ns

The port registers of ``core_clk`` lie within 0.306 ns (``base``) and 0.376 ns
(``short``) of that clock's mean at the slow corner, which is what the port
budgets count from. The clock network takes about 20 mW of the block's power on
the workload in either revision.

The block has no hardened partition inside it. Its netlist is one flat level
with the six SRAMs, so the sign-off timing of the block is its flat timing, at
every corner and in both modes, and no timing view of a lower level enters it.

Hold ``scan_en`` and ``test_mode`` at 0 in functional mode.


Scan and test
-------------

The block has twelve mux-D scan chains, the same in both revisions, since the
short revision keeps the base netlist's chains in their order.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 9
     - ``core_clk``
     - 587 each
     - ``scan_in[n]``, ``scan_out[n]``
   * - 10
     - ``core_clk``
     - 586
     - ``scan_in[10]``, ``scan_out[10]``
   * - 11
     - ``axi_clk``
     - 146
     - ``scan_in[11]``, ``scan_out[11]``

For shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks at
25 MHz. ``test_mode`` holds both reset synchronizers released and enables every
clock gate. The four synchronizer flops are not in any chain.


Supply and IR drop
------------------

The block's supply pins are its met5 horizontal straps, which cover the whole
die. Join the chip grid to them on met5. Inside the block, met4 straps and the
SRAM macro grids reach down to the rails, and signals use met1 to met4 only.

The block's own static drop, from its met5 pins to its cells and SRAMs, is held
to 3% of the supply on each rail at the power of its workload. The chip's drop
from its supply to those pins adds to it, so the chip's own share must leave
room for the block's. Release 1.1 measured, at the typical corner on the
workload of the testbench (release 1.0 in brackets):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base`` (run base-19)
     - ``short`` (run short-13)
   * - power
     - 75.6 mW, 42.4 mW of it in the SRAMs and 20.2 mW in the clock network
       (75.6 and 20.2 mW)
     - 75.4 mW, 42.4 mW of it in the SRAMs and 20.0 mW in the clock network
       (75.4 and 20.0 mW)
   * - static drop on VDD
     - 0.75 mV (0.042%)
     - 0.75 mV (0.042%)
   * - static drop on VSS
     - 0.74 mV (0.041%)
     - 0.74 mV (0.041%)

The drops were computed with ideal supplies on the met5 pins. In either
revision the block's own drop is 0.042% of the supply, about 1.4% of the 3%
budget, so the chip's grid up to the block's pins may drop up to 2.95% of the
supply. The power and the drop rest on the SRAMs' typical view and are
estimates.

The timing models leave out the SRAMs' corners: the SRAMs have a typical view
only, which the block's constraints derate by 10% early and late at every
corner.


Keep-out for the process monitor
--------------------------------

A keep-out of 4% of the outline in the south-west corner is reserved for the
chip's process monitor. The block places no cells and draws no met1 to met4
shapes in it. The block's met5 supply straps pass over it. The keep-out has the
same size and position in both revisions. In the LEF abstract every obstruction
below met5 is the die less the keep-out, so the chip can place the monitor there
and wire it on met1 to met4, and the met5 obstruction covers the whole die.


Pins in the later revision
--------------------------

The ``short`` revision takes 3% of the height off the north edge. Its netlist is
the frozen scan-inserted netlist of ``base``, and it is proved equivalent to it.
West, south and east pins stay exactly where they are, because they all lie
below 95% of the height. North pins keep their order and their x offsets and
move down with the edge. Macros, cells and the clock tree are placed again. A
check in the block's sign-off shows the kept pins unmoved, so you can change
revisions without touching the routing to the west, south and east pins.


Hand-off views
--------------

``make views`` builds the views of both revisions from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - the routed layout of the block with its SRAMs
   * - LEF
     - the abstract, with the outline, pins, met5 supply straps and
       obstructions; below met5 the keep-out is left open
   * - Liberty
     - the timing model at the slow and the fast corner, written one corner at
       a time
   * - netlist
     - the final Verilog netlist with scan
   * - SPEF
     - the extracted parasitics at each corner
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

Release 1.1 delivers the LEF, Liberty and SDC views of both revisions in the
repository's ``views/base`` and ``views/short`` folders, from runs base-16
and short-12, which equal those of release 1.1's runs base-19 and short-13
under the sign-off's comparison of rebuilt views. The GDS, netlist and SPEF are built again by ``make views``, and the
sizes and SHA-256 sums of the release's files are listed in the run record
Release 1.1 runs. A GDS and SPEF carry the time they were written, so a
rebuild gives other sums for the same layout. Both revisions meet the same
limits. The short revision's setup margin is 105 ps at the slow corner (9 ps
in release 1.0), and its port registers of ``core_clk`` lie within 0.376 ns of
their mean (base 0.306 ns), so leave its clock latency as the Liberty view
gives it.
