r03 Fanout replicas
===================

The register-fanout script (``scripts/check_fanout.py``) counts, for every clk_core register, the pins that its
output reaches through buffers and inverters. On the committed RTL of the datapath and control units it failed
with seven registers over 23 loads:

.. list-table::
   :header-rows: 1

   * - Register
     - Before
     - After
     - Fix
   * - ``u_input_stage.valid_copy[2]`` to ``[5]``
     - 29 to 30
     - 10 to 15
     - each copy enables 5 tap bits, not 10 (12 copies)
   * - ``u_input_stage.valid``
     - 26
     - 1
     - the power history has its own pair of valid copies
   * - ``u_control.u_core_access.request_address[0]``
     - 28
     - 7
     - the read select decodes from a copy of the address
   * - ``u_control.u_core_access.request_address[8]``
     - 24
     - 7
     - the same copy

Each enable that a valid copy drives feeds a multiplexer of two arms on every bit, which the mapped netlist
builds with about three pins a bit, so ten bits on one copy came to 30 loads.

After the fix the synthesized netlist has 0 of 5,154 clk_core register outputs over 23 loads, and the
stitched netlist after global placement has 0 over 24 (worst 24: ``request_data[32]``, ``[33]``, ``[40]`` and
the reset port register). These four sit exactly at the limit, so any further load on them needs another
replica. The testbench passed all twelve runs on the changed RTL. Synthesis grew from 22,613 to 22,696 cells.
