r20 Release run of release 1.1
==============================

The release run of release 1.1, commit c9e6396, from a fresh clone with an empty build:

#. ``make signoff SIGNOFF_OPTIONS=--record``: release 1.0's final layout rebuilt from commit 7eb76c3 for the
   frozen check, the design rebuilt to GDS, the whole sign-off and the project's own checks. It wrote
   ``runs/signoff.csv`` and took 16 min 48 s on 8 cores, with two DRC seed runs of 4 cores each beside it.
#. ``signoff run signoff/dpd.toml --release -j 8`` in the same clone, 7 min 41 s.
#. ``signoff run signoff/dpd.toml --only mutants --seed 1 -j 4`` and ``--seed 2``, and ``make port-timing``.

.. code-block:: text

   SIGNOFF PASS dpd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record    (make signoff --record)
   PASS  frozen       4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS dpd: 30 passed; not applicable: antenna, rebuilt, levels, faults            (--release)

Every own check passed, and each failed on its bad inputs as it must: latency, scan shift, scan capture,
four-state reset, spare cells, hand-off views, register fanout (0 of 5,154 clk_core outputs over 24) and SLVT
share (4.4%). Every figure equals that of run r19, and the final DEF has the same SHA-256 as r18's and r19's.

``make start-1.0`` built release 1.0 from its commit to its final layout, so release 1.0 stays buildable. The
flow reported the figures of r16's layout (setup +23.8 ps at SS, hold +10.2 ps at FF in the finishing stage),
and the DEF has the same SHA-256 in this clone as in the working copy where it was first rebuilt.

Release 1.0 beside release 1.1
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r16)
     - Release 1.1 (r20)
   * - Setup, func at SS, TT, FF
     - 31.4, 164.1, 196.2 ps
     - 28.5, 164.0, 197.2 ps
   * - Setup, shift at SS
     - 67.3 ps
     - 65.8 ps
   * - Hold at SS, TT, FF
     - 27.7, 16.8, 9.8 ps
     - 21.8, 15.2, 10.0 ps
   * - Power at TT, clock power, SRAMs
     - 44.35, 3.36, 31.34 mW
     - 44.31, 3.22, 31.34 mW
   * - Static IR drop
     - 1.85% (12.9 mV)
     - 1.99% (14.0 mV)
   * - Synthesized and placed cells
     - 22,686, 24,992
     - 22,686, 25,360 (576 spares)
   * - Standard-cell area, utilization
     - 4,348 um2, 59.1%
     - 4,423 um2, 59.7%
   * - Register skew at SS, flow (clk_core, clk_fab)
     - 21.5, 5.9 ps
     - 19.8, 3.6 ps
   * - Clock skew, port skew, clock slew at TT, sign-off
     - 21.1, 10.6, 19.3 ps
     - 19.2, 10.5, 18.9 ps
   * - Clock insertion at SS (clk_core, clk_fab)
     - 173.3, 74.9 ps
     - 180.7, 92.8 ps
   * - Signal wire
     - 188 mm
     - 191 mm
   * - Coverage, lines and branches
     - 98.3%, 98.5%
     - 98.9%, 99.0%
   * - Smallest port margin (``make port-timing``)
     - 30.0 ps, AHB input hold
     - 22.6 ps, ``rst_fab_n`` hold

The new placement costs 2.9 ps of setup at SS and 5.9 ps of hold at SS, and gains 0.2 ps of hold at FF. The
frozen check's cell figures (1,054 added, 722 removed, 1,714 resized, 24,251 moved) compare the whole new
placement with release 1.0. Only the ports, the pin shapes, the pin order and the outline are held, with 0
changes in each.

Spare cells
-----------

``make spares`` on the final layout of this run:

.. code-block:: text

   36 islands, 576 cells
   576 spares unchanged in master and place since the floorplan, 0 changed
   cell                      count  area um2  names in each island
   SDFHx1_ASAP7_75t_R           72     26.24  flop0, flop1
   ICGx1_ASAP7_75t_L            36      9.45  clock_gate
   FAx1_ASAP7_75t_L             36      7.35  full_adder
   XNOR2x2_ASAP7_75t_L          36      5.77  xnor2
   XOR2x2_ASAP7_75t_L           36      5.77  xor2
   AOI22x1_ASAP7_75t_L          36      5.25  aoi22
   OAI22x1_ASAP7_75t_L          36      5.25  oai22
   INVx2_ASAP7_75t_L            72      4.20  inv0, inv1
   BUFx4_ASAP7_75t_L            36      3.67  buf
   AO21x1_ASAP7_75t_L           36      3.15  ao21
   NAND2x1_ASAP7_75t_L          36      3.15  nand2
   NOR2x1_ASAP7_75t_L           36      3.15  nor2
   TIEHIx1_ASAP7_75t_L          36      1.57  tie_high
   TIELOx1_ASAP7_75t_L          36      1.57  tie_low
   spares 85.6 um2 of 4476.9 um2 of placed standard cells (fill excluded), 1.91%
   flops by clock: {'clk_core': 60, 'clk_fab': 12}
   worst distance from a register to an island with a flop of its clock and every gate kind
     input stage                7.1 um  u_input_stage.taps[0][7]$_DFFE_PP_ (clk_core) to island 18
     layer 1                    7.5 um  u_layer1.g_neuron[3].u_neuron.u_sum_register.data_out[26]$_DFF_P_ (clk_core) to island 10
     layer 2                    7.4 um  u_layer2.offsets[32]$_DFF_P_ (clk_core) to island 15
     output layer               7.3 um  g_output_neuron[1].u_neuron.bias_offset[14]$_DFF_P_ (clk_core) to island 17
     residual and output        6.3 um  u_output_stage.tap_data[11]$_DFF_P_ (clk_core) to island 35
     weight loader              7.3 um  u_control.u_weight_loader.g_word[8].u_staging.g_slice[3].slice_data[25]$_DFF_P_ (clk_core) to island 08
     AHB slave and crossing     7.4 um  u_control.u_core_access.request_data[3]$_DFFE_PP_ (clk_core) to island 22
     other                      6.6 um  u_reset_tree.reset_copy[1]$_DFF_P_ (clk_core) to island 12
   island map, north row first: number, clocks of its flops (c core, f fabric), logic area nearest to it in um2
     y  89.9  27c    85  28cf  127  29cf  113  30cf  126  31cf  102  32c   108  33c   132  34c   110  35c   107
     y  77.5  18c   141  19c   134  20c   126  21cf  126  22cf  140  23c   134  24c   138  25c   130  26c    93
     y  65.1  09c   120  10c   134  11c   127  12cf  129  13cf  139  14cf  131  15c   138  16c   137  17c    95
     y  52.6  00c   120  01c   106  02c   115  03cf  127  04cf  108  05cf  122  06c   123  07c   103  08c    94
   logic area per island 85 to 141 um2, mean 120 um2
   PASS

The spares take 1.91% of the placed standard-cell area. 60 spare flip-flops are on clk_core and 12 on clk_fab,
in the islands within 15 um of a clk_fab register. The check measures from each register's box to the nearest
island with a flip-flop of its clock, and the worst in every unit is under 7.6 um against the 15 um asked.

Mutant draws
------------

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules, caught of 30
     - Control logic, caught of 20
     - Survivors
   * - 0 (in the whole run)
     - 29
     - 18
     - 9, 98, 110
   * - 1
     - 30
     - 19
     - 94
   * - 2
     - 29
     - 20
     - 8

With the release 1.0 testbench seed 1 caught 29 and 16 and seed 2 29 and 20. The verification page gives each
survivor with the reason why no input sequence from reset reaches it.

DRC under further seeds
-----------------------

Sign-off's DRC draws 36 of the die's 150 windows of about 10 um, and its notes name none of them: they say only
"the deck ran on 36 of the die's 150 windows; --seed draws others". It writes the layout of each window that it
checks (``drc/windowN.gds``), with every shape near the window. ``scripts/drc_windows.py`` takes the square of
the 15 by 10 grid that holds most of each window layout's small shapes as the window drawn (at least 63% of
them lay in one square for every window), and tallies the windows over the runs.

Beside the default draw of this run, seeds 1 to 42 and 61 to 71 ran with ``make drc-seeds``' command line
(``signoff run signoff/dpd.toml --only drc --seed N -j 4 --out ...``), two or three at a time, on a copy of this
layout whose final DEF has the same SHA-256 and whose GDS KLayout found equal to this run's. Seeds 43, 44 and 72
were stopped unfinished and are not counted. Every one of the 54 runs passed, with 0 judged markers. The
markers of the stock rule classes, which sign-off does not judge, ranged from 12,832 to 16,839 a run, in 14
classes (V7.M8.AUX.2, M1.S.2, V4.M5.AUX.2, LIG.S.4-5, V5.M6.AUX.2, V2.M3.AUX.2, V6.M7.AUX.2, M4.S.5, LIG.LISD.S.7,
V0.S.1, M5.S.5, GATE.S.1, M4.S.3 and M4.S.4). No marker outside them was found, so none needed a fix.

.. code-block:: text

   seed  0: 36 new,  36 so far, 0 judged markers, 14,781 stock markers
   seed  1: 20 new,  56 so far, 0 judged markers, 14,794 stock markers
   seed  2: 11 new,  67 so far, 0 judged markers, 15,349 stock markers
   seed  3:  8 new,  75 so far, 0 judged markers, 14,485 stock markers
   seed  4:  8 new,  83 so far, 0 judged markers, 15,143 stock markers
   seed  5:  5 new,  88 so far, 0 judged markers, 13,782 stock markers
   seed  6:  3 new,  91 so far, 0 judged markers, 15,655 stock markers
   seed  7:  3 new,  94 so far, 0 judged markers, 13,677 stock markers
   seed  8:  0 new,  94 so far, 0 judged markers, 14,322 stock markers
   seed  9:  1 new,  95 so far, 0 judged markers, 14,615 stock markers
   seed 10:  0 new,  95 so far, 0 judged markers, 15,912 stock markers
   seed 11:  0 new,  95 so far, 0 judged markers, 16,374 stock markers
   seed 12:  0 new,  95 so far, 0 judged markers, 15,645 stock markers
   seed 13:  5 new, 100 so far, 0 judged markers, 13,660 stock markers
   seed 14:  1 new, 101 so far, 0 judged markers, 13,797 stock markers
   seed 15:  3 new, 104 so far, 0 judged markers, 13,957 stock markers
   seed 16:  1 new, 105 so far, 0 judged markers, 14,192 stock markers
   seed 17:  3 new, 108 so far, 0 judged markers, 13,702 stock markers
   seed 18:  1 new, 109 so far, 0 judged markers, 15,700 stock markers
   seed 19:  2 new, 111 so far, 0 judged markers, 14,189 stock markers
   seed 20:  2 new, 113 so far, 0 judged markers, 16,028 stock markers
   seed 21:  1 new, 114 so far, 0 judged markers, 12,832 stock markers
   seed 22:  1 new, 115 so far, 0 judged markers, 15,894 stock markers
   seed 23:  2 new, 117 so far, 0 judged markers, 14,792 stock markers
   seed 24:  1 new, 118 so far, 0 judged markers, 15,164 stock markers
   seed 25:  1 new, 119 so far, 0 judged markers, 15,594 stock markers
   seed 26:  0 new, 119 so far, 0 judged markers, 14,704 stock markers
   seed 27:  1 new, 120 so far, 0 judged markers, 15,451 stock markers
   seed 28:  1 new, 121 so far, 0 judged markers, 15,430 stock markers
   seed 29:  0 new, 121 so far, 0 judged markers, 15,751 stock markers
   seed 30:  0 new, 121 so far, 0 judged markers, 14,923 stock markers
   seed 31:  1 new, 122 so far, 0 judged markers, 14,027 stock markers
   seed 32:  0 new, 122 so far, 0 judged markers, 13,996 stock markers
   seed 33:  0 new, 122 so far, 0 judged markers, 13,841 stock markers
   seed 34:  1 new, 123 so far, 0 judged markers, 15,596 stock markers
   seed 35:  0 new, 123 so far, 0 judged markers, 13,936 stock markers
   seed 36:  0 new, 123 so far, 0 judged markers, 14,609 stock markers
   seed 37:  1 new, 124 so far, 0 judged markers, 15,569 stock markers
   seed 38:  0 new, 124 so far, 0 judged markers, 14,405 stock markers
   seed 39:  0 new, 124 so far, 0 judged markers, 13,754 stock markers
   seed 40:  1 new, 125 so far, 0 judged markers, 14,125 stock markers
   seed 41:  1 new, 126 so far, 0 judged markers, 14,733 stock markers
   seed 42:  0 new, 126 so far, 0 judged markers, 16,839 stock markers
   seed 61:  0 new, 126 so far, 0 judged markers, 15,015 stock markers
   seed 62:  0 new, 126 so far, 0 judged markers, 14,270 stock markers
   seed 63:  1 new, 127 so far, 0 judged markers, 14,654 stock markers
   seed 64:  0 new, 127 so far, 0 judged markers, 14,908 stock markers
   seed 65:  0 new, 127 so far, 0 judged markers, 14,899 stock markers
   seed 66:  1 new, 128 so far, 0 judged markers, 14,074 stock markers
   seed 67:  0 new, 128 so far, 0 judged markers, 14,088 stock markers
   seed 68:  0 new, 128 so far, 0 judged markers, 16,391 stock markers
   seed 69:  1 new, 129 so far, 0 judged markers, 13,523 stock markers
   seed 70:  0 new, 129 so far, 0 judged markers, 15,220 stock markers
   seed 71:  0 new, 129 so far, 0 judged markers, 14,470 stock markers

Together the runs drew 129 of the 150 windows. The draw favours windows with more signal wire, so the
logic rows were drawn 3 to 38 times each, and the windows of the SRAM band far less. The map gives how many runs
drew each window, north row first, with a dot for none:

.. code-block:: text

   19 11 27 20 19 20 27 12 17 12 29 19 11 24 13
   18 18 23 12 28 18 29 29 36 21 31 27 31 27 15
   19 24 29 25 30 25 28 28 32 20 28 22 37 25  5
   15 25 20 19 23 32 28 36 22 19 19 26 34 25 12
   19 24 26 13 34 28 25 38 18 29 24 25 14 23 11
   7  4  5  5 13  9 11 18  4 12  7  9  5  5  3
   .  .  2  7  1  .  1 10  1  2  .  1  3  1  1
   .  1  3  6  2  .  .  1  1  2  2  .  5  1  .
   .  1  7  3  2  1  1  2  .  2  .  .  4  2  .
   .  2  2  .  5  .  .  2  .  6  .  1  2  2  .

21 windows were drawn by no run, all in the four southern rows (below y = 38.9 um), inside the SRAM band: by
column and row from the south-west corner, 0,0 0,1 0,2 0,3 1,3 3,0 5,0 5,2 5,3 6,0 6,2 8,0 8,1 10,0 10,1 10,3
11,1 11,2 14,0 14,1 and 14,2. They hold the SRAMs, drawn as their pins, the power grid over them and the lower
ends of three channels (3,0, 8,0, 8,1 and 14,0 to 14,2). The last 16 runs drew 5 windows that no run had drawn
before, about one in three runs.

Excerpts
--------

The tables below were printed by ``scripts/record_excerpts.py`` from this run's sign-off folder and flow logs.

Sign-off verdict of ``dpd``: **PASS**. 29 checks passed, 5 not applicable (antenna, rebuilt, levels, faults, record).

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
     - 28.5
     - 164.0
     - 197.2
     - 21.8
     - 15.2
     - 10.0
   * - shift
     - 65.8
     - 190.6
     - 262.7
     - 21.8
     - 15.2
     - 10.0

Slack check note: paths that touch fakeram7_128x64 are estimates: the timing views are typical only.

.. list-table:: func, setup at SS, worst 5 of 11700 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``u_layer2.g_neuron[0].u_neuron.result[0]$_DFF_P_/QN``
     - ``u_layer2.activation_copy[1][8]$_DFF_P_/D``
     - layer 2
     - 28.5
   * - ``u_layer1.g_neuron[0].u_neuron.result[1]$_DFF_P_/QN``
     - ``u_layer1.activation_copy[1][2]$_DFF_P_/D``
     - layer 1
     - 29.4
   * - ``u_layer1.g_neuron[0].u_neuron.result[1]$_DFF_P_/QN``
     - ``u_layer1.activation_copy[0][2]$_DFF_P_/D``
     - layer 1
     - 29.4
   * - ``u_layer1.g_neuron[0].u_neuron.result[1]$_DFF_P_/QN``
     - ``u_layer1.activation_copy[3][2]$_DFF_P_/D``
     - layer 1
     - 29.5
   * - ``u_layer2.g_neuron[0].u_neuron.result[0]$_DFF_P_/QN``
     - ``u_layer2.activation_copy[0][6]$_DFF_P_/D``
     - layer 2
     - 29.6

.. list-table:: shift, setup at SS, worst 5 of 17182 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[31]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 65.8
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[30]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 65.9
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[29]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 66.8
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[10]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 73.8
   * - ``scan_en``
     - ``u_control.u_ahb_slave.core_read_data[24]$_DFFE_PP_/SE``
     - port -> AHB slave and crossing
     - 74.8

.. list-table:: func, hold at FF, worst 5 of 11697 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``u_layer1.breakpoints[20]$_DFF_P_/QN``
     - ``u_layer1.breakpoints[10]$_DFF_P_/SI``
     - layer 1
     - 10.0
   * - ``u_control.u_weight_loader.u_staging_activation2.g_slice[7].slice_data[60]$_DFF_P_/QN``
     - ``u_layer2.g_neuron[3].u_neuron.u_sum_register.data_out[32]$_DFF_P_/SI``
     - weight loader -> layer 2
     - 10.0
   * - ``u_control.u_weight_loader.g_word[7].u_staging.g_slice[4].slice_data[34]$_DFF_P_/QN``
     - ``u_layer2.g_neuron[2].u_neuron.bias_offset[9]$_DFF_P_/SI``
     - weight loader -> layer 2
     - 10.2
   * - ``u_layer2.g_neuron[3].u_neuron.result[3]$_DFF_P_/QN``
     - ``u_layer2.g_neuron[3].u_neuron.result[4]$_DFF_P_/SI``
     - layer 2
     - 10.2
   * - ``u_layer1.g_neuron[0].u_neuron.result[4]$_DFF_P_/QN``
     - ``u_layer1.breakpoints[9]$_DFF_P_/SI``
     - layer 1
     - 10.6

.. list-table:: shift, hold at FF, worst 5 of 17179 endpoints
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack (ps)
   * - ``u_layer1.breakpoints[20]$_DFF_P_/QN``
     - ``u_layer1.breakpoints[10]$_DFF_P_/SI``
     - layer 1
     - 10.0
   * - ``u_control.u_weight_loader.u_staging_activation2.g_slice[7].slice_data[60]$_DFF_P_/QN``
     - ``u_layer2.g_neuron[3].u_neuron.u_sum_register.data_out[32]$_DFF_P_/SI``
     - weight loader -> layer 2
     - 10.0
   * - ``u_control.u_weight_loader.g_word[7].u_staging.g_slice[4].slice_data[34]$_DFF_P_/QN``
     - ``u_layer2.g_neuron[2].u_neuron.bias_offset[9]$_DFF_P_/SI``
     - weight loader -> layer 2
     - 10.2
   * - ``u_layer2.g_neuron[3].u_neuron.result[3]$_DFF_P_/QN``
     - ``u_layer2.g_neuron[3].u_neuron.result[4]$_DFF_P_/SI``
     - layer 2
     - 10.2
   * - ``u_layer1.g_neuron[0].u_neuron.result[4]$_DFF_P_/QN``
     - ``u_layer1.breakpoints[9]$_DFF_P_/SI``
     - layer 1
     - 10.6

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
     - 180.7
     - 169.8
     - 206.1
     - 36.3
     - 19.8
   * - clk_core
     - FF
     - 107.0
     - 98.8
     - 121.4
     - 22.6
     - 12.5
   * - clk_fab
     - SS
     - 92.8
     - 91.1
     - 94.7
     - 3.6
     - 3.6
   * - clk_fab
     - FF
     - 55.1
     - 53.7
     - 56.9
     - 3.2
     - 3.2

Insertion delay is the mean of early and late arrival at each clock sink that the flow's clock report counts. These are the register clock pins and, with this router, the ten SRAM clock pins, while clock gates are left out. The register skew leaves the SRAM clock pins out. Both skews are a spread of insertion delay, not the skew between launch and capture registers that sign-off reports (19.2 ps).

.. list-table:: SRAM clock pin insertion delay in ps, final.log
   :header-rows: 1

   * - Corner
     - Mean
     - Min
     - Max
     - Pins
   * - SS
     - 203.6
     - 200.9
     - 206.1
     - 10
   * - FF
     - 118.8
     - 116.0
     - 121.4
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
     - 99.0
     - 
     - ``u_control.u_weight_loader.g_word[4].u_staging.g_slice[7].u_clock_gate.u_icg/SE``
   * - SS
     - arrival after the clk_core edge
     - 757.5
     - 9248.3
     - ``u_control.u_weight_loader.g_word[4].u_staging.g_slice[7].u_clock_gate.u_icg/SE``
   * - SS
     - arrival after the clk_fab edge
     - 661.4
     - 168.9
     - ``u_control.u_weight_loader.g_word[4].u_staging.g_slice[7].u_clock_gate.u_icg/SE``
   * - FF
     - slew
     - 53.1
     - 
     - ``u_layer1.g_neuron[3].u_neuron.u_bias_gate.u_icg/SE``
   * - FF
     - arrival after the clk_core edge
     - 598.2
     - 9404.8
     - ``u_control.u_weight_loader.g_word[4].u_staging.g_slice[7].u_clock_gate.u_icg/SE``
   * - FF
     - arrival after the clk_fab edge
     - 542.1
     - 322.4
     - ``u_control.u_weight_loader.g_word[4].u_staging.g_slice[7].u_clock_gate.u_icg/SE``

.. list-table:: Global-route congestion, route_global.log
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage (%)
     - Overflow H / V / total
   * - M2
     - 326312
     - 30752
     - 9.42
     - 0 / 0 / 0
   * - M3
     - 490740
     - 85461
     - 17.41
     - 0 / 0 / 0
   * - M4
     - 368067
     - 70619
     - 19.19
     - 0 / 0 / 0
   * - M5
     - 481308
     - 57769
     - 12.00
     - 0 / 0 / 0
   * - M6
     - 354679
     - 58397
     - 16.46
     - 0 / 0 / 0
   * - M7
     - 349280
     - 37470
     - 10.73
     - 0 / 0 / 0
   * - Total
     - 2370386
     - 340468
     - 14.36
     - 0 / 0 / 0

Global routing left an overflow of 0, with 14.36% of the tracks used and M4 the busiest layer at 19.19%. The first routes overflowed by 17220 tracks on 1990 gcell edges before the router removed it. The tightest area, (66.1, 49.0) (68.4, 51.3) um, is at 104% of what detailed routing can fill, and 0.2% of the die is above 100%.

The router wrote no ``congestion.rpt``.

Not checked
-----------

No spare has been taken into use, so the metal-only change that the spares serve has not been tried. SRAM
timing, power and IR drop rest on its typical-only view. The windows that no DRC seed drew are listed above.
