Global route: antennas ahead of repair
======================================

``flow/global_route.tcl`` routes signals on met1 to met4 and clocks on met3 and met4, with layer
adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 in place of the stock 0.2. With the keep-out,
the SRAM obstructions and the met4 straps, that leaves about half of met1 and 60% of met2:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   met1       Horizontal     994848        511868          48.55%
   met2       Vertical       877310        539609          38.49%
   met3       Horizontal     646991        573661          11.33%
   met4       Vertical       434310        367377          15.41%

The first pass overflowed near the SRAMs, and 16 to 18 extra iterations removed all of it in both
runs. Total usage was 20.8% and the wire length 3.84 m. The floorplan's nine soft blockages in the
SRAM channels were in place.

Order of the repairs
--------------------

Run base-6 repaired slew, capacitance and timing first and the antennas last, as the stock flow does.
Antenna repair with a 30% margin on the ratio then found 999 violations and put 4,574 diodes on 875
nets in five rounds, up to 55 on one net. A third of them (1,578) went on the 150 nets into SRAM
inputs, whose gate area is only 0.06 um2. The diodes loaded the nets after repair had sized their
drivers:

.. code-block:: text

   u_group_map_b.u_sram/din0[15]           1.50    1.89   -0.39 (VIOLATED)
   u_defect_state.u_sram/dout1[26]         0.03    0.11   -0.08 (VIOLATED)

Run base-7 repairs the antennas right after global routing, then slew and capacitance with a 20%
margin, then setup and hold, and finally repeats antenna repair for the nets that the repairs
rerouted. Its route stage was started only after this.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Diodes
     - Slew violators
     - Capacitance violators
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Antenna nets left
   * - repair, then antennas (base-6)
     - 4,574
     - 141
     - 15
     - +0.053
     - +0.055
     - 3
   * - antennas, repair, antennas (base-7)
     - 4,902
     - 1
     - 1
     - +0.174
     - +0.055
     - 8

The two violators left in base-7 are SRAM pins of the defect state, ``addr1[5]`` at 0.51 ns against
the flow's own 0.5 ns and ``dout1[27]`` at 0.04 pF against 0.03 pF. The antenna nets left are judged
again after detailed routing.

Pin access
----------

Base-5 ran ``pin_access`` ahead of global routing. The detailed router computed its own access points
again (``DRT-0165 Start pin access``), so base-7 leaves it out. The stage then took 777 s in place of
1,118 s, with the same overflow.
