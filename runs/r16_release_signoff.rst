r16 Sign-off pass of release 1.0
================================

``make signoff SIGNOFF_OPTIONS=--record`` with the AHB slave decoding from the pins, the tree builder aiming at
38 ps, and the eco stage repairing slew as well as timing. It cleaned the build, rebuilt it to GDS, ran the whole
sign-off and the project's own checks (10 min 34 s on 8 cores), and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed, 370 s
   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed: latency 15 on the RTL, the synthesized and the routed netlists, a shift through all eight
chains, the four-state reset run, the hand-off views of both modes, register fanout at most 24 (0 of 5,154
clk_core outputs over), SLVT 4.7%, and each check's bad input failed as it must.

The eco stage found one slew violation and one hold end under its 10 ps margin on the extracted layout:

.. code-block:: text

   eco: 1 cells added, 0 removed, 1 resized, 0 moved, 4 nets to route again
   eco: 0 violations after detailed routing

.. list-table:: The endpoints that set the worst slack, flow (finishing stage) beside sign-off
   :header-rows: 1

   * - Check
     - Endpoint
     - Flow
     - Sign-off
   * - Setup, func at SS
     - ``u_layer2.activation_copy[0][13]$_DFF_P_/D`` from ``u_layer2.breakpoints[21]``
     - 23.8 ps
     - 31.4 ps
   * - Hold, func and shift at FF
     - ``u_control.u_core_access.request_data[27]$_DFFE_PP_/SI`` from ``request_data[31]``
     - 10.2 ps
     - 9.8 ps

The flow's figures come from the finishing stage's own session (extracted parasitics, constraints read after
them). Its extraction is 7.6 ps pessimistic on the setup path and 0.4 ps optimistic on the hold path.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r16
   * - Setup, func at SS, TT, FF
     - 27.9, 166.9, 195.8 ps
     - 31.4, 164.1, 196.2 ps
   * - Setup, shift at SS
     - 66.4 ps
     - 67.3 ps
   * - Hold at SS, TT, FF
     - 25.3, 15.6, 9.8 ps
     - 27.7, 16.8, 9.8 ps
   * - Static IR drop
     - 1.68%
     - 1.85% (12.9 mV)
   * - Power at the typical corner
     - 43.7 mW
     - 44.4 mW (SRAMs 31.3)
   * - Synthesized and placed cells, standard-cell area
     - 22,784, 24,997, 4,350 um2
     - 22,686, 24,992, 4,348 um2
   * - Clock skew, port skew, clock slew at TT (sign-off)
     - 23.4, 13.1, 21.8 ps
     - 21.1, 10.6, 19.3 ps
   * - Clock slew at SS, worst pin (flow)
     - 53.0 ps
     - 51.4 ps
   * - Signal wire
     - 190 mm
     - 188 mm
   * - SLVT share
     - 4.5%
     - 4.7%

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
     - 31.4
     - 164.1
     - 196.2
     - 27.7
     - 16.8
     - 9.8
   * - shift
     - 67.3
     - 187.6
     - 257.6
     - 27.7
     - 16.8
     - 9.8

Slack check note: paths that touch fakeram7_128x64 are estimates: the timing views are typical only.

.. list-table:: func, setup at SS, worst 5 of 11700 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``u_layer2.breakpoints[21]$_DFF_P_/QN``
     - ``u_layer2.activation_copy[0][13]$_DFF_P_/D``
     - layer 2
     - 31.4
   * - ``u_layer2.breakpoints[21]$_DFF_P_/QN``
     - ``u_layer2.activation_copy[1][13]$_DFF_P_/D``
     - layer 2
     - 31.4
   * - ``u_layer1.g_neuron[2].u_neuron.result[1]$_DFF_P_/QN``
     - ``u_layer1.activation_copy[3][20]$_DFF_P_/D``
     - layer 1
     - 31.5
   * - ``u_layer1.g_neuron[2].u_neuron.result[1]$_DFF_P_/QN``
     - ``u_layer1.activation_copy[1][20]$_DFF_P_/D``
     - layer 1
     - 31.5
   * - ``u_layer1.breakpoints[11]$_DFF_P_/QN``
     - ``u_layer1.activation_copy[3][2]$_DFF_P_/D``
     - layer 1
     - 31.9

.. list-table:: shift, setup at SS, worst 5 of 17182 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[4]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 67.3
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[28]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 67.7
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[29]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 67.7
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[17]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 67.7
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[15]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 67.7

.. list-table:: func, hold at FF, worst 5 of 11697 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``u_control.u_core_access.request_data[31]$_DFFE_PP_/QN``
     - ``u_control.u_core_access.request_data[27]$_DFFE_PP_/SI``
     - AHB slave and crossing
     - 9.8
   * - ``u_layer1.breakpoints[16]$_DFF_P_/QN``
     - ``u_layer1.breakpoints[19]$_DFF_P_/SI``
     - layer 1
     - 10.3
   * - ``u_layer1.breakpoints[8]$_DFF_P_/QN``
     - ``u_layer1.breakpoints[26]$_DFF_P_/SI``
     - layer 1
     - 10.4
   * - ``u_control.u_weight_loader.u_staging_activation1.g_slice[0].slice_data[0]$_DFF_P_/QN``
     - ``u_control.u_core_access.u_activation1_shadow.break0[2]$_DFFE_PP_/SI``
     - weight loader -> AHB slave and crossing
     - 10.9
   * - ``u_control.u_weight_loader.u_staging_activation2.g_slice[2].slice_data[19]$_DFF_P_/QN``
     - ``u_layer2.g_neuron[3].u_neuron.u_sum_register.data_out[26]$_DFF_P_/SI``
     - weight loader -> layer 2
     - 10.9

.. list-table:: shift, hold at FF, worst 5 of 17179 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``u_control.u_core_access.request_data[31]$_DFFE_PP_/QN``
     - ``u_control.u_core_access.request_data[27]$_DFFE_PP_/SI``
     - AHB slave and crossing
     - 9.8
   * - ``u_layer1.breakpoints[16]$_DFF_P_/QN``
     - ``u_layer1.breakpoints[19]$_DFF_P_/SI``
     - layer 1
     - 10.3
   * - ``u_layer1.breakpoints[8]$_DFF_P_/QN``
     - ``u_layer1.breakpoints[26]$_DFF_P_/SI``
     - layer 1
     - 10.4
   * - ``u_control.u_weight_loader.u_staging_activation1.g_slice[0].slice_data[0]$_DFF_P_/QN``
     - ``u_control.u_core_access.u_activation1_shadow.break0[2]$_DFFE_PP_/SI``
     - weight loader -> AHB slave and crossing
     - 10.9
   * - ``u_control.u_weight_loader.u_staging_activation2.g_slice[2].slice_data[19]$_DFF_P_/QN``
     - ``u_layer2.g_neuron[3].u_neuron.u_sum_register.data_out[26]$_DFF_P_/SI``
     - weight loader -> layer 2
     - 10.9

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
     - 173.3
     - 162.6
     - 200.1
     - 37.5
     - 21.5
   * - clk_core
     - FF
     - 101.7
     - 93.0
     - 118.5
     - 25.5
     - 14.4
   * - clk_fab
     - SS
     - 74.9
     - 71.6
     - 77.4
     - 5.8
     - 5.9
   * - clk_fab
     - FF
     - 43.9
     - 40.9
     - 46.2
     - 5.3
     - 5.4

Insertion delay is the mean of early and late arrival at each clock sink that the flow's clock report counts. These are the register clock pins and, with this router, the ten SRAM clock pins, while clock gates are left out. The register skew leaves the SRAM clock pins out. Both skews are a spread of insertion delay, not the skew between launch and capture registers that sign-off reports (21.1 ps).

.. list-table:: SRAM clock pin insertion delay in ps, final.log
   :header-rows: 1

   * - Corner
     - Mean
     - Min
     - Max
     - Pins
   * - SS
     - 197.7
     - 194.5
     - 200.1
     - 10
   * - FF
     - 115.1
     - 112.5
     - 118.5
     - 10

.. list-table:: Scan enable in shift, worst of 5482 enable pins, shift.log
   :header-rows: 1

   * - Corner
     - Figure
     - Worst (ps)
     - Slack (ps)
     - Pin
   * - SS
     - slew
     - 106.2
     - 
     - ``u_control.g_sram[0].u_weight_ram.u_clock_gate.u_icg/SE``
   * - SS
     - arrival after the clk_core edge
     - 755.5
     - 9282.7
     - ``u_control.g_sram[8].u_weight_ram.u_clock_gate.u_icg/SE``
   * - SS
     - arrival after the clk_fab edge
     - 649.5
     - 194.8
     - ``u_control.g_sram[8].u_weight_ram.u_clock_gate.u_icg/SE``
   * - FF
     - slew
     - 59.8
     - 
     - ``u_control.g_sram[0].u_weight_ram.u_clock_gate.u_icg/SE``
   * - FF
     - arrival after the clk_core edge
     - 604.1
     - 9411.4
     - ``u_control.g_sram[8].u_weight_ram.u_clock_gate.u_icg/SE``
   * - FF
     - arrival after the clk_fab edge
     - 542.1
     - 321.9
     - ``u_control.g_sram[8].u_weight_ram.u_clock_gate.u_icg/SE``

.. list-table:: Global-route congestion, route_global.log
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage (%)
     - Overflow H / V / total
   * - M2
     - 327611
     - 32827
     - 10.02
     - 0 / 0 / 0
   * - M3
     - 490740
     - 80108
     - 16.32
     - 0 / 0 / 0
   * - M4
     - 368067
     - 75271
     - 20.45
     - 0 / 0 / 0
   * - M5
     - 481308
     - 53518
     - 11.12
     - 0 / 0 / 0
   * - M6
     - 354679
     - 59858
     - 16.88
     - 0 / 0 / 0
   * - M7
     - 349280
     - 36203
     - 10.37
     - 0 / 0 / 0
   * - Total
     - 2371685
     - 337785
     - 14.24
     - 0 / 0 / 0

Global routing left an overflow of 0, with 14.24% of the tracks used and M4 the busiest layer at 20.45%. The first routes overflowed by 19122 tracks on 2577 gcell edges before the router removed it. The tightest area, (62.7, 46.7) (65.0, 49.0) um, is at 102% of what detailed routing can fill, and 0.0% of the die is above 100%.

Estimates and what was not checked: SRAM timing, power and IR drop rest on the SRAM's typical-only view and its
3 mW budget. The DRC deck ran on 36 of the die's 150 windows, as the sign-off command draws them. The SRAM has no
layout in the kit.
