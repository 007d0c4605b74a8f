r11 Scan enable timed in shift, its own tree, and a timing ECO on the routed layout
===================================================================================

Three faults of the r10 sign-off were found in its reports.

``scan_en`` was held by case analysis in both modes, so no mode timed its tree to the 5,372 scan-enable pins and
the test enables of the 134 clock gates. Read in ``shift`` with the enable free, the r10 layout showed what repair
had built: a chain of seven buffers from the port, up to 64 loads on a buffer, 1,647 ps from the ``clk_core``
edge to the last enable pin and 210 ps of slew at SS.

.. code-block:: text

   scan_en: slow slew worst 209.6 ps at u_layer1.activation_copy[1][23]$_DFF_P_/SE, 5506 pins
   scan_en: slow clk_core arrival worst 1646.9 ps at u_layer2.g_neuron[0]...data_out[4]$_DFF_P_/SE

The finishing stage read the constraints before it read the extracted parasitics. The port budgets take their
reference register from the clock arrivals when the constraints are read, so the flow timed the input ports
against a register picked on unextracted wires. It reported 10.4 ps of hold at FF where sign-off found 5.2 ps at
``u_input_stage.sample_copy[1][21]`` from ``cfr_q[5]``. Read in the right order on the same layout, the flow gives
5.6 ps, and the rest is the difference between the two extractions (0.5 ps).

Nothing repaired timing on the extracted layout, so a real miss there would have reached sign-off.

Fixes
-----

* ``func`` holds ``scan_en`` at 0 and ``shift`` times it against both clocks. The layout's stage for detailed
  placement takes timing-driven placement's 8 buffers and inverters off the enable and builds its own tree:
  256 leaves of at most 32 pins and 16 branches, split by location, and a root at the port.
* A new ``eco`` stage after detailed routing extracts the layout, reads the constraints after the parasitics,
  repairs setup and hold with the flow's margins (5 and 10 ps), legalizes only the new and resized cells and
  routes the changed nets again. The finishing stage reads the constraints after extraction too.
* The first sign-off of this layout failed one item, because the two exceptions that the first version of the
  ``shift`` constraints put on the enable's cross pairs were false paths, which remove the crossing bound:

  .. code-block:: text

     FAIL  constrained  18 of 19 items passed, 221 s
       fail crossings/shift: clk_core to clk_fab: no bound on the paths to u_control.u_ahb_slave.core_read_data[0]$_DFFE_PP_/SE ...

  A bound of one shift period in their place broke the specification's longest ``set_max_delay`` of 889 ps.
  The enable now has the ``clk_core`` budget of 356 ps against both clocks, so that its arrival at the other
  clock's registers meets the 889 ps crossing bound with no exception of its own. ``signoff run --only
  constrained,exceptions,sdc,slack,electrical`` then passed on the same layout.

Results
-------

The eco stage had little left to do: 0 cells added, 1 resized, 2 nets routed again. The flow's extracted
figures now agree with sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Setup, func at SS: flow, sign-off
     - 21.0 ps, 28.9 ps
     - 27.7 ps, 35.0 ps
   * - Hold at FF: flow, sign-off
     - 10.4 ps, 5.2 ps
     - 10.1 ps, 9.9 ps
   * - Setup, shift at SS (sign-off)
     - 548.1 ps, scan enable not timed
     - 544.1 ps, scan enable timed
   * - Scan enable at SS: worst slew, arrival after the ``clk_core`` edge
     - 209.6 ps, 1,647 ps
     - 99.6 ps, 759 ps
   * - Static IR drop
     - 1.84%
     - 1.68%
   * - Power at the typical corner
     - 44.0 mW
     - 44.0 mW
   * - Synthesized and placed cells
     - 22,784, 25,269
     - 22,784, 25,413

Every other check of the whole sign-off passed. The layout of this run still has the r10 floorplan, with layer-2
logic in the SRAM channels, which r12 changes.
