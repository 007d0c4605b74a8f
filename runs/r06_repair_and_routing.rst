r06 Timing repair and routing
=============================

The second tree of r05 was repaired at SS and FF (``make repair``), setup first with a 5 ps margin and then hold
with a 10 ps margin, and routed (``make route_global route``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree
     - Repair
     - Global route
     - Extracted
   * - clk_core setup WNS at SS
     - -57.0 ps
     - met
     - 18.3 ps
     - 18.0 ps
   * - clk_core setup TNS at SS
     - -2139.6 ps
     - 0
     - 0
     - 0
   * - Hold WNS at FF
     - -20.8 ps
     - met
     - -1.0 ps, then 10.0 ps
     - 10.0 ps
   * - Hold WNS at SS
     - -15.7 ps
     - met
     - 8.4 ps, then 27.6 ps
     - 26.4 ps

Repair added 384 setup buffers and 217 hold buffers, removed 252 buffers and swapped 3,902 cells to another
threshold. SLVT stayed at 4.7% of the standard cells. Global routing ended without overflow on M2 to M7. The
fullest gcell region is at (38.8, 20.5) um beside SRAM 2, at 119% of what detailed routing can fill, and 1.4% of
the die lies above 100%. One hold miss at FF that the global routes showed was repaired incrementally.

Detailed routing converged in ten iterations but left five M4 spacing markers, one in each SRAM stack:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_05477_ inst:u_control.g_sram\[0\].u_weight_ram.u_ram
   	bbox = (19.9360, 22.7040) - (19.9600, 22.7520) on Layer M4

The two SRAMs of a stack abut at y = 22.704 um. The upper SRAM's ``rd_out[0]`` pin lies 48 nm above its lower
edge, so its wire is 48 nm from the lower SRAM's M4 obstruction, which counts as wide metal and needs 72 nm. The
router cannot mend this, because the pin itself sits too close. Two trials on a copy of the checkout moved the
upper SRAM of each stack up:

.. list-table::
   :header-rows: 1

   * - Gap between stacked SRAMs
     - Router markers
     - Setup WNS at SS, extracted
   * - 0 (the floorplan as it stands)
     - 5, pin to obstruction
     - 18.0 ps
   * - 0.048 um
     - 5, obstruction to obstruction
     - 27.8 ps
   * - 0.096 um
     - 0
     - 20.0 ps

A gap of 0.096 um (two M4 pitches, which keeps the pins on tracks) routes clean. The floorplan script still
stacks the SRAMs flush, so the markers stand in the sign-off's routing check until it takes that gap.
