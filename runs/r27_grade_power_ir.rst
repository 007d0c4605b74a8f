r27 Power and IR drop at the 1.2288 GS/s grade
==============================================

The integration notes (*Power*) hold the block to 2.0% of the specification's 3% static drop. Release 1.2 draws
1.995% at 1.125 GHz (r21), which scales with the clock to about 2.19% at 1.2288 GHz, where each SRAM counts
3.3 mW. M8, V8 and M9 must stay those of release 1.1, so only the straps from M5 to M7 can change. This record
measures the grade's power and drop, locates the worst drop, and changes the M5 and M6 straps so that one layout
stays within 2.0% at both clocks.

Every layout was built in a working copy of commit 76fddba with the grid changes that the commit of this record
adds, with ``THREADS=4``, and judged with ``-j 4``. The grade's layouts come from ``make final GRADE=1228 BUILD=build/NAME`` and are judged by
``signoff/dpd_1228.toml -D flow=build/NAME`` at 813.8 ps and by ``signoff/dpd.toml -D flow=build/NAME`` at
889 ps. The layouts are trials: the timing levers of the grade are not in them.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Judged by
   * - r27a
     - ``make final`` (``build/flow``), before the change
     - ``dpd.toml``: power, ir, slack, placement, routing
   * - r27b
     - ``make final GRADE=1228`` (``build/trial_ir``), before the change
     - both configurations: power, ir, frozen, slack, placement, routing
   * - r27c
     - four strap trials at the grade (``build/ir_e1`` to ``build/ir_e4``)
     - ``dpd_1228.toml``: power, ir, frozen
   * - r27d
     - ``make final GRADE=1228`` (``build/ir_1228``), with the change
     - both configurations: power, ir, frozen, slack; ``dpd_1228.toml``: placement, grid, routing, drc, lvs
   * - r27e
     - ``make final`` (``build/ir_1125``), with the change
     - ``dpd.toml``: power, ir, frozen, slack, placement, routing

Method
------

The power check runs the testbench workload (``test=workload``) on the final netlist at the configuration's
clk_core period, with extracted parasitics, at the typical corner. Each SRAM adds its budget (3.0 mW, or 3.3 mW
at the grade) to its gated clock's Liberty power. The drop check solves each supply at that power with the
supplies held ideal at the 22 M9 pin shapes of the net. ``make ir-map IR_RUN=FOLDER`` then splits the solver's
pin voltages into the SRAM pins, the cells in the SRAM band, the logic and its north rows (the top 7 um of the
die), and prints the worst drop of each 10.8 um bin. All power and drop figures are estimates, because the SRAM
has only a typical view and its power is a budget. The voltage files give one point for each instance, an SRAM
too.

To check the method, release 1.1 was rebuilt from commit c9e6396 (``make start-1.1 THREADS=4``) and judged by its
own configuration. It gave 44.308 mW and 1.9949% (13.96 mV), the figures of r21, with the worst point in the
north rows:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 181 s
   drop/VDD: 1.8009 % (at most 3), 12.6 mV at clkbuf_leaf_244_clk_core (136.62, 94.23)
   drop/VSS: 1.9949 % (at most 3), 14 mV at clkbuf_leaf_209_clk_core (127.98, 94.5)

The mainline layout of r27a, whose RTL now holds the merged guard, gives 44.52 mW and 1.839%. The 0.16 points
between the two come from the layout alone, so a figure from one layout carries that much uncertainty for the
next.

Where the drop is
-----------------

The grade's trial layout (r27b) drew 48.85 mW and 2.016%, over the 2.0% share:

.. code-block:: text

   PASS  power        4 of 4 items passed, 109 s
   PASS  ir           2 of 2 items passed, 174 s
   drop/VDD: 1.8674 % (at most 3), 13.1 mV at u_delay_line.stages[7][12]$_DFF_P_ (104.139, 94.23)
   drop/VSS: 2.0161 % (at most 3), 14.1 mV at u_delay_line.stages[7][20]$_DFF_P_ (103.545, 94.5)

The same layout at 889 ps gave 44.62 mW and 1.846%, so the drop scaled by 1.092, the ratio of the clocks. The
map of VSS, in 0.01% of the supply:

.. code-block:: text

   ir_map: VSS at 0.700 V, 189773 pins
     worst             14.11 mV 2.016% at u_delay_line.stages[7][20]$_DFF_P_ (103.55, 94.50)
     SRAM pins         12.87 mV 1.838% at u_control.g_sram[5].u_weight_ram.u_ram (63.93, 33.22)
     SRAM band cells    2.61 mV 0.373% at FILLER_167_626 (34.94, 46.44)
     north rows        14.11 mV 2.016% at u_delay_line.stages[7][20]$_DFF_P_ (103.55, 94.50)
     y  86.4  126  153  167  168  163  142  165  181  200  202  193  198  193  177
     y  75.6  144  151  157  141  125  125  135  140  136  145  147  162  154  146
     y  64.8  120  143  148  137  123  141  131  148  135  142  141  127  120   97
     y  54.0   96  118  130  158  138  131  119  148  123  124  124  107  103   79
     y  43.2   86   91   88  111   98  117  108   79   87  109  107   98   68   51
     y  32.4    0  104   24   25  101  184   21   21   22  108  106   14   15   16

In every layout measured, release 1.1's included, the worst point lies in the north rows of the logic, not in the
SRAM band. The last M6 pair over the logic lies at y = 88.3 to 89.2 um, about 7 um below the core's north edge,
so the rows above it reach the grid only through the 0.12 um M5 straps, 10.8 um apart. Those rows hold the delay
line, the tap and the output registers, which switch on every cycle.

The SRAMs come second. SRAM 5, the upper SRAM of the third stack, is the worst at 1.84% on VSS. The upper SRAM of
each stack has one VSS strap on M8, and in the third stack that strap meets its M9 strap 8 um east of the SRAM's
centre, the longest such run in the band. M8 is frozen, so the M8 run stays, and the M5 and M6 straps that feed it
are the lever.

Strap trials
------------

Each trial changed ``flow/pdn.tcl`` and the grid settings, and was built and judged at the grade (r27c). The
routing resources are those that global routing reports for M5, M6 and M7, against 481,308, 354,679 and 349,280
before.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD, VSS
     - Worst point
     - Frozen M8, V8, M9
     - M5, M6, M7 resources
   * - before (r27b)
     -
     - 1.867%, 2.016%
     - north rows
     - pass
     -
   * - E1
     - M5, M6 and M7 over the SRAMs at 2.7 um, M6 over the logic at 5.4 um
     - 1.011%, 1.136%
     - logic
     - fail: new V7 cuts
     - -2.3%, -10.2%, -5.9%
   * - E2
     - M5 and M6 over the SRAMs at 2.7 um, M6 over the logic at 5.4 um
     - 1.013%, 1.388%
     - SRAM 5, VSS
     - pass
     - -2.3%, -9.9%, -0.8%
   * - E3
     - M5 and M6 over the SRAMs at 2.7 um, logic M6 pairs moved north by half a pitch
     - 1.387%, 1.523%
     - logic, west edge
     - pass
     - -2.3%, -4.6%, -0.7%
   * - E4
     - M6 over the SRAMs at 2.7 um, logic M6 pairs moved north by half a pitch
     - 1.394%, 1.580%
     - SRAM 5, VSS
     - pass
     - 0, -3.2%, -0.7%

E1 shows why M7 over the SRAMs stays at 5.4 um. A further M7 strap under an M8 strap of its own net gets V7 cuts,
and the frozen check counts them as changes of M8:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 53 s
           fail layer/M8: 2 changes: VDD (via7_8_544_1600_21_7_78_78 new at 8.028 5.304), VSS (via7_8_544_1600_21_7_78_78 new at 6.94 2.104)

E3 is the change taken. It keeps the grade 0.48 points under the share, needs no more M6 over the logic than
before and takes half the M6 tracks that E2 takes. E2 gains a further 0.13 points for another 5% of M6, and
stays available if a later layout needs it. E4 shows that the denser M5 over the SRAMs is worth 0.19 points on
SRAM 5.

The change
----------

.. list-table::
   :header-rows: 1

   * - Setting (``flow/settings.tcl``)
     - Before
     - After
   * - ``sram_strap_pitch``, M5 and M6 straps over the SRAMs
     - 5.4 um
     - 2.7 um
   * - ``logic_m6_north_inset``, from the core's north edge to the centre of the last logic VDD strap on M6
     - (offset 1.0 um from the south edge)
     - 2.24 um
   * - M7 over the SRAMs, M8 and M9
     - unchanged
     - unchanged

``flow/pdn.tcl`` computes the M6 offset of the core grid from the core's height, which puts the last pair at
y = 93.74 to 94.60 um and moves every logic M6 pair 5.4 um north. The M7 straps of the logic now reach that pair.
The grid does not depend on the grade, so the one layout has it at both clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade layout, before (r27b)
     - Grade layout, after (r27d)
     - 1.125 GHz layout, before (r27a)
     - 1.125 GHz layout, after (r27e)
   * - Power at 813.8 ps: total, SRAMs, logic, clock
     - 48.85, 34.35, 10.75, 3.75 mW
     - 48.82, 34.35, 10.72, 3.75 mW
     - not run
     - not run
   * - Static drop at 813.8 ps, VDD and VSS
     - 1.867%, 2.016% (14.1 mV)
     - 1.387%, 1.523% (10.7 mV)
     - not run
     - not run
   * - Power at 889 ps: total, SRAMs, logic, clock
     - 44.62, 31.35, 9.84, 3.44 mW
     - 44.59, 31.35, 9.81, 3.44 mW
     - 44.52, 31.35, 9.76, 3.42 mW
     - 44.48, 31.35, 9.71, 3.42 mW
   * - Static drop at 889 ps, VDD and VSS
     - 1.710%, 1.846% (12.9 mV)
     - 1.269%, 1.394% (9.8 mV)
     - 1.623%, 1.839% (12.9 mV)
     - 1.373%, 1.393% (9.8 mV)
   * - Worst SRAM, VSS, at the layout's own grade
     - 1.838% (SRAM 5)
     - 1.388% (SRAM 5)
     - 1.677% (SRAM 5)
     - 1.266% (SRAM 5)
   * - Worst north row, VSS, at the layout's own grade
     - 2.016%
     - 1.308%
     - 1.839%
     - 1.296%
   * - Frozen ports, pins, pin order, outline, M8, V8, M9
     - 0 changes
     - 0 changes
     - not run
     - 0 changes
   * - Setup at SS, func at 813.8 ps
     - +27.7 ps
     - +22.4 ps
     - not run
     - not run
   * - Setup at SS, func at 889 ps
     - +102.9 ps
     - +97.6 ps
     - +36.3 ps
     - +23.7 ps
   * - Hold at FF, worst of both configurations
     - +9.95 ps
     - +9.88 ps
     - +9.69 ps
     - +9.79 ps
   * - Placed cells, cell area, utilization
     - 25,608, 4,454 um2, 59.9%
     - 25,621, 4,451 um2, 59.9%
     - 25,380, 4,431 um2, 59.8%
     - 25,389, 4,426 um2, 59.7%
   * - Signal wire, vias
     - 188,899 um, 239,690
     - 189,122 um, 237,104
     - 188,420 um, 236,136
     - 187,748 um, 235,711
   * - First global routes short of tracks, final overflow
     - 23,378 tracks, 0
     - 23,591 tracks, 0
     - 20,952 tracks, 0
     - 21,462 tracks, 0
   * - Fullest gcell of global routing
     - 109%, at (66.1, 47.9)
     - 115%, at (66.1, 47.9)
     - 109%, at (71.8, 47.9)
     - 108%, at (59.3, 47.9)
   * - Router markers
     - 0
     - 0
     - 0
     - 0

The SRAM column of the power is the macros' figure, the logic is the sequential and combinational power, and the
clock is the tree. After the change the grade's layout keeps 0.48 points of its 2.0% share at 1.2288 GHz and 0.61
points at 1.125 GHz. The worst point moved from the north rows to the logic at the west edge
(``clkbuf_leaf_63_clk_core`` at 7.67, 78.30 um, VSS), between two M5 straps and two M6 pairs, and the worst SRAM is
still SRAM 5:

.. code-block:: text

   drop/VDD: 1.3869 % (at most 3), 9.71 mV at clkbuf_5_25__f_clk_core (126.414, 90.99)
   drop/VSS: 1.5227 % (at most 3), 10.7 mV at clkbuf_leaf_63_clk_core (7.668, 78.3)

Cost
----

The change takes 2.3% of the M5 and 4.6% of the M6 routing resources, almost all of it over the SRAMs, and 0.7%
of M7, whose straps now run on to the M6 straps at the ends of the SRAMs and at the north edge. Global routing
still ends with no overflow at either grade. The fullest gcell, just north of the third stack, rose from 109% to
115% in the grade's layout, and the die area above 100% from 0.5% to 0.7%. Detailed routing left no marker, and
utilization did not move. Setup at SS fell by 5.3 ps at the grade and by 12.6 ps in the 1.125 GHz layout, both
still met, with other paths of layer 2 now the worst. The grid also changes the placement, and these runs do not
separate that from the tracks that the straps take. Hold at FF did not move.

DRC and LVS
-----------

The grade's layout with the change was streamed (``make gds GRADE=1228 BUILD=build/ir_1228``) and judged by LVS
and by DRC under the default draw and seeds 1 to 3 (``--only drc --seed N``). LVS passed, and the DRC deck found
no judged marker in any window:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 74 s
   PASS  drc          3 of 3 items passed, 416 s
   drc_windows: 76 of 150 windows drawn by 4 seeds, judged markers 0; each window inferred with at least 64% of its small shapes in one square

The draws favour the logic. Of the 75 windows in the south half of the die, which holds the band (y under
48.6 um), 24 were drawn, and of the 45 below y = 29.2 um only 5, so most of the new straps over the SRAMs were not
seen by the deck. The router's checker, which holds the supply wires to the technology LEF's rules too, found no
marker in the whole die. The new V4, V5 and V6 arrays are those of the committed grid, repeated at 2.7 um.

What failed and what was not run
--------------------------------

* Setup in shift mode at SS misses at the grade in both grade layouts, by 21.5 ps before and 22.4 ps after the
  change (``scan_en`` to ``u_control.u_ahb_slave.core_read_data[30]``/SE, 3 endpoints). It does not come from the
  grid and is left to the grade's timing work.
* Only the checks listed above ran. No whole sign-off, no own checks and no hand-off views were run on these
  layouts, which are trials without the grade's timing levers. The frozen check ran against release 1.1's final
  layout rebuilt by ``make start-1.1``.
* DRC ran on the grade's layout with the change under four draws (see *DRC and LVS*), and the 74 windows that
  no draw reached, most of the SRAM band among them, are unchecked. The 1.125 GHz layout with the change (r27e)
  was not run through DRC or LVS.
* Power and drop are estimates: typical-only SRAM view, SRAM power as a budget, ideal supplies at the M9 pins,
  and one node for each instance. Current density is not judged, since the kit gives no limit.
* The inset of 2.24 um suits this outline. A new outline needs the last pair checked again.
