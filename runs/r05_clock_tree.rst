r05 Clock trees
===============

Both trees were built on the placed design of r04 (``make cts``), with clock wires estimated on M5, the SRAM
clock pins on leaf drivers of their own and the skew bounded at 25 ps. The first tree aimed only the register
clock pins at 45 ps. It met that at every register, but the pins one level up did not follow:

.. code-block:: text

   clock: slow clock slew worst 70.9 ps at u_control.u_weight_loader.g_word[2].u_staging.g_slice[5].u_clock_gate.u_icg/CLK, 24 of 5985 pins over 60 ps

Fourteen of these pins hang on one BUFx8 (``clkbuf_leaf_13_clk_core``) that drives five leaf buffers and nine
clock gates of the staging registers, spread over the SRAM band. The other ten were the SRAM clock pins, whose
first leaf drivers were BUFx4 cells left at the clock gate, 67.5 ps at SS on the 25 fF pin.

The second tree scaled the builder's slew aim to every level of the tree (load ratio 0.45), and the SRAM leaf
drivers became BUFx12f cells placed beside each clock pin, outside the halo.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - First tree
     - Second tree
   * - Worst clock pin slew
     - 70.9 ps
     - 48.9 ps
   * - Clock pins over 60 ps
     - 24 of 5985
     - 0 of 6016
   * - clk_core latency
     - 178 to 238 ps
     - 178 to 213 ps
   * - Port register furthest from the mean
     - 6.4 ps
     - 3.8 ps
   * - clk_fab latency
     - 73 to 75 ps
     - 78 to 79 ps

At FF the worst clock pin of the second tree is 31.1 ps. With propagated clocks and the port budgets taken
again from the mean arrival, the tree stage reads -57.0 ps of setup slack at SS (122 endpoints) and -20.8 ps of
hold slack at FF (114 endpoints) before any repair. Most setup misses end at clock-gate enables, which the tree
reaches about 110 ps before the last registers.

Not checked at this stage: routed clock wires and the clocks check of the sign-off run, which r07 covers.
