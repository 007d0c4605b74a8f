Integration notes
=================

``dpd`` is delivered as a flat hard macro of 144.72 by 97.20 um with its supplies on M9. You build every view from
a clean checkout with ``make signoff`` (which also signs the block off) followed by ``make views``. The views are
written to ``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``build/flow/final/dpd.gds``
     - merged with the kit's cell layouts; the SRAMs are drawn as their LEF pins, because the kit ships no SRAM layout
   * - Abstract
     - ``dpd.lef``
     - 243 signal pins on M4 and M5, VDD and VSS on M9, obstructions on M1 to M9
   * - Timing at SS and FF
     - ``dpd_ss.lib``, ``dpd_ff.lib``
     - written one corner at a time, without derate and without the port driving cell
   * - Netlist and parasitics
     - ``dpd.v``, ``dpd.spef``
     - final routed netlist with scan stitched
   * - Constraints
     - ``dpd_func.sdc``
     - the functional mode as the block was signed off, for timing with the netlist only
   * - Model
     - ``model/dpd_model.py``
     - bit-exact model of samples, swaps, blank and the AHB-visible state

Placement and pins
------------------

Place the macro with its long side east-west. The CFR input and ``clk_core`` enter on the west edge, the DAC port
and ``dac_blank`` leave on the east edge, and the tap, the AHB-Lite slave, ``clk_fab``, ``rst_fab_n`` and the scan
ports sit on the north edge. The south edge has no pins because the SRAM band lies along it. Signals route on M1
to M7 only, so you can route over the block on M8 and M9 only where the power straps leave room.

Clocks and timing
-----------------

The port budgets that the block meets are those of the specification: 356 ps input delay on the west edge, 578 ps
on the east edge, 400 ps output delay on the tap and 1,125 ps on the AHB port, all counted from the mean clock
arrival at the block's registers. The insertion delay of clk_core inside the block is about 195 ps and its skew
about 28 ps (sign-off of run record r10). The two clocks are asynchronous, and no port's timing crosses from one
to the other. Apply your own 5% derate to the timing models, because they carry none. Fast-corner hold inside
the block has 5.2 ps of margin.

Power
-----

The block draws about 44 mW at the typical corner on the testbench workload, of which 30 mW is the budget of
3 mW for each SRAM (an estimate, because the SRAM has only a typical view). Static IR drop inside the block is
1.84% with the supplies held ideal at its M9 pins, so leave at least 1.16% of the 3% budget for the grid above it.

Test
----

Hold ``scan_en`` low in functional mode. In shift mode both clocks run at 100 MHz, chains 0 to 6 (736 or 737
flip-flops each) run on clk_core and chain 7 (218 flip-flops) on clk_fab. Chains 3 and 6 invert from input to
output, because they hold an odd number of flip-flops that have only inverted outputs.
