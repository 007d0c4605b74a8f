r13 Sign-off pass with the scan enable timed, the routed-layout ECO and the new channels
========================================================================================

``make signoff SIGNOFF_OPTIONS=--record`` cleaned the build, rebuilt it to GDS (about a minute on 8 threads)
and ran the whole sign-off (7 min 39 s in all, own checks included). It is the first run with the scan enable
kept as built (r12's miss), and it wrote ``runs/signoff.csv`` anew, since timing the enable in ``shift`` added
5,506 endpoints.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 67 s
   PASS  constrained  19 of 19 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 370 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same build: latency 15 cycles on the RTL, the synthesized and the routed
netlists, a shift through all eight chains, the four-state reset run, the hand-off views, register fanout at most
24, SLVT 4.5%, and each check's bad input failed as it must.

ECO and the flow's estimate
---------------------------

The eco stage read the extracted layout with 9.5 ps of hold at FF on ``clk_fab`` against its 10 ps margin,
resized one cell and routed 2 nets again:

.. code-block:: text

   eco: 0 cells added, 0 removed, 1 resized, 0 moved, 2 nets to route again
   eco: 0 violations after detailed routing

.. list-table:: The endpoints that set the worst slack, flow (finishing stage) beside sign-off
   :header-rows: 1

   * - Check
     - Endpoint
     - Flow
     - Sign-off
   * - Setup, func at SS
     - ``u_layer2.activation_copy[0][22]$_DFF_P_/D`` from ``u_layer2.breakpoints[11]``
     - 22.2 ps
     - 27.9 ps
   * - Hold, func and shift at FF
     - ``u_control.u_ahb_slave.phase_size[2]$_DFF_P_/D`` from ``ahb_hsize[2]``
     - 10.3 ps
     - 9.8 ps

The flow's extraction is 5.7 ps pessimistic on the setup path and 0.5 ps optimistic on the hold path, against
5.2 ps optimistic on hold in r10, when the flow read its constraints before the parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r13
   * - Setup, func at SS, TT, FF
     - 28.9, 178.4, 207.1 ps
     - 27.9, 166.9, 195.8 ps
   * - Setup, shift at SS
     - 548.1 ps, scan enable untimed
     - 66.4 ps (``scan_en`` to ``clk_fab`` registers, crossing bound)
   * - Hold at SS, TT, FF
     - 21.3, 12.1, 5.2 ps
     - 25.3, 15.6, 9.8 ps
   * - Static IR drop
     - 1.84%
     - 1.68% (11.7 mV)
   * - Power at the typical corner
     - 44.0 mW (SRAMs 31.3)
     - 43.7 mW (SRAMs 31.3)
   * - Synthesized and placed cells, standard-cell area
     - 22,784, 25,269, 4,368 um2
     - 22,784, 24,997, 4,350 um2
   * - Clock skew, port skew, clock slew at TT (sign-off)
     - 28.5 ps, -, 23.3 ps
     - 23.4 ps, 13.1 ps, 21.8 ps
   * - Signal wire
     - 192 mm
     - 190 mm
   * - SLVT share
     - 5.9%
     - 4.5%

Excerpts
--------

The tables below were printed by ``scripts/record_excerpts.py`` from this run's sign-off folder and flow logs.

Sign-off verdict of ``dpd``: **PASS**. 28 checks passed, 6 not applicable (frozen, antenna, rebuilt, levels, faults, record).

.. list-table:: Worst slack in ps, report.json
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 27.9
     - 166.9
     - 195.8
     - 25.3
     - 15.6
     - 9.8
   * - shift
     - 66.4
     - 189.2
     - 260.2
     - 25.3
     - 15.6
     - 9.8

Slack check note: paths that touch fakeram7_128x64 are estimates: the timing views are typical only.

.. list-table:: func, setup at SS, worst 5 of 11748 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``u_layer2.breakpoints[11]$_DFF_P_/QN``
     - ``u_layer2.activation_copy[0][22]$_DFF_P_/D``
     - layer 2
     - 27.9
   * - ``u_layer2.breakpoints[11]$_DFF_P_/QN``
     - ``u_layer2.activation_copy[0][23]$_DFF_P_/D``
     - layer 2
     - 28.6
   * - ``u_layer2.breakpoints[11]$_DFF_P_/QN``
     - ``u_layer2.activation_copy[1][25]$_DFF_P_/D``
     - layer 2
     - 29.5
   * - ``u_layer2.breakpoints[11]$_DFF_P_/QN``
     - ``u_layer2.activation_copy[0][7]$_DFF_P_/D``
     - layer 2
     - 29.6
   * - ``u_layer2.breakpoints[11]$_DFF_P_/QN``
     - ``u_layer2.activation_copy[1][7]$_DFF_P_/D``
     - layer 2
     - 29.6

.. list-table:: shift, setup at SS, worst 5 of 17254 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[28]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 66.4
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[27]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 66.4
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[26]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 67.2
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[5]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 67.5
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[29]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 67.5

.. list-table:: func, hold at FF, worst 5 of 11745 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``ahb_hsize[2]``
     - ``u_control.u_ahb_slave.phase_size[2]$_DFF_P_/D``
     - port -> AHB slave and crossing
     - 9.8
   * - ``u_layer2.g_neuron[1].u_neuron.result[2]$_DFF_P_/QN``
     - ``u_layer2.g_neuron[1].u_neuron.result[6]$_DFF_P_/SI``
     - layer 2
     - 9.9
   * - ``u_residual.held_q[7]$_DFF_P_/QN``
     - ``u_residual.held_q[6]$_DFF_P_/SI``
     - residual and output
     - 10.0
   * - ``u_control.u_core_access.sram_enable[3]$_DFF_P_/QN``
     - ``u_control.u_weight_loader.g_word[2].u_staging.g_slice[7].slice_data[62]$_DFF_P_/SI``
     - AHB slave and crossing -> weight loader
     - 10.1
   * - ``ahb_hsize[0]``
     - ``u_control.u_ahb_slave.phase_size[0]$_DFF_P_/D``
     - port -> AHB slave and crossing
     - 10.1

.. list-table:: shift, hold at FF, worst 5 of 17251 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``ahb_hsize[2]``
     - ``u_control.u_ahb_slave.phase_size[2]$_DFF_P_/D``
     - port -> AHB slave and crossing
     - 9.8
   * - ``u_layer2.g_neuron[1].u_neuron.result[2]$_DFF_P_/QN``
     - ``u_layer2.g_neuron[1].u_neuron.result[6]$_DFF_P_/SI``
     - layer 2
     - 9.9
   * - ``u_residual.held_q[7]$_DFF_P_/QN``
     - ``u_residual.held_q[6]$_DFF_P_/SI``
     - residual and output
     - 10.0
   * - ``u_control.u_core_access.sram_enable[3]$_DFF_P_/QN``
     - ``u_control.u_weight_loader.g_word[2].u_staging.g_slice[7].slice_data[62]$_DFF_P_/SI``
     - AHB slave and crossing -> weight loader
     - 10.1
   * - ``ahb_hsize[0]``
     - ``u_control.u_ahb_slave.phase_size[0]$_DFF_P_/D``
     - port -> AHB slave and crossing
     - 10.1

.. list-table:: Clock insertion delay in ps, final.log
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Min
     - Max
     - Skew (max - min)
     - Register skew
   * - clk_core
     - SS
     - 178.1
     - 168.1
     - 207.2
     - 39.1
     - 23.5
   * - clk_core
     - FF
     - 104.2
     - 98.5
     - 120.4
     - 21.9
     - 13.2
   * - clk_fab
     - SS
     - 87.5
     - 86.2
     - 90.1
     - 3.9
     - 3.9
   * - clk_fab
     - FF
     - 51.9
     - 50.3
     - 54.5
     - 4.2
     - 4.2

Insertion delay is the mean of early and late arrival at each clock sink that the flow's clock report counts. These are the register clock pins and, with this router, the ten SRAM clock pins, while clock gates are left out. The register skew leaves the SRAM clock pins out. Both skews are a spread of insertion delay, not the skew between launch and capture registers that sign-off reports (23.4 ps).

.. list-table:: SRAM clock pin insertion delay in ps, final.log
   :header-rows: 1

   * - Corner
     - Mean
     - Min
     - Max
     - Pins
   * - SS
     - 203.8
     - 199.9
     - 207.2
     - 10
   * - FF
     - 118.5
     - 115.9
     - 120.4
     - 10

.. list-table:: Scan enable in shift, worst of 5506 enable pins, shift.log
   :header-rows: 1

   * - Corner
     - Figure
     - Worst (ps)
     - Slack (ps)
     - Pin
   * - SS
     - slew
     - 110.7
     - 
     - ``u_control.u_weight_loader.g_word[4].u_staging.g_slice[7].u_clock_gate.u_icg/SE``
   * - SS
     - arrival after the clk_core edge
     - 768.1
     - 9272.2
     - ``u_control.u_weight_loader.g_word[4].u_staging.g_slice[7].u_clock_gate.u_icg/SE``
   * - SS
     - arrival after the clk_fab edge
     - 669.5
     - 161.7
     - ``u_control.u_weight_loader.g_word[4].u_staging.g_slice[7].u_clock_gate.u_icg/SE``
   * - FF
     - slew
     - 60.2
     - 
     - ``u_control.u_weight_loader.g_word[4].u_staging.g_slice[7].u_clock_gate.u_icg/SE``
   * - FF
     - arrival after the clk_core edge
     - 608.3
     - 9412.9
     - ``u_control.u_weight_loader.g_word[4].u_staging.g_slice[7].u_clock_gate.u_icg/SE``
   * - FF
     - arrival after the clk_fab edge
     - 551.9
     - 310.6
     - ``u_control.u_weight_loader.g_word[4].u_staging.g_slice[7].u_clock_gate.u_icg/SE``

.. list-table:: Global-route congestion, route_global.log
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage (%)
     - Overflow H / V / total
   * - M2
     - 327765
     - 32734
     - 9.99
     - 0 / 0 / 0
   * - M3
     - 490740
     - 79492
     - 16.20
     - 0 / 0 / 0
   * - M4
     - 368067
     - 76746
     - 20.85
     - 0 / 0 / 0
   * - M5
     - 481308
     - 52286
     - 10.86
     - 0 / 0 / 0
   * - M6
     - 354679
     - 61597
     - 17.37
     - 0 / 0 / 0
   * - M7
     - 349280
     - 35011
     - 10.02
     - 0 / 0 / 0
   * - Total
     - 2371839
     - 337866
     - 14.24
     - 0 / 0 / 0

Global routing left an overflow of 0, with 14.24% of the tracks used and M4 the busiest layer at 20.85%. The first routes overflowed by 16120 tracks on 2230 gcell edges before the router removed it. The tightest area, (73.0, 49.0) (75.2, 51.3) um, is at 104% of what detailed routing can fill, and 0.2% of the die is above 100%.

Estimates and what was not checked: SRAM timing, power and IR drop rest on the SRAM's typical-only view and its
3 mW budget. The DRC deck ran on 36 of the die's 150 windows, as the sign-off command draws them. The SRAM has no
layout in the kit.
