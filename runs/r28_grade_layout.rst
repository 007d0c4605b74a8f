r28 The grade's layout with its levers and the new straps, timed at both clocks
===============================================================================

The levers of run r26 and the straps of run r27 were made in separate working copies. This run builds the
mainline at commit 169f509, which holds both, at the grade (``make final gds GRADE=1228 BUILD=build/grade``, 8
threads) and at 1.125 GS/s (``make final gds``), and judges the grade's layout against both configurations
(``signoff run signoff/dpd_1228.toml -D flow=build/grade --only slack,electrical,power,ir,frozen`` and
``signoff/dpd.toml -D flow=build/grade --only slack,electrical,power,ir``). These are partial sign-off runs of a
trial layout, not a sign-off.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 60 s
   PASS  electrical   13 of 13 items passed, 128 s
   PASS  slack        36 of 36 items passed, 128 s
   PASS  power        4 of 4 items passed, 149 s
   PASS  ir           2 of 2 items passed, 219 s
   figures: power_mw=48.745 period_ns=0.8138 setup_slack_ns=0.030159 hold_slack_ns=0.009941

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade's layout at 813.8 ps
     - Grade's layout at 889 ps
     - 1.125 GS/s layout at 889 ps
   * - Setup, func, SS
     - +30.2 ps
     - +78.1 ps
     - +23.7 ps
   * - Setup, shift, SS (the crossing bound of ``scan_en``)
     - +60.6 ps
     - +135.8 ps
     - +37.8 ps
   * - Hold, FF
     - +9.9 ps
     - +9.9 ps
     - +9.8 ps
   * - Power, typical corner (SRAMs)
     - 48.7 mW (34.4 mW)
     - 44.5 mW (31.3 mW)
     - not run
   * - Static IR drop, VDD and VSS
     - 1.50% and 1.55%
     - 1.38% and 1.41%
     - 1.37% and 1.39%
   * - Frozen against release 1.1 (ports, pins, pin order, outline, M8, V8, M9)
     - 0 changes
     -
     - 0 changes
   * - SLVT share, final
     - 7.9% of 25,746 cells
     -
     - 4.3%

The worst setup path at 813.8 ps is still in layer 1's activation stage (``u_layer1.g_neuron[2].u_neuron.result[7]``
to ``u_layer1.activation_copy[2][24]``), and the worst hold a scan link between breakpoint registers. The worst
drop moved to the west end of the north logic rows, 10.8 mV at ``u_input_stage.sample_copy[0][14]``. Global
routing ended without overflow, and detailed routing with 0 violations and 0 antenna violations. With the straps
the placement of the grade's layout read -1.5 ps at one end before repair, against +26.9 ps for r26k's, because
the grid change moves the placement; the repair stage and routing closed it as above.

Power and IR drop rest on the SRAM's typical-only view and its power budget, so they are estimates. Not run on
these layouts: the testbench on the netlists, equivalence, DRC, LVS, the clocks and crossings checks and the own
checks, so neither layout is signed off.
