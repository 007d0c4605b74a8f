Integration notes
=================

``dpd`` is delivered as a flat hard macro of 144.72 by 97.20 um with its supplies on M9. It takes one CFR sample
per clk_core cycle on its west edge and sends the predistorted sample out of its east edge 15 cycles later, and
an AHB-Lite slave on clk_fab loads and swaps the weight sets. This is release 1.2, a change order made in the
metal layers alone on the base layers of release 1.1, built from its commit ``ff08407`` by ``make start-1.2``.
All figures below come from run record r21 (the sign-off run of both layouts) unless another run is named. The
mainline holds the same function and prepares release 2.0, which adds the 1.2288 GS/s grade on a new layout with
the same outline, pins and power pins.

Release 1.2
-----------

Release 1.2 adds a release guard to blank, because the PA's protection switch closes one sample late after a
blank. The first sample after the last one that blank zeroes is now zeroed too, so a blank of *n* cycles zeroes
*n* + 1 consecutive samples, and the output returns three edges after blank is sampled low instead of two.
Assertion is unchanged, with the output zero two edges after blank is sampled high. The tap shows every sample
zeroed by the guard with ``tap_valid`` low, its input on ``tap_in_*`` and zero on ``tap_out_*``, as for a
blanked sample. The interface document, section *Blank*, gives the rule.

Nothing else changes for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against release 1.1
   * - Outline, pins, pin layers and order, power grid
     - unchanged (sign-off's frozen check against release 1.1's final layout)
   * - Cells and their places, fill included
     - unchanged; one spare flip-flop and five spare gates of island 35 are now in use
   * - Latency, swaps, AHB-Lite register map, resets
     - unchanged
   * - Port timing, clock insertion and skew, power, IR drop
     - unchanged within the figures given below
   * - Scan
     - chain 5 has one more flip-flop (737) and now inverts, see *Test*
   * - Model
     - the patched model, which adds the guard (see *Model*)

The change takes the spare flip-flop ``spare_island35_flop0`` for the new register and the island's two
inverters, NAND2, NOR2 and AO21 for its terms, and routes 13 nets again on M2 to M5. The specification, sections
*Release guard* and *Layout of release 1.2*, describes it.

Views
-----

You build every view of release 1.2 from a clean checkout with ``make start-1.2``, which checks out its commit
under ``build/release_1.2/``, rebuilds release 1.1's layout there, makes the change order on it and writes the
views. They are written to ``build/release_1.2/build/eco1/views/`` and the GDS to
``build/release_1.2/build/eco1/final/``. In that commit ``make eco1-checks`` compares each view with the others and
with its layout, and ``make signoff`` signs both layouts off.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``build/release_1.2/build/eco1/final/dpd.gds``
     - merged with the kit's cell layouts; the SRAMs are drawn as their LEF pins, because the kit ships no SRAM
       layout
   * - Abstract
     - ``dpd.lef``
     - 243 signal pins on M4 and M5, VDD and VSS on M9, obstructions on M1 to M9 with one routing pitch kept clear
       round each signal pin
   * - Timing, functional mode
     - ``dpd_ss.lib``, ``dpd_ff.lib``
     - written one corner at a time, with ``scan_en`` at 0, without the port driving cell
   * - Timing, shift mode
     - ``dpd_shift_ss.lib``, ``dpd_shift_ff.lib``
     - arcs of ``scan_in``, ``scan_out`` and ``scan_en`` at the 10 ns shift clocks
   * - Netlist and parasitics
     - ``dpd.v``, ``dpd.spef``
     - final routed netlist with scan stitched
   * - Constraints
     - ``dpd_func.sdc``, ``dpd_shift.sdc``
     - both modes as the block was signed off
   * - Model
     - ``model/dpd_model.py``, the same file as release 1.2's patched model
     - bit-exact model of samples, swaps, blank with its guard and the AHB write responses

The view check confirms that the abstract's outline, pins and obstructions agree with the DEF and the GDS, that
both modes' models carry every port of the netlist with SS slower than FF, that the shift models have arcs on
every scan port, and that both constraint files carry every port's delays. ``make views-check-fault`` shows it
failing on broken copies.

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
and the models were read at 20 ps. Inside the block the clock slew stays under 60 ps at SS (46.6 ps worst).

.. list-table:: Clock insertion delay from the clock pin to the registers, flow's clock report of r21
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Range, registers and SRAM pins
     - Register skew
   * - clk_core
     - SS
     - 180.7 ps
     - 169.8 to 206.1 ps
     - 19.8 ps
   * - clk_core
     - FF
     - 107.0 ps
     - 98.8 to 121.4 ps
     - 12.5 ps
   * - clk_fab
     - SS
     - 92.8 ps
     - 91.1 to 94.7 ps
     - 3.6 ps
   * - clk_fab
     - FF
     - 55.1 ps
     - 53.7 to 56.9 ps
     - 3.2 ps

Sign-off read 19.2 ps of skew between launch and capture registers and 18.9 ps of clock slew at TT. Balance your
clock tree to the mean insertion delay of the corner that you time, because the port registers sit within
10.5 ps of it (sign-off's port skew). The clk_fab insertion is 18 ps longer than in release 1.0, because that tree
now also reaches the spare flip-flops of 12 islands in the middle of the die.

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
     - 16 clk_core cycles
     - *R* + 2 after the first edge *R* that samples it high
   * - ``rst_fab_n``
     - 4 clk_fab cycles
     - *F* + 2 after the first edge *F* that samples it high

The order is free. After a core reset, or at power-up, software must clear ``STATUS.CORE_RESET`` before the
first swap command, and the block passes samples unchanged until the first swap takes effect.

Port timing
-----------

The block meets the specification's port budgets, counted from the mean clock arrival at its registers: 356 ps
input delay on the west edge, 578 ps on the east edge, 400 ps output delay on the tap and 1,125 ps on the AHB
port, at 889 ps and 2.5 ns. ``make port-timing`` reads the models and sets them against those budgets. The
figures count from the clock edge at the block's clock pin, so they include the insertion delay above.

.. list-table:: Worst port timing of the release 1.2 models of r21, in ps
   :header-rows: 1

   * - Ports
     - Clock
     - Setup at SS
     - Hold at FF
     - Clock-to-output, max at SS
     - Clock-to-output, min at FF
     - Smallest margin to the budget
   * - ``cfr_*``
     - clk_core
     - 26.5
     - 67.0
     -
     -
     - 32.0 (hold)
   * - ``dac_blank``
     - clk_core
     - -11.2
     - 63.4
     -
     -
     - 35.6 (hold)
   * - ``dac_*``
     - clk_core
     -
     -
     - 345.0
     - 163.9
     - 48.9 (hold)
   * - ``tap_*``
     - clk_core
     -
     -
     - 383.6
     - 163.5
     - 48.5 (hold)
   * - ``ahb_*`` inputs
     - clk_fab
     - 497.4
     - 18.6
     -
     -
     - 28.5 (hold)
   * - ``ahb_*`` outputs
     - clk_fab
     -
     -
     - 488.9
     - 121.8
     - 58.7 (hold)

The clock-to-output arcs carry no derate, so apply your own cell derate to them once. The inputs' setup and hold
checks already carry the block's 5% derate. ``ahb_htrans[0]`` has no check, because the slave does not read it.

The latency from the edge that captures ``cfr_*`` to the edge that launches ``dac_*`` is 15 clk_core cycles in
every mode and corner, the same in the RTL and both netlists. The tap shows each input sample and the output sent
for it one cycle after the DAC port (interface document, *Capture tap*).

Power
-----

The block draws 44.3 mW at the typical corner on the testbench workload, of which 31.3 mW is the SRAMs: their
gated clocks and the budget of 3 mW for each. That figure is an estimate, because the SRAM has only a typical
timing and power view. Static IR drop inside the block is 1.99% (14.0 mV) with the supplies held ideal at its M9
pins, so leave at least 1.0% of the 3% budget for the grid above it.

Release 2.0 will run at 1.2288 GHz as well. On its trial layout the block draws 48.7 mW on the workload run at
813.8 ps, of which 34.4 mW is the SRAMs at a budget of 3.3 mW each, and the static drop is 1.55% (10.8 mV) at
1.2288 GHz and 1.41% at 1.125 GHz, after denser M5 and M6 straps over the SRAM band (run record r28). The block
therefore keeps within its 2.0% share at both clocks, and the 1.0% for the grid above it stands whichever clock
the chip runs. These figures are estimates from a trial layout, not from the signed-off layout of release 2.0.

Test
----

Hold ``scan_en`` low in functional mode. In shift mode both clocks run at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - From ``scan_in`` to ``scan_out``
   * - 0 to 2, 4
     - clk_core
     - 736 each
     - not inverting
   * - 3, 5, 6
     - clk_core
     - 737 each
     - inverting
   * - 7
     - clk_fab
     - 194
     - not inverting

The scan flip-flops have only an inverted output, so a chain with an odd number of them inverts. In release 1.2
chain 5 holds the new register ``guard`` after ``u_output_stage.held_q[15]``, at position 716 from ``scan_in[5]``,
so it is one flip-flop longer than in release 1.1 and inverts. Release 1.2's commit holds this table as
``eco/scan_chains.txt``, and its scan check compares the chains traced in the final netlist with it. ``scan_en``
reaches 5,483 scan and clock-gate test enables through a buffer tree. It is timed in shift against both clocks
with a 356 ps input delay: at SS it arrives at most 757.5 ps after the clk_core edge at the pin, with at most
99.0 ps of slew (flow's shift report). Switch it between the last shift and the capture edge with at least one
shift period to settle.

Spare cells
-----------

From release 1.1 the base layers hold 576 spare cells for changes in the metal layers alone. They stand in 36
islands of 16 cells, on a grid of 9 columns by 4 rows over the logic north of the SRAM band, 15.84 um apart east
to west and 12.40 um apart north to south. Every register lies within 7.5 um of an island. None lies in the
SRAM band or its channels. The outline, the ports and every pin's layer, place and order are those of release
1.0, which sign-off's frozen check holds against release 1.0's final layout. The timing figures of the models
follow the new placement.

Each island holds two ``SDFHx1_ASAP7_75t_R`` flip-flops, an ``ICGx1`` clock gate, two ``INVx2``, a ``BUFx4``, a
``FAx1``, an ``XOR2x2``, an ``XNOR2x2``, a ``NAND2x1``, a ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, an
``AO21x1``, a ``TIELOx1`` and a ``TIEHIx1``. Their instance names are ``spare_islandNN_KIND`` (for example
``spare_island17_flop0``). Every input is tied low by the island's TIELO cell on net ``spare_islandNN_low``,
the outputs are open, and no spare drives a pin of the design. The flip-flops' clock pins are on the clock
trees. Both are on clk_core, except that the second one (``flop1``) is on clk_fab in the 12 islands near the AHB
slave. They are on no scan chain. The clock gates' clock pins are on clk_core, with the enable and the test
enable tied low. The specification's floorplan section gives the reason for each kind and how a spare is taken
into use and scanned. The spares draw about 0.10 mW of clock power at TT.

Release 1.2 uses six of them, all in island 35 beside the output stage: ``spare_island35_flop0`` holds the new
register ``guard`` and sits on chain 5, and ``inv0``, ``inv1``, ``nand2``, ``nor2`` and ``ao21`` of the same island
build its terms. ``build/eco1/final/spares_used.csv`` of its build lists each with its function and pins. The other
570 spares are unchanged, tied and open.

AHB-Lite
--------

The slave is a 32-bit AHB-Lite slave on clk_fab with no HBURST, HPROT or HMASTLOCK. Word transfers to local
registers complete with no wait state, accesses that need the core add 5 to 8 at either grade, set by the access,
the two clock periods and their phase (interface document, *Wait states*), and errors take the usual two cycles.
``ahb_hreadyout`` and ``ahb_hresp`` come straight from registers. The interface document gives the register map,
every response and the outcome of every collision.

Model
-----

The bit-exact model of release 1.2 is ``model/dpd_model.py``, and it predicts the ports from an event file:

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
  not see inside it. The sign-off DRC draws 36 of the die's 150 windows a run. Under 54 seeds it drew 129
  windows, with no marker outside the stock rule classes, and 21 windows inside the SRAM band were drawn by
  none (run record r20).
* The change order of release 1.2 was checked by sign-off's DRC on 91 of the 150 windows under 7 seeds, every
  window that its rerouted nets cross among them, with no marker outside the stock rule classes (run record r21).
* The abstract was tried in a trial top only for signal routing. Connecting the supplies at a top was not tried.
* The model comparison runs the RTL, not the netlists, and its event format has no resets or reads.
* The scan capture test simulates without delays against the synthesized netlist, so it checks the logic of
  the capture edge, not its timing.
