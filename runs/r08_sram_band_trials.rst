r08 SRAM band trials
====================

The whole sign-off of r07 left two layout failures, both in the SRAM band, and both caused by the floorplan
and power-grid scripts rather than by the back-end stages:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 203 s
           fail rules/Metal_Spacing/M4: 5 in .../routing/violations.txt: _05373_ and inst:u_control.g_sram[4]...
   FAIL  ir           0 of 2 items passed, 340 s
           fail drop/VDD: 5.6943 % (at most 3), 39.9 mV at u_control.g_sram[9].u_weight_ram.u_ram (116.252, 33.504)
           fail drop/VSS: 5.4736 % (at most 3), 38.3 mV at u_control.g_sram[5].u_weight_ram.u_ram (63.926, 33.12)

The routing cause is given in r06. For the drop, the voltage file shows the logic at 0.687 V or better (1.9%
at worst) and all of the loss at the SRAM supply pins, worst in the upper row. Over one SRAM the grid has two
M5 pairs (5.4 um pitch), two M6 pairs (10.8 um), one M7 pair and one M8 pair (21.6 um). Each SRAM's 3 mW
budget, about 4.3 mA, climbs from M9 through that one M7 pair and a handful of via arrays.

Both fixes were tried on a copy of the checkout, because the two scripts belong to the floorplan:

* the upper SRAM of each stack placed 0.096 um higher (``STACK_GAP`` in the floorplan script), and
* the SRAM macro grid extended with M6 straps at 5.4 um, M7 straps at 5.4 um and M8 straps at 10.8 um, joined
  from M5 up to the M9 mesh with the cut pitches of the core grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - As committed
     - M6 and M7 at 5.4 and 10.8 um
     - Both fixes, M7 at 5.4 um, M8 added
   * - IR drop, VDD
     - 5.69%
     - 4.35%
     - 1.68%
   * - IR drop, VSS
     - 5.47%
     - under 3%
     - under 3%
   * - Router markers
     - 5
     - 5
     - 0
   * - Setup slack, func at SS
     - 30.8 ps
     - not run
     - 29.5 ps
   * - Hold slack, worst corner
     - 8.7 ps
     - not run
     - 9.3 ps

With both fixes the whole sign-off passed routing, IR drop, DRC, LVS and every other check of the layout.
Only structure and crossings stayed open, which need entries in the sign-off configuration. The fixes are
not in the committed scripts, so the pending list still carries the routing and IR rows. Once they are
applied, those three rows must go.
