r07 First whole sign-off
========================

The routed layout of r06 went through the whole sign-off twice: once on the build at hand, and once through
``make signoff``, which cleans the build, rebuilds it to GDS (about 70 s) and runs every check in both modes at
SS, TT and FF (8 minutes on 8 cores).

The first run failed nine checks. Three of them belonged to the back end:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 382 s
           fail rule/M4.S.2: 104 of 'Min. horizontal spacing between M4 : 40nm' at (72.26, 27.37) in dpd, ...
   FAIL  routing      5 of 6 items passed, 291 s
           fail rules/Metal_Spacing/M4: 5 in .../routing/violations.txt: _05349_ and inst:u_control.g_sram[4]...

Every DRC marker pairs an edge at x = 72.238 um with one at 72.262 um, inside SRAM 4. The kit ships no layout
for the SRAM, so the GDS merge draws its LEF pins alone, and the LEF ends each M4 supply strap 24 nm from the
signal pins on the same edge. The merge now starts the supply straps 48 nm clear of the signal pins. The grid's
vias land more than 0.5 um inside the straps, so no connection changes. The first GDS also held the platform's
unplaced cells as extra top cells, which the merge now prunes. The routing markers are those of r06 and need
the floorplan's gap between stacked SRAMs.

The gate-level runs, power, IR and the mutant baseline failed in the first run because the bench read the
INFO register where it asked for STATUS on both netlists, while equivalence with the RTL passed. A later change
to the AHB slave RTL cleared them, and the second run built from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func at SS
     - 24.7 ps
     - 30.8 ps
   * - Hold slack, worst corner
     - 9.8 ps
     - 8.7 ps
   * - Router markers
     - 5
     - 5
   * - DRC markers outside the stock classes
     - 104
     - 0
   * - Power (typical corner)
     - not run
     - 44.0 mW
   * - Static IR drop, VDD and VSS
     - not run
     - 5.69%, 5.47%
   * - Standard-cell area
     - 4,344 um2
     - 4,357 um2

The second run passed 24 checks, among them slack, clocks (port registers within 5 ps of the mean, 23 ps of
clock slew at TT), electrical, equivalence, LVS, DRC and the gate-level runs. It failed structure and
crossings, which need entries in the sign-off configuration, routing, IR drop and record, which needs a first
recorded run.

The DRC deck ran on 36 of the die's 150 windows, so the other windows are unchecked. IR drop and power rest
on the 3 mW budget for each SRAM and its typical-only model, so they are estimates. The SRAM's own layout is
not checked, because the kit has none.
