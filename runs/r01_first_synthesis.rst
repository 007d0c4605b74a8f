r01 First synthesis and the choice of H
=======================================

The full RTL was synthesized at the slow corner with H = 4 and again with H = 3, before any layout, from the
working tree that was then committed as the datapath and control units. Both counts include the ten SRAM
instances and the clock gates, and every register is kept by name, so the replicas survive.

.. list-table::
   :header-rows: 1

   * - H
     - Cells
     - Registers
   * - 4
     - 22,873
     - 5,598
   * - 3
     - 18,610
     - 4,645

The requirements set H, within 3 to 4, to the value whose count is nearest 50,000, so H stays at 4. Both counts
lie far below the planned 50,000, because the plan's estimate assumed ordinary multipliers and staging for 640
bits, while the layers use weights stored as Booth digits and leave constant carry-save bits out. No logic is
added to reach a size.

At H = 3 the floorplan script stopped: at 54% utilization the core shrinks until the SRAM channels are 16.3 um
wide, and their rows become too short for well taps. H = 4 gives channels of about 19 um.

After the fanout fix of r03 the counts are 22,696 cells at H = 4 and 18,008 at H = 3 (``make synth H=3
BUILD=build/size_h3``), which leaves the choice unchanged.
