r31 Release 2.0: record run, sign-off at both grades and the release bars
==========================================================================

Release 2.0 is the mainline's layout closed to the 1.2288 GS/s grade and judged against both grades' limits. Its
release run had three steps, each from a clean clone of main with its history and an empty build folder, on the
machine's 15 cores beside other runs:

1. ``make signoff SIGNOFF_OPTIONS=--record`` at commit 09beee9, which wrote the figures of ``dpd`` and
   ``dpd_1228`` to ``runs/signoff.csv`` (31 min 50 s). Every check passed in both configurations except
   record, which failed only because ``signoff/pending`` still listed ``dpd:record`` and ``dpd_1228:record``
   and nothing failed under them:

   .. code-block:: text

      FAIL  record       0 of 1 items passed, 0 s
              fail pending/*: nothing fails under the pending row dpd:record: remove the row
              note: 17 figures were written to runs/signoff.csv, not compared

   Commit c760edc holds the new rows and an empty pending list.

2. ``make signoff`` at commit c760edc, which exited 0 after 33 min 57 s with every own check passing at both
   grades, each failing on its bad inputs as it must.

   .. code-block:: text

      PASS  record       19 of 19 items passed
      SIGNOFF PASS dpd: 30 passed; not applicable: antenna, rebuilt, levels, faults
      PASS  record       19 of 19 items passed
      SIGNOFF PASS dpd_1228: 30 passed; not applicable: antenna, rebuilt, levels, faults

3. ``signoff run signoff/dpd.toml --release -j 4`` and ``signoff run signoff/dpd_1228.toml --release -j 4``
   side by side in the same clone, on the layout of step 2, 11 min 59 s and 12 min 12 s:

   .. code-block:: text

      SIGNOFF PASS dpd: 30 passed; not applicable: antenna, rebuilt, levels, faults        (--release)
      SIGNOFF PASS dpd_1228: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

Both clean builds gave the final DEF SHA-256 3d222b5a..., the layout of runs r29 and r30's seed 1, so every
figure below equals r29's. ``make start-1.2`` on main then rebuilt release 1.2 from its commit with the final
DEF SHA-256 of its release run r23, in 2 min 12 s:

.. code-block:: text

   a8cb664b0d02456874bf42d893c6d0bf5873d324f69b93c7c39811639980d157  build/release_1.2/build/flow/final/dpd.def
   a8a49d10aae7df56e7da4767b599ac7a0c493245fe75c44717329b7d51094c8a  build/release_1.2/build/eco1/final/dpd.def

.. list-table:: Release 2.0, from the sign-off reports and the own checks of step 2
   :header-rows: 1

   * - Figure
     - ``dpd``, 889 ps
     - ``dpd_1228``, 813.8 ps
   * - Setup at SS, func and shift
     - +78.1 and +135.8 ps
     - +30.2 and +60.6 ps
   * - Hold at SS and FF
     - +25.1 and +9.9 ps
     - +25.1 and +9.9 ps
   * - Power at TT, SRAMs (estimate)
     - 44.5 mW, 31.3 mW
     - 48.7 mW, 34.4 mW
   * - Static IR drop, VSS and VDD (estimate)
     - 1.41% and 1.38%
     - 1.55% and 1.50%
   * - Clock skew, port skew, clock slew at TT
     - 19.5, 10.9 and 20.2 ps
     - the same
   * - Frozen against release 1.1
     - ports, pins, pin order, outline, M8, V8 and M9 unchanged
     - the same
   * - Equivalence and comparison with the RTL
     - 5,359 registers, 132 outputs, 740 SRAM inputs
     - the same
   * - Bench on the RTL and both netlists
     - 12 of 12, and 24 of 24 from four starts each
     - the same
   * - Mutants seed 0, coverage
     - 29 of 30 and 18 of 20 (survivors 9, 98, 110), 98.9% and 99.0%
     - the same
   * - DRC (default draw), LVS, router
     - 0 judged markers on 36 windows, 15,187 stock markers in 13 rules; 0 opens and shorts; 0 violations
     - the same
   * - Own checks, both grades
     - latency 15 cycles (13.335 ns); clock slew 48.2 ps at SS and port registers within 8.9 ps in func and
       shift; views of both grades; scan, capture (770,256 bits, 0 differ), four-state reset, spares, fanout
       24, SLVT 7.9%, spare-use copy
     - latency 15 cycles (12.207 ns); the rest as at 889 ps

Further mutant draws on the same sources (``signoff run CONFIG --only mutants --seed N -j 2``), outside the
release run:

.. list-table::
   :header-rows: 1

   * - Seed
     - 889 ps
     - 813.8 ps
   * - 1
     - 30 of 30, 19 of 20; survivor 94
     - 29 of 30, 18 of 20; survivors 1 and 94
   * - 2
     - 29 of 30, 20 of 20; survivor 32
     - the same

Mutant 1 of seed 1 inverts a term of the Booth recoding of output neuron 0's weights. ``test=saturation`` (seed
18) catches it at 889 ps and passes on it at 813.8 ps. The testbench is locked in this release, so the miss is
listed in the verification page's known limits with the test that would catch it. The other survivors are the
unreachable ones of earlier draws.

Not run in the release run: DRC beyond the default draw (run record r32 covers further seeds), seeds 2 and 3 of
placement (r30), and gate-level timing simulation.

Excerpts
--------

The tables below were printed by ``scripts/record_excerpts.py`` from the sign-off folders and flow logs of step 2.
For ``dpd`` only the verdict and the worst slack are given, because the layout and its other tables are the same.

Sign-off verdict of ``dpd``: **PASS**. 30 checks passed, 4 not applicable (antenna, rebuilt, levels, faults).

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
     - 78.1
     - 151.3
     - 187.7
     - 25.1
     - 15.4
     - 9.9
   * - shift
     - 135.8
     - 233.7
     - 291.4
     - 25.1
     - 15.4
     - 9.9


Sign-off verdict of ``dpd_1228``: **PASS**. 30 checks passed, 4 not applicable (antenna, rebuilt, levels, faults).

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
     - 30.2
     - 125.1
     - 161.5
     - 25.1
     - 15.4
     - 9.9
   * - shift
     - 60.6
     - 158.5
     - 216.2
     - 25.1
     - 15.4
     - 9.9

Slack check note: paths that touch fakeram7_128x64 are estimates: the timing views are typical only.

.. list-table:: func, setup at SS, worst 5 of 11702 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``u_layer1.g_neuron[2].u_neuron.result[7]$_DFF_P_/QN``
     - ``u_layer1.activation_copy[2][24]$_DFF_P_/D``
     - layer 1
     - 30.2
   * - ``u_layer1.g_neuron[2].u_neuron.result[7]$_DFF_P_/QN``
     - ``u_layer1.activation_copy[3][21]$_DFF_P_/D``
     - layer 1
     - 30.2
   * - ``u_layer1.g_neuron[2].u_neuron.result[7]$_DFF_P_/QN``
     - ``u_layer1.activation_copy[1][21]$_DFF_P_/D``
     - layer 1
     - 30.3
   * - ``u_layer1.g_neuron[2].u_neuron.result[7]$_DFF_P_/QN``
     - ``u_layer1.activation_copy[2][21]$_DFF_P_/D``
     - layer 1
     - 30.3
   * - ``u_layer1.g_neuron[2].u_neuron.result[7]$_DFF_P_/QN``
     - ``u_layer1.activation_copy[2][23]$_DFF_P_/D``
     - layer 1
     - 30.4

.. list-table:: shift, setup at SS, worst 5 of 17185 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``scan_en``
     - ``u_input_stage.operand_copy[2][1]$_DFF_P_/SE``
     - port -> input stage
     - 60.6
   * - ``scan_en``
     - ``u_input_stage.operand_copy[2][42]$_DFF_P_/SE``
     - port -> input stage
     - 61.1
   * - ``scan_en``
     - ``u_layer1.g_neuron[2].u_neuron.u_partial_register.data_out[4]$_DFF_P_/SE``
     - port -> layer 1
     - 64.3
   * - ``scan_en``
     - ``u_layer1.g_neuron[2].u_neuron.u_partial_register.data_out[7]$_DFF_P_/SE``
     - port -> layer 1
     - 64.4
   * - ``scan_en``
     - ``u_layer1.g_neuron[2].u_neuron.u_partial_register.data_out[29]$_DFF_P_/SE``
     - port -> layer 1
     - 64.4

.. list-table:: func, hold at FF, worst 5 of 11699 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``u_layer1.breakpoints[15]$_DFF_P_/QN``
     - ``u_layer1.breakpoints[17]$_DFF_P_/SI``
     - layer 1
     - 9.9
   * - ``u_layer1.g_neuron[1].u_neuron.result[0]$_DFF_P_/QN``
     - ``u_layer1.g_neuron[1].u_neuron.result[3]$_DFF_P_/SI``
     - layer 1
     - 10.0
   * - ``u_residual.held_i[6]$_DFF_P_/QN``
     - ``u_residual.sample_i[7]$_DFF_P_/SI``
     - residual and output
     - 10.0
   * - ``u_layer1.breakpoints[13]$_DFF_P_/QN``
     - ``u_layer1.offsets[15]$_DFF_P_/SI``
     - layer 1
     - 10.1
   * - ``u_layer1.breakpoints[23]$_DFF_P_/QN``
     - ``u_control.u_weight_loader.g_word[5].u_staging.g_slice[3].slice_data[24]$_DFF_P_/SI``
     - layer 1 -> weight loader
     - 10.1

.. list-table:: shift, hold at FF, worst 5 of 17182 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``u_layer1.breakpoints[15]$_DFF_P_/QN``
     - ``u_layer1.breakpoints[17]$_DFF_P_/SI``
     - layer 1
     - 9.9
   * - ``u_layer1.g_neuron[1].u_neuron.result[0]$_DFF_P_/QN``
     - ``u_layer1.g_neuron[1].u_neuron.result[3]$_DFF_P_/SI``
     - layer 1
     - 10.0
   * - ``u_residual.held_i[6]$_DFF_P_/QN``
     - ``u_residual.sample_i[7]$_DFF_P_/SI``
     - residual and output
     - 10.0
   * - ``u_layer1.breakpoints[13]$_DFF_P_/QN``
     - ``u_layer1.offsets[15]$_DFF_P_/SI``
     - layer 1
     - 10.1
   * - ``u_layer1.breakpoints[23]$_DFF_P_/QN``
     - ``u_control.u_weight_loader.g_word[5].u_staging.g_slice[3].slice_data[24]$_DFF_P_/SI``
     - layer 1 -> weight loader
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
     - 168.3
     - 159.4
     - 194.6
     - 35.2
     - 20.1
   * - clk_core
     - FF
     - 99.5
     - 91.4
     - 115.1
     - 23.7
     - 15.0
   * - clk_fab
     - SS
     - 86.4
     - 80.4
     - 91.1
     - 10.7
     - 10.7
   * - clk_fab
     - FF
     - 51.6
     - 48.8
     - 56.0
     - 7.2
     - 7.2

Insertion delay is the mean of early and late arrival at each clock sink that the flow's clock report counts. These are the register clock pins and, with this router, the ten SRAM clock pins, while clock gates are left out. The register skew leaves the SRAM clock pins out. Both skews are a spread of insertion delay, not the skew between launch and capture registers that sign-off reports (19.5 ps).

.. list-table:: SRAM clock pin insertion delay in ps, final.log
   :header-rows: 1

   * - Corner
     - Mean
     - Min
     - Max
     - Pins
   * - SS
     - 191.8
     - 189.2
     - 194.6
     - 10
   * - FF
     - 112.1
     - 109.0
     - 115.1
     - 10

.. list-table:: Scan enable in shift, worst of 5483 enable pins, shift.log
   :header-rows: 1

   * - Corner
     - Figure
     - Worst (ps)
     - Slack (ps)
     - Pin
   * - SS
     - slew
     - 98.7
     - 
     - ``u_control.g_sram[4].u_weight_ram.u_clock_gate.u_icg/SE``
   * - SS
     - arrival after the clk_core edge
     - 766.8
     - 9284.3
     - ``u_input_stage.operand_copy[2][42]$_DFF_P_/SE``
   * - SS
     - arrival after the clk_fab edge
     - 677.9
     - 60.8
     - ``u_input_stage.operand_copy[2][42]$_DFF_P_/SE``
   * - FF
     - slew
     - 52.0
     - 
     - ``u_control.g_sram[4].u_weight_ram.u_clock_gate.u_icg/SE``
   * - FF
     - arrival after the clk_core edge
     - 613.5
     - 9414.1
     - ``u_input_stage.operand_copy[2][42]$_DFF_P_/SE``
   * - FF
     - arrival after the clk_fab edge
     - 561.9
     - 217.0
     - ``u_input_stage.operand_copy[2][42]$_DFF_P_/SE``

.. list-table:: Global-route congestion, route_global.log
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage (%)
     - Overflow H / V / total
   * - M2
     - 326044
     - 31251
     - 9.58
     - 0 / 0 / 0
   * - M3
     - 490740
     - 86412
     - 17.61
     - 0 / 0 / 0
   * - M4
     - 368067
     - 72772
     - 19.77
     - 0 / 0 / 0
   * - M5
     - 470286
     - 57225
     - 12.17
     - 0 / 0 / 0
   * - M6
     - 338450
     - 56561
     - 16.71
     - 0 / 0 / 0
   * - M7
     - 346760
     - 38692
     - 11.16
     - 0 / 0 / 0
   * - Total
     - 2340347
     - 342913
     - 14.65
     - 0 / 0 / 0

Global routing left an overflow of 0, with 14.65% of the tracks used and M4 the busiest layer at 19.77%. The first routes overflowed by 22699 tracks on 2614 gcell edges before the router removed it. The tightest area, (76.4, 47.9) (78.7, 50.2) um, is at 108% of what detailed routing can fill, and 0.3% of the die is above 100%.

The router wrote no ``congestion.rpt``.
