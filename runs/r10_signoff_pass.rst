r10 Sign-off pass from a clean build
====================================

The two SRAM band fixes tried in r08 went into the committed scripts: the upper SRAM of each stack sits
0.096 um higher (floorplan script), and the SRAM macro grid has M6 straps at 5.4 um, M7 straps at 5.4 um and M8
straps at 10.8 um joined up to the M9 mesh (power grid stage). The pending list was then empty, and
``make signoff`` cleaned the build, rebuilt it to GDS and ran the whole sign-off and the project's own checks
(8 minutes in all on 8 cores).

.. code-block:: text

   PASS  routing      6 of 6 items passed, 148 s
   PASS  ir           2 of 2 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 404 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Setup slack, func at SS, TT, FF
     - 28.2, 173.7, 200.3 ps
     - 28.9, 178.4, 207.1 ps
   * - Hold slack, SS, TT, FF
     - 24.3, 14.3, 7.3 ps
     - 21.3, 12.1, 5.2 ps
   * - Setup slack, shift at SS
     - 558.5 ps
     - 548.1 ps
   * - Router markers
     - 5
     - 0
   * - Static IR drop
     - 5.69%
     - 1.84% (12.9 mV)
   * - Power at the typical corner
     - 43.8 mW
     - 44.0 mW (SRAMs 31.3 mW of it)
   * - Placed cells, standard-cell area
     - 25,122, 4,347 um2
     - 25,269, 4,368 um2
   * - Utilization
     - 59.1%
     - 59.3%
   * - Clock skew, clock slew at TT
     -
     - 28.5 ps, 23.3 ps
   * - Signal wire
     - 193 mm
     - 192 mm

The project's own checks passed on the same build: latency 15 on the RTL, the synthesized and the routed
netlists, a shift through all eight scan chains, the four-state reset run, register fanout at most 24 on the
routed netlist (worst ``u_reset_tree.reset_port``), SLVT 5.9%, and each check's bad input failed as it must.

Estimates and what was not checked: SRAM timing, power and IR drop rest on the SRAM's typical-only view and its
3 mW budget. The DRC deck ran on 36 of the die's 150 windows, as the sign-off command draws them. The SRAM has
no layout in the kit, so its inside is not checked. Fast-corner hold is the thinnest margin, at 5.2 ps.
