Integration notes
=================

``dpd`` is delivered as a flat hard macro of 144.72 by 97.20 um with its supplies on M9. It takes one CFR sample
per clk_core cycle on its west edge and sends the predistorted sample out of its east edge 15 cycles later, and
an AHB-Lite slave on clk_fab loads and swaps the weight sets. This is release 2.2: one layout that serves two
speed grades, 1.125 GS/s (clk_core at 889 ps) and 1.2288 GS/s (clk_core at 813.8 ps), with the function of
release 1.2 and the outline, pins, pin order and M8 and M9 power mesh of release 1.1. It drops into either chip's
floorplan in place of releases 1.2, 2.0 and 2.1. All figures below come from run record r36 (the release run of
this layout at both clocks) unless another run is named. Power and IR figures are estimates, because the SRAM
has only a typical view.

Speed grades
------------

Choose the grade by the clk_core period that your chip runs, and take that grade's timing views and constraints.
Everything not in the table is the same in both grades.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GS/s
     - 1.2288 GS/s
   * - clk_core period at SS
     - 889 ps
     - 813.8 ps
   * - Setup slack at SS, functional and shift mode
     - +104.7 and +121.2 ps
     - +29.5 and +46.0 ps
   * - Hold slack at FF
     - +9.7 ps
     - +9.7 ps
   * - West input delay (``cfr_*``, ``rst_core_n``)
     - 356 ps
     - 356 ps
   * - East budget (``dac_*``, ``dac_blank``)
     - 578 ps
     - 529 ps
   * - Tap output delay
     - 400 ps
     - 400 ps
   * - AHB-Lite input and output delay, clk_fab at 2.5 ns
     - 1,125 ps
     - 1,125 ps
   * - Latency, ``cfr_*`` capture to ``dac_*`` launch
     - 15 cycles, 13.335 ns
     - 15 cycles, 12.207 ns
   * - Wait states of an access that needs the core (see *AHB-Lite*)
     - 5 to 8
     - 5 to 7
   * - Power at TT on the workload, SRAMs included (estimate)
     - 44.4 mW (SRAMs 31.3 mW)
     - 48.6 mW (SRAMs 34.4 mW)
   * - Static IR drop inside the block (estimate)
     - 1.31% (9.2 mV)
     - 1.43% (10.0 mV)
   * - Timing views
     - ``dpd_ss.lib``, ``dpd_ff.lib``, ``dpd_shift_ss.lib``, ``dpd_shift_ff.lib``
     - ``dpd_1228_ss.lib``, ``dpd_1228_ff.lib``, ``dpd_1228_shift_ss.lib``, ``dpd_1228_shift_ff.lib``
   * - Constraints
     - ``dpd_func.sdc``, ``dpd_shift.sdc``
     - ``dpd_1228_func.sdc``, ``dpd_1228_shift.sdc``

The block keeps its static drop within the 2.0% of the 3% budget that these notes leave it at both clocks, so
leave at least 1.0% for the grid above it whichever grade you run.

Release 2.2 against earlier releases
------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Against releases 2.0 and 2.1
     - Against release 1.2
   * - Outline, pins, pin layers and order, M8 and M9 power mesh
     - unchanged (sign-off's frozen check against release 1.1's final layout)
     - unchanged
   * - Function, latency, swaps, AHB-Lite register map, blank and its release guard
     - unchanged
     - unchanged
   * - clk_fab reset
     - a transfer taken at the first clk_fab edge that samples ``rst_fab_n`` low, or at the edge after it, now
       has no effect; before, the core could do it with the write data that the master drives in its reset
     - the same change
   * - Minimum core reset
     - 16 clk_core cycles and at least two clk_fab cycles, which matters only where 16 clk_core cycles are
       shorter than two clk_fab cycles
     - the same
   * - Cells and their places, M1 to M7
     - new: the base layers are built anew from the mended RTL with the same flow and settings
     - new
   * - Power straps under M8
     - unchanged
     - M5 and M6 at 2.7 um over the SRAM band, and the logic's last M6 pair 2.24 um inside the north edge
   * - Port timing, clock insertion, power, IR drop
     - the figures below
     - the figures below
   * - Scan
     - the same chain lengths, with other flip-flops on them, see *Test*
     - new chains; the guard register is an ordinary scan flip-flop
   * - Spare cells
     - 576, all unused, on the same grid of islands
     - 576, all unused
   * - Model
     - unchanged (``model/dpd_model.py``)
     - equals release 1.2's patched model

Release 1.2 stays buildable from its commit ``ff08407`` by ``make start-1.2``, which writes its views to
``build/release_1.2/build/eco1/views/``.

Views
-----

``make views`` writes every view of the release into ``build/flow/views/`` from the layout that ``make signoff``
builds. The layout, abstract, netlist and parasitics serve both grades. The timing models and constraints come
in one set for each grade, and each model was written in a session of its own, one corner loaded, so that the
fast model carries the fast clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``dpd.gds``
     - merged with the kit's cell layouts; the SRAMs are drawn as their LEF pins, because the kit ships no SRAM
       layout
   * - Abstract
     - ``dpd.lef``
     - 243 signal pins on M4 and M5, VDD and VSS on M9, obstructions on M1 to M9 with one routing pitch kept clear
       round each signal pin
   * - Netlist and parasitics
     - ``dpd.v``, ``dpd.spef``
     - final routed netlist with scan stitched
   * - Timing, functional mode, 1.125 GS/s
     - ``dpd_ss.lib``, ``dpd_ff.lib``
     - ``scan_en`` at 0, written without the port driving cell
   * - Timing, shift mode, 1.125 GS/s
     - ``dpd_shift_ss.lib``, ``dpd_shift_ff.lib``
     - arcs of ``scan_in``, ``scan_out`` and ``scan_en`` at the 10 ns shift clocks
   * - Constraints, 1.125 GS/s
     - ``dpd_func.sdc``, ``dpd_shift.sdc``
     - both modes as the block was signed off at 889 ps
   * - Timing, 1.2288 GS/s
     - ``dpd_1228_ss.lib``, ``dpd_1228_ff.lib``, ``dpd_1228_shift_ss.lib``, ``dpd_1228_shift_ff.lib``
     - as above, timed against the grade's constraints
   * - Constraints, 1.2288 GS/s
     - ``dpd_1228_func.sdc``, ``dpd_1228_shift.sdc``
     - both modes as the block was signed off at 813.8 ps
   * - Model
     - ``model/dpd_model.py``
     - bit-exact model of samples, swaps, blank with its guard and the AHB write responses

Both grades' models have the same arcs and delays, because they describe one netlist. They differ in their
library names, and the grade shows in the constraints: the period, the east budget and the crossing bound.
``make views-check`` confirms, for each grade, that the abstract's outline, pins and obstructions agree with the
DEF and the GDS, that the netlist and parasitics are the layout's, that both modes' models carry every port with
SS slower than FF and a minimum period within the grade's, and that both constraint files carry the grade's
periods, port delays and crossing bounds. ``make views-check-fault`` shows it failing on broken copies at each
grade and on a 1.2288 GS/s set given the views of the other grade.

Outline and pins
----------------

.. image:: images/dpd_abstract.png
   :width: 520
   :alt: Abstract of dpd with its pins by edge

Place the macro with its long side east-west. The south edge has no pins, because the SRAM band lies along it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - West
     - M4
     - ``clk_core``, ``rst_core_n``, ``cfr_valid``, ``cfr_i``, ``cfr_q`` (35)
     - y 47.2 to 95.4 um, clock in the middle of the group
   * - East
     - M4
     - ``dac_valid``, ``dac_i``, ``dac_q``, ``dac_blank`` (34)
     - y 47.2 to 95.4 um
   * - North, west part
     - M5
     - ``clk_fab``, ``rst_fab_n``, the AHB-Lite port, ``scan_en``, ``scan_in``, ``scan_out`` (109)
     - 0.05 to 0.48 of the width
   * - North, east part
     - M5
     - ``tap_valid``, then ``tap_in`` and ``tap_out`` interleaved bit by bit (65)
     - 0.78 to 0.97 of the width

Signals inside the block route on M2 to M7. M8 and M9 carry the power mesh, so you can route over the block only
where its straps leave room. The supplies are the M9 straps of the mesh, 22 shapes each for VDD and VSS at a
21.6 um pitch. Connect them from the top's grid at as many straps as you can.

Clocks
------

The clocks are asynchronous, and no port's timing crosses from one to the other. Drive each clock pin with a
slew near 20 ps: the block was signed off with a ``BUFx4_ASAP7_75t_L`` on every port (about 16 ps at the pin),
and the models were read at 20 ps. Inside the block the clock slew stays under 60 ps at SS (54.1 ps worst).

.. list-table:: Clock insertion delay from the clock pin to the registers, flow's clock report of the release layout
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Range, registers and SRAM pins
     - Register skew
   * - clk_core
     - SS
     - 197.5 ps
     - 187.1 to 219.9 ps
     - 18.6 ps
   * - clk_core
     - FF
     - 115.3 ps
     - 109.1 to 127.1 ps
     - 10.9 ps
   * - clk_fab
     - SS
     - 93.6 ps
     - 92.4 to 95.4 ps
     - 3.0 ps
   * - clk_fab
     - FF
     - 55.7 ps
     - 54.5 to 57.3 ps
     - 2.7 ps

Sign-off read 19.5 ps of skew between launch and capture registers and 19.2 ps of clock slew at TT. Balance your
clock tree to the mean insertion delay of the corner that you time. Every register on a port path is clocked
within 10.5 ps of that mean, at both corners, in both modes and at both grades (7.7 ps at most, ``make
clock-checks``), and sign-off read 10.0 ps of port skew.

Resets
------

Both resets are synchronous and active low, and each acts on its own clock domain alone (interface document,
*Resets*). Keep the clock running during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First edge that accepts a transfer
   * - ``rst_core_n``
     - 16 clk_core cycles and at least two clk_fab cycles
     - *R* + 2 after the first edge *R* that samples it high
   * - ``rst_fab_n``
     - 4 clk_fab cycles
     - *F* + 2 after the first edge *F* that samples it high

The order is free. After a core reset, or at power-up, software must clear ``STATUS.CORE_RESET`` before the
first swap command, and the block passes samples unchanged until the first swap takes effect.

Port timing
-----------

The block meets each grade's port budgets, counted from the mean clock arrival at its registers. ``make
port-timing`` reads each grade's models and sets them against that grade's constraints. The figures count from
the clock edge at the block's clock pin, so they include the insertion delay above. The models are the same in
both grades, so only the margins of the clk_core ports differ.

.. list-table:: Worst port timing of the release 2.2 models, in ps
   :header-rows: 1

   * - Ports
     - Clock
     - Setup at SS
     - Hold at FF
     - Clock-to-output, max at SS
     - Clock-to-output, min at FF
     - Smallest margin, 1.125 GS/s
     - Smallest margin, 1.2288 GS/s
   * - ``cfr_*``
     - clk_core
     - 30.0
     - 63.6
     -
     -
     - 37.0 (hold)
     - 37.0 (hold)
   * - ``dac_blank``
     - clk_core
     - -15.8
     - 65.1
     -
     -
     - 35.5 (hold)
     - 35.5 (hold)
   * - ``dac_*``
     - clk_core
     -
     -
     - 323.7
     - 155.3
     - 38.7 (hold)
     - 38.7 (hold)
   * - ``tap_*``
     - clk_core
     -
     -
     - 364.4
     - 158.0
     - 41.4 (hold)
     - 41.4 (hold)
   * - ``ahb_*`` inputs
     - clk_fab
     - 479.4
     - 19.3
     -
     -
     - 26.6 (hold)
     - 26.6 (hold)
   * - ``ahb_*`` outputs
     - clk_fab
     -
     -
     - 493.5
     - 123.0
     - 61.1 (hold)
     - 61.1 (hold)

The smallest setup margins are on ``dac_blank``: 114.8 ps at 1.125 GS/s and 88.6 ps at 1.2288 GS/s. The
clock-to-output arcs carry no derate, so apply your own cell derate to them once. The inputs' setup and hold
checks already carry the block's 5% derate. ``ahb_htrans[0]`` has no check, because the slave does not read it.

The latency from the edge that captures ``cfr_*`` to the edge that launches ``dac_*`` is 15 clk_core cycles in
every mode and corner, the same in the RTL and both netlists, which is 13.335 ns at 889 ps and 12.207 ns at
813.8 ps (``make latency``). The tap shows each input sample and the output sent for it one cycle after the DAC
port (interface document, *Capture tap*).

Power
-----

On the testbench workload, run at each grade's clk_core period, the block draws at the typical corner:

.. list-table::
   :header-rows: 1

   * - Grade
     - Total
     - SRAMs
     - Leakage
     - Static IR drop, worst rail
   * - 1.125 GS/s
     - 44.4 mW
     - 31.3 mW (3 mW budget each)
     - 1.31 mW
     - 1.31% (9.2 mV)
   * - 1.2288 GS/s
     - 48.6 mW
     - 34.4 mW (3.3 mW budget each)
     - 1.31 mW
     - 1.43% (10.0 mV)

These figures are estimates, because the SRAM has only a typical timing and power view. The drop is read with the
supplies held ideal at the block's M9 pins, and its worst point is in the north-west logic rows. The block keeps
within its 2.0% share at both clocks, so leave at least 1.0% of the 3% budget for the grid above it.

Test
----

Hold ``scan_en`` low in functional mode. In shift mode both clocks run at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - From ``scan_in`` to ``scan_out``
   * - 0, 1, 3, 5
     - clk_core
     - 736 each
     - not inverting
   * - 2, 4, 6
     - clk_core
     - 737 each
     - inverting
   * - 7
     - clk_fab
     - 194
     - not inverting

The scan flip-flops have only an inverted output, so a chain with an odd number of them inverts. ``make scan``
traces the chains in the final netlist and shifts a pattern through each. ``scan_en`` reaches 5,483 scan and
clock-gate test enables through a buffer tree. It is timed in shift against both clocks with a 356 ps input
delay: at SS it arrives at most 775.4 ps after the clk_core edge at the pin, with at most 103.9 ps of slew (flow's
shift report). Switch it between the last shift and the capture edge with at least one shift period to settle.

Spare cells
-----------

The base layers hold 576 spare cells for changes in the metal layers alone. They stand in 36 islands of 16 cells,
on a grid of 9 columns by 4 rows over the logic north of the SRAM band, 15.84 um apart east to west and 12.40 um
apart north to south. None lies in the SRAM band or its channels. Release 2.2 uses none of them.

Each island holds two ``SDFHx1_ASAP7_75t_R`` flip-flops, an ``ICGx1`` clock gate, two ``INVx2``, a ``BUFx4``, a
``FAx1``, an ``XOR2x2``, an ``XNOR2x2``, a ``NAND2x1``, a ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, an
``AO21x1``, a ``TIELOx1`` and a ``TIEHIx1``. Their instance names are ``spare_islandNN_KIND`` (for example
``spare_island17_flop0``). Every input is tied low by the island's TIELO cell on net ``spare_islandNN_low``,
the outputs are open, and no spare drives a pin of the design. The flip-flops' clock pins are on the clock
trees. Both are on clk_core, except that the second one (``flop1``) is on clk_fab in the 12 islands near the AHB
slave. They are on no scan chain. The clock gates' clock pins are on clk_core, with the enable and the test
enable tied low. The specification's floorplan section gives the reason for each kind and how a spare is taken
into use and scanned.

AHB-Lite
--------

The slave is a 32-bit AHB-Lite slave on clk_fab with no HBURST, HPROT or HMASTLOCK. Word transfers to local
registers complete with no wait state, and errors take the usual two cycles. Accesses that need the core wait for
it, and their count follows the two clock periods and their phase (interface document, *Wait states*):

.. list-table:: Wait states with clk_fab at 2.5 ns
   :header-rows: 1

   * - Access
     - 1.125 GS/s
     - 1.2288 GS/s
   * - Activation register write, OKAY
     - 5
     - 5
   * - ``SWAP_STATUS``, ``SAMPLE_INDEX`` and activation register reads, accepted ``SWAP_CMD``, SRAM window write
       of the high half
     - 5 to 6
     - 5
   * - SRAM window read
     - 6
     - 5 to 6
   * - ERROR from the core
     - 6
     - 6
   * - Any of these with its address phase in the cycle in which another core access completes
     - 1 to 2 more, a window read 7 to 8
     - 1 more, a window read 6 to 7
   * - ERROR because a core reset is seen while the access waits
     - 2 to 7
     - 2 to 7

``ahb_hreadyout`` and ``ahb_hresp`` come straight from registers. The interface document gives the register map,
every response and the outcome of every collision.

Model
-----

The bit-exact model is ``model/dpd_model.py``, and it predicts the ports from an event file:

.. code-block:: sh

   python3 model/dpd_model.py run EVENTS --out OUTPUT

An event file has one event a line: ``sample I Q`` for a clk_core cycle with a valid input sample, ``gap N`` for N
cycles without one, ``blank 0`` or ``blank 1`` for the level of ``dac_blank``, and ``write 0xADDRESS 0xDATA``
for an AHB-Lite write. Cycle 0 follows both resets, and the file clears ``CORE_RESET`` before its first swap.
Because the bus is asynchronous to the sample clock, each write gets a window of cycles in which the core may act
on it. The model refuses a file whose result would depend on where in that window the core acts, and writes each
window into the output. The output gives every write's response, the cycles at which each accepted swap's target
sample is captured, launched on ``dac_*`` (15 cycles later) and shown on ``tap_*`` (16 cycles later), and all
DAC and tap port values for every clk_core cycle. ``python3 model/dpd_model.py run --help`` gives the full
rules. ``make model-agreement`` runs the committed cases through the model and the RTL and compares 7,991 cycles
and 168 write responses, which agree, with 24 samples blanked, 2 of them by the guard. Release 1.1's model
differs from it on exactly those two guard samples and their taps.

What was not checked
--------------------

* The SRAM has no layout and only a typical view, so SRAM timing, power and IR drop are estimates, and DRC does
  not see inside it.
* The sign-off DRC draws 36 of the die's 150 windows a run. Over 30 runs it drew 129 windows of this layout,
  with no marker outside the stock rule classes, and 21 windows in the five southern rows, which hold the SRAM
  stacks, were drawn by none: 17 of them overlap an SRAM, and 4 lie in the SRAM channels (run record r36).
* The abstract was tried in a trial top only for signal routing, in release 1.1. Connecting the supplies at a top
  was not tried.
* The model comparison runs the RTL, not the netlists, and its event format has no resets or reads.
* The scan capture test simulates without delays against the synthesized netlist, so it checks the logic of
  the capture edge, not its timing.
