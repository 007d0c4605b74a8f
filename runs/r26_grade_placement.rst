r26 The 1.2288 GS/s grade at placement
======================================

Trials of the layout at the grade's constraints (``constraints/func_1228.sdc`` and ``shift_1228.sdc``: 813.8 ps,
east budgets of 529 ps, crossings bound to 813.8 ps), made in a working copy of commit 76fddba with the flow
changes that the commit of this record adds. The mainline at that commit rebuilds the best trial and the 1.125
GS/s layout with the same DEF SHA-256 as the working copy. Each trial synthesized the mainline RTL (release 1.2 function) with the grade's
constraints and ran the flow to the repair stage in a build folder of its own::

   make repair GRADE=1228 BUILD=build/trial_NAME THREADS=8 [LEVER=VALUE ...]
   make report-modes GRADE=1228 BUILD=build/trial_NAME REPORT_STAGE=place     (and repair, cts, final)
   python3 scripts/path_stages.py build/trial_NAME/reports/place_func_1228_max_ends.tsv

Synthesis kept the outline of release 1.1 (22,829 cells of 3,713 um2 give the same 142.56 by 95.04 um core),
so every trial placed on release 1.1's floorplan with the same scripts. The slow corner, scan flops, clock
gates, 5% OCV and the 27 ps setup uncertainty are in as the flow has them. Placement figures are at SS with
ideal clocks, after the placement stage's slew and load repair and before any timing repair. Hold comes from the
repair stage (clock trees, setup repair, then hold repair at SS and FF, placement parasitics). With every lever
off, the flow wrote the same DEFs at both grades before and after the changes of this record, and the 1.125 GS/s
flow takes none of the levers unless make's command line asks for one.

Baseline
--------

The baseline (r26a) missed setup at placement in the activation stages of both hidden layers alone:

.. code-block:: text

   timing: func slow clk_core setup WNS -39.7 ps, TNS -936.0 ps, 56 failing endpoints
   timing: shift slow clk_core setup WNS 9146.5 ps, TNS 0.0 ps, 0 failing endpoints
   timing: shift slow path delay setup WNS 134.5 ps, TNS 0.0 ps, 0 failing endpoints

.. list-table:: Worst end of each stage at placement, r26a, stages as in the specification's pipeline table
   :header-rows: 1

   * - Stage
     - Layer 1
     - Layer 2
   * - 3 and 7, Booth rows and first tree
     - +26.1 ps
     - +121.7 ps
   * - 4 and 8, second tree
     - +169.7 ps
     - +215.7 ps
   * - 5 and 9, carry-propagate add and saturation
     - +13.5 ps
     - +47.5 ps
   * - 6 and 10, activation to the copies
     - -39.7 ps, 36 ends, TNS -612.4 ps
     - -24.0 ps, 20 ends, TNS -323.6 ps

Every other stage had at least 84 ps. The worst 20 ends came from two launching registers: ten from
``u_layer1.g_neuron[0].u_neuron.result[6]`` (an SLVT SDFHx1) to layer 1's activation copies, -39.7 to -18.4 ps
through 21 and 22 cells, and ten from ``u_layer2.g_neuron[3].u_neuron.result[6]`` (LVT) to layer 2's copies,
-24.0 to -18.7 ps through 23 and 24 cells. The layer 1 path spends 213 ps from the result register's output to
the segment number (three breakpoint comparisons and their count), another 113 ps selecting the slope, and 365
ps in the offset adder and the saturation:

.. code-block:: text

     6   12.4  139.4   98.6   98.6 ^ u_layer1.g_neuron[0].u_neuron.result[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     8    4.8   56.1   31.7  311.5 ^ _30625_/Y (XNOR2x1_ASAP7_75t_SL)
    12    7.1   42.7   56.9  424.7 v _30636_/Y (AO332x2_ASAP7_75t_SL)
     4    2.4   32.2   58.1  789.5 v _30862_/Y (AO331x1_ASAP7_75t_L)
                      -39.7   slack (VIOLATED)

The layout shows why the first register is slow. Layer 1's neurons lie from x = 12 um (neuron 0) to x = 60 um
(neuron 1), while the activation parameters and the copies sit at x = 71 to 89 um. The ten result registers of
neuron 0 are strung out from x = 21.6 to 71.6 um between its adder and its activation, and ``result[6]`` drives
12.4 fF with a slew of 139 ps.

Synthesis at the grade already put 66 of the 80 neuron result registers on SLVT (14 on LVT), and after the
repair stage 77 were SLVT. Design review finding R25 assumes RVT launching flops, but in release 1.1's final
layout too the review's example registers (``u_layer2.g_neuron[3].u_neuron.result[3]`` and ``[4]``) are SLVT, so
the threshold of the launching flops has little left to give (below).

The same flow at 1.125 GS/s (r26b, ``GRADE=1125``, synthesized at 889 ps) gave -14.3 ps, TNS -92.0 ps and 9
failing ends at placement, and +29.4 ps of setup at SS, +24.1 ps on the shift bound and +10.0 ps of hold at FF
after the repair stage, with 4.0% and 4.8% SLVT.

After the repair stage the baseline met setup at SS in func (+19.1 ps) and hold at FF (+9.9 ps), but the
crossing bound in shift failed at all 194 clk_fab registers: ``scan_en`` reaches their scan enables through the
root, a branch and a leaf of the enable tree, and the bound of 813.8 ps leaves 75 ps less than at 1.125 GS/s.

.. code-block:: text

   timing: shift slow path delay setup WNS -50.0 ps, TNS -4288.2 ps, 194 failing endpoints
     16   21.82   41.52  116.29  719.22 v scan_enable_branch1714/Y (BUFx8_ASAP7_75t_L)
     21   23.68   60.28   72.02  791.24 v scan_enable_leaf1381/Y (BUFx4_ASAP7_75t_L)

The flow's own stage reports count the clk_core and clk_fab groups only and do not show this group (path
delay). ``make report-modes`` reports every group.

Levers
------

Each lever is a make variable, passed to the stages as ``FLOW_*`` and read in ``flow/settings.tcl``. Each was
judged alone against the baseline, with the same seed, so the placement before the lever's own step is the same.

.. list-table:: Trials, placement at SS in func (ideal clocks), then the repair stage
   :header-rows: 1

   * - Run
     - Setting
     - Placement WNS, TNS, ends
     - Repair: setup SS, shift bound, hold FF
     - SLVT placement, repair
   * - r26a
     - none (baseline)
     - -39.7, -936.0 ps, 56
     - +19.1, -50.0, +9.9 ps
     - 4.3%, 5.8%
   * - r26c
     - ``LAUNCH_FLAVOUR=L``
     - -63.3, -2339.3 ps, 115
     - +26.0, -57.1, +10.1 ps
     - 4.0%, 6.1%
   * - r26d
     - ``LAUNCH_FLAVOUR=SL``
     - -39.7, -689.5 ps, 48
     - +19.5, -49.8, +10.0 ps
     - 4.3%, 5.4%
   * - r26e
     - ``SLVT_CONES=1``
     - +2.7, 0, 0
     - +22.6, -60.2, +10.0 ps
     - 12.1%, 6.0%
   * - r26f
     - regions with the sum registers and adders
     - -18.3, -112.2 ps, 26
     - +26.4, -39.9, +10.0 ps
     - 4.3%, 6.4%
   * - r26g
     - ``NEURON_REGIONS=1``
     - -8.2, -8.2 ps, 1
     - +25.6, -62.1, +10.0 ps
     - 4.6%, 6.9%
   * - r26h
     - ``FAB_ENABLE_LEAVES=1``
     - -39.7, -936.0 ps, 56
     - +21.2, +16.7, +10.1 ps
     - 4.3%, 6.7%

*Launching flops* (``LAUNCH_FLAVOUR``). The placement stage swaps every neuron result register of layers 1 and
2 to the flavour asked for, keeping its size, after global placement, because global placement's own sizing
chose the thresholds again when the swap came before it. LVT swapped 66 SLVT registers and lost 23.6 ps. SLVT
swapped the 14 LVT ones: the worst launcher was SLVT already, so WNS stayed and TNS improved by 246 ps. The repair
stage then pads the scan inputs that the swapped registers drive before its general hold repair (20 buffers for
SLVT, 22 for LVT). Its setup repair chooses the thresholds again, and after it all 80 registers were SLVT in both
trials. The scan links from the result registers at FF:

.. list-table:: Scan links from the 80 result registers, func at FF
   :header-rows: 1

   * - Trial
     - After the clock tree (before hold repair)
     - After the repair stage
   * - r26a, as synthesized
     - worst +0.4 ps, 22 under 10 ps
     - worst +10.1 ps
   * - r26c, LVT
     - worst -5.6 ps (``u_layer1.g_neuron[2].u_neuron.result[9]`` to ``u_layer1.breakpoints[16]``/SI), 3 under 0
     - worst +10.2 ps
   * - r26d, SLVT
     - worst -4.4 ps (``u_layer1.g_neuron[2].u_neuron.result[1]`` to ``result[3]``/SI), 1 under 0
     - worst +10.5 ps

The links are dominated by the skew between the two flops, so the LVT trial's links were not better than the
SLVT ones. No lever of this kind is in the best trial.

*SLVT cones* (``SLVT_CONES``). The placement stage swaps to SLVT every cell in the logic cones of the neuron result
registers and the activation copies of both layers (stages 5, 6, 9 and 10), 2,642 cells, of which 1,938 were not
SLVT yet. The multiply and tree cones (stages 3, 4, 7 and 8, 8,146 cells) were left as they are, because they
meet at placement by 26 ps and more, and all cones together would take the share to about 45%, over the cap of
28%. The step counts the share as ``scripts/check_vt_share.py`` does and stops the stage over the cap
(``make threshold-fault`` shows it at a cap of 5%). The lever took WNS from -39.7 to +2.7 ps at 12.1% SLVT. The
repair stage then chose thresholds again and left 6.0%.

*Regions* (``NEURON_REGIONS``). After a first global placement, ``flow/neuron_regions.tcl`` finds each hidden
layer's result registers, activation cones, activation parameters and copies by query, and places an inclusive
region over the logic rows for them, centred on the copies and sized for a density of 0.5 (x = 80.2 to 89.0 um
for layer 1, 113.4 to 121.0 um for layer 2). Global placement then runs again from the present places. The first
form (r26f) also held the sum registers and the adders, and moved the misses into stage 4, whose unbuffered wires
from the neurons to the column went to -18.3 ps. Without them (r26g) stage 4 kept 160 ps, and the one end left
was a layer 2 adder path at -8.2 ps.

*Scan enable leaves for clk_fab* (``FAB_ENABLE_LEAVES``). The placement stage puts the 194 clk_fab scan enable
pins on leaves of their own, 12 pins each, which hang on the root and skip the branches. Leaves of 24 pins left
the bound at -2.5 ps after the repair stage, because the leaf's delay and the enable's setup time grow with the
slew. With 12 pins it was +16.7 ps. Functional placement is unchanged.

Best trial
----------

The best trial (r26k, ``build/trial_best2``) combines the regions, the SLVT cones and the clk_fab leaves, which are
now the defaults of ``GRADE=1228``. The other trials ran before that, so to make them again you set the three
to 0 besides the lever of the trial (the baseline with ``NEURON_REGIONS=0 SLVT_CONES=0 FAB_ENABLE_LEAVES=0``).
The flavour of the launching flops stays as synthesis chose, since r26j, the first combination with SLVT flops,
gained nothing at placement.

.. code-block:: text

   regions: layer 1, 1366 cells in x 80.188 to 88.997 um
   regions: layer 2, 1251 cells in x 113.425 to 120.995 um
   threshold: 2658 cells in the cones of 2 register groups, 1918 swapped to SLVT
   threshold: SLVT 3043 of 24698 cells, 12.3%
   timing: func slow clk_core setup WNS 26.9 ps, TNS 0.0 ps, 0 failing endpoints

Its placed DEF is ``build/trial_best2/place.def`` (and ``repair.def`` after the clock trees and repair, and
``final/dpd.def`` routed). After it, the worst 20 ends at placement run from +26.9 to +47.2 ps:

* four from the input stage's power partial products to stage 2, from +26.9 ps,
* five from layer 1's weight digits and one from an operand copy to stage 3, from +31.4 ps,
* two from the weight loader to the weight registers, from +35.9 ps,
* eight to stages 5, 6, 9 and 10 of the hidden layers, from +39.2 ps.

Stages 5 and 6 of layer 1 have +44.5 and +44.2 ps, stages 9 and 10 of layer 2 +39.2 and +41.1 ps.

The levers are worth more than the seed's scatter at placement, and the repair stage closes both:

.. list-table:: Placement seeds, WNS at placement and setup after the repair stage, func at SS
   :header-rows: 1

   * - Seed
     - Baseline
     - Best
   * - 1 (r26a, r26k)
     - -39.7 ps, +19.1 ps
     - +26.9 ps, +23.6 ps
   * - 2 (r26l, r26n)
     - -35.8 ps, +21.0 ps
     - -23.6 ps (``dac_i[12]`` port path), +21.2 ps
   * - 3 (r26m, r26o)
     - -52.2 ps, +22.4 ps
     - +13.7 ps, +24.3 ps

With seed 2 the datapath of the best trial kept +25.1 ps at placement, and one port register of the east edge
was placed late. The shift bound after the repair stage was +8.7, -7.0 and +7.7 ps with the three seeds.

Routed and sign-off figures
---------------------------

The baseline, the clk_fab leaves alone and the best trial were taken to the final stage (``make final`` and ``make
gds``), and sign-off's slack and electrical checks ran on each (``signoff run signoff/dpd_1228.toml -D
flow=build/trial_NAME --only slack,electrical -j 8``, and on ``signoff/dpd.toml`` for the best trial):

.. list-table::
   :header-rows: 1

   * - Figure
     - r26a baseline
     - r26h clk_fab leaves
     - r26k best
   * - Flow, final: setup func SS, shift bound, hold FF
     - +18.6, -21.4, +10.1 ps
     - +20.5, +57.6, +10.1 ps
     - +23.3, +49.6, +10.1 ps
   * - Sign-off at 813.8 ps: setup func SS
     - +27.7 ps
     - +29.5 ps
     - +27.7 ps
   * - Sign-off at 813.8 ps: setup shift SS
     - -21.5 ps, 3 ends (FAIL)
     - +52.6 ps
     - +48.1 ps
   * - Sign-off at 813.8 ps: hold FF
     - +9.9 ps
     - +10.0 ps
     - +9.8 ps
   * - Flow, final, timed at 889 ps: setup func SS, shift bound
     - +93.8, +53.8 ps
     -
     - +80.8, +124.8 ps
   * - Sign-off at 889 ps: setup func, shift
     -
     -
     - +81.1, +123.3 ps
   * - SLVT, final
     - 5.7%
     - 6.6%
     - 7.3%
   * - Router markers after detailed routing
     - 0
     - 0
     - 0

.. code-block:: text

   fail setup/shift/SS: -0.021515 ns (at least 0), scan_en to u_control.u_ahb_slave.core_read_data[30]$_DFFE_PP_/SE; 3 of 17045 endpoints miss
   figures: period_ns=0.8138 setup_slack_ns=0.027723 hold_slack_ns=0.009763

Note that the functional levers do not change the routed result. The repair stage closes the baseline's -39.7
ps, and sign-off reads the same +27.7 ps for both layouts. The clk_fab leaves are what turns the grade's sign-off
slack from FAIL to PASS. The regions and SLVT cones give the placement 67 ps more, and the routed SLVT share was
7.3% against 5.7% and 6.6%. They are kept as the grade's defaults for that margin, and you can set
``NEURON_REGIONS=0 SLVT_CONES=0`` to leave them out. ``make equivalence`` proved the best trial's placed netlist
equal to the RTL, and ``signoff run --early`` on its placed DEF passed lock, placement, exceptions, constrained
and sdc.

Retimes proposed
----------------

Stages 6 and 10 hold more logic than stages 5 and 9 before them: at placement the baseline had -39.7 and -24.0 ps
there, against +13.5 and +47.5 ps. No retime is needed at the figures above, since the flow and sign-off meet at
the grade without one. If the routed figures of a later run miss in the activation stages, the retime is this:

* Register each neuron's segment select (the three breakpoint comparisons and their count) in stage 5, beside
  ``result``, so that stage 6 starts from the select. Stage 5 makes the comparisons on the two carry-save rows of
  ``u_sum_register`` against each breakpoint scaled by 2^8, as one 3:2 level and a carry chain beside the
  adder, and the saturated values are resolved with the adder's range flag. The breakpoint registers then load one
  edge earlier, at the edge where the marked sample reaches stage 5. On the baseline's worst path this takes the
  213 ps of comparison and count (226 ps in layer 2) out of stage 6 and adds one clock-to-output. The value
  path through the slope shift then sets the stage at about 585 ps (about 100 ps of clock-to-output, 120 ps to
  the shifted value and 365 ps of adder and saturation), so stage 6 gains about 200 ps. Stage 5 gains one
  full-adder level and a select after the adder's range flag, which was ready at 642 ps on r26e's worst stage 5
  path, so its comparison ends near 680 ps, under the result path that already sets the stage. The cost is 24
  or 32 flops and three sign-only carry chains for each of the eight hidden neurons.
* If stage 3 of layer 1 (+26.1 ps at placement, +31.4 ps in the best trial) comes to bind, move the last 3:2
  level of the first tree into stage 4, which has 140 to 170 ps. That gains one full-adder level, about 35 ps,
  at the cost of the wider partial register that the rows before that level need.

Weaknesses and what was not run
-------------------------------

* Global placement's sizing and the repair stage choose thresholds anew: a swap of the launching flops holds only
  to placement, and the SLVT cones fall from 12.3% to 7.4% in the repair stage. The lever does not protect its
  cells (a dont-touch would block their sizing too).
* The repair stage's hold repair left +8.9 ps at FF in the best trial (port paths of ``scan_in[3]`` and
  ``cfr_q``), under its 10 ps margin. Routing and the ECO stage brought it to +10.1 ps.
* The clk_fab leaves met the shift bound after the repair stage with seeds 1 and 3 only (-7.0 ps with seed 2).
  Routed, seed 1 has +49.6 ps. The routed layouts of seeds 2 and 3 were not made.
* The flow's stage reports leave out the path delay group, so the shift bound of the baseline showed only in
  ``make report-modes`` and in sign-off.
* Not run: the whole sign-off (only slack and electrical), the frozen check against release 1.1, DRC, LVS, IR
  drop and power at the grade, the own checks on the grade's routed layout (scan shift and capture, latency,
  fanout, spares, views), equivalence of the routed netlist, and the testbench at 0.8138 ns. SRAM paths rest on
  the SRAM's typical-only view and are estimates.
