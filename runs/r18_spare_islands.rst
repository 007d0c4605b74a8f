r18 Spare-cell islands and the frozen check
===========================================

The first layout of release 1.1, at commit 49add4c, from ``make gds start-1.0`` and a whole sign-off run
(``signoff run signoff/dpd.toml -j 6``, not recorded). The floorplan stage placed 36 islands of 16 spare cells,
global placement ran with the SRAM channels closed, and the frozen check compared the ports, pins, pin order and
outline with release 1.0's final layout, rebuilt from commit 7eb76c3.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   figures: cells_added=1054 cells_removed=722 cells_resized=1714 cells_moved=24251 nets_rerouted=28877
   SIGNOFF PASS dpd: 30 passed; not applicable: antenna, rebuilt, levels, faults

Structure, equivalence and LVS needed no entry for the spares. The frozen check's cell figures compare the whole
new placement with release 1.0, so they count every cell that global placement put elsewhere. Only ``ports``,
``pins``, ``pin_order`` and ``outline`` are held, and each has 0 changes.

Channels
--------

In release 1.0 the soft blockages over the SRAM channels did not keep three SRAM enable registers of the core
access out of them. Global placement put ``u_control.u_core_access.sram_enable[4]``, ``[6]`` and ``[2]`` at
y = 24.0, 31.1 and 35.6 um, beside their SRAMs' pins and 11 to 22 um below the channel mouths. An island may not
lie in a channel, so no island could come within 15 um of them. Global placement now runs with a hard blockage
over each channel, and the blockages are removed again after legalization, so that repair can still place
buffers there. No register lies in a channel in this layout.

Islands
-------

``make spares`` on this layout:

.. code-block:: text

   check_spares: 576 spares unchanged in master and place since the floorplan, 0 changed
   check_spares: spares 85.6 um2 of 4476.9 um2 of placed standard cells (fill excluded), 1.91%
   check_spares: flops by clock: {'clk_core': 60, 'clk_fab': 12}
   check_spares:   input stage                7.1 um  u_input_stage.taps[0][7]$_DFFE_PP_ (clk_core) to island 18
   check_spares:   layer 1                    7.5 um  u_layer1.g_neuron[3].u_neuron.u_sum_register.data_out[26]$_DFF_P_ (clk_core) to island 10
   check_spares:   layer 2                    7.4 um  u_layer2.offsets[32]$_DFF_P_ (clk_core) to island 15
   check_spares:   output layer               7.3 um  g_output_neuron[1].u_neuron.bias_offset[14]$_DFF_P_ (clk_core) to island 17
   check_spares:   residual and output        6.3 um  u_output_stage.tap_data[11]$_DFF_P_ (clk_core) to island 35
   check_spares:   weight loader              7.3 um  u_control.u_weight_loader.g_word[8].u_staging.g_slice[3].slice_data[25]$_DFF_P_ (clk_core) to island 08
   check_spares:   AHB slave and crossing     7.4 um  u_control.u_core_access.request_data[3]$_DFFE_PP_ (clk_core) to island 22
   check_spares:   other                      6.6 um  u_reset_tree.reset_copy[1]$_DFF_P_ (clk_core) to island 12
   check_spares: logic area per island 85 to 141 um2, mean 120 um2

The islands at the north-west corner (85 um2) and along the east edge (93 to 95 um2) serve the least logic,
because the pins and the SRAM halo leave part of their grid cells empty.

Timing and clocks
-----------------

The flow met timing with the same stages and settings as release 1.0. The placed design's SS setup was
-25.8 ps against -45.3 ps for release 1.0 (ideal clocks), and the eco stage changed nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r16)
     - r18
   * - Setup, func at SS, TT, FF (sign-off)
     - 31.4, 164.1, 196.2 ps
     - 28.5, 164.0, 197.2 ps
   * - Setup, shift at SS
     - 67.3 ps
     - 65.8 ps
   * - Hold at SS, TT, FF
     - 27.7, 16.8, 9.8 ps
     - 21.8, 15.2, 10.0 ps
   * - clk_core insertion and register skew at SS (flow)
     - 173.3 ps, 21.5 ps over 5,154 registers
     - 180.7 ps, 19.8 ps over 5,214 registers
   * - clk_fab insertion and register skew at SS (flow)
     - 74.9 ps, 5.9 ps over 194 registers
     - 92.8 ps, 3.6 ps over 206 registers
   * - Clock power, total power at TT
     - 3.36 mW, 44.35 mW
     - 3.22 mW, 44.31 mW
   * - Static IR drop
     - 1.85%
     - 1.99% (14.0 mV)
   * - Placed cells, standard-cell area, utilization
     - 24,992, 4,348 um2, 59.1%
     - 25,360, 4,423 um2, 59.7%

The 72 spare flip-flops and 36 spare clock gates on the trees draw 104 uW at TT in sign-off's power workload
(88 uW and 15 uW). The clock power of the whole design still fell by 0.14 mW, because the trees of the new
placement are shorter. The clk_fab tree now reaches the 12 spare flip-flops spread over the middle of the die,
which adds 18 ps of insertion at SS. The AHB port budgets of 1,125 ps leave room for it, and sign-off's port
checks passed.

Scan
----

The spare flip-flops are on no chain. The scan shift check lists them apart (``check_scan: PASS, 8 chains, 5348
flops, 72 spare flops off the chains``), and the new capture test compared 342,272 bits over 64 patterns with no
difference. The mutants check in this run used the default draw only.
