Verification
============

The design is verified against the interface document and the arithmetic of the specification by a
self-checking testbench, a bit-exact Python model, the sign-off command's function checks and a few checks of
the project's own. This page says what each covers, what was run and what is left.

Testbench
---------

The testbench (``tb/``) is written from the specification and drives ``dpd`` through its ports only. Its
reference of the arithmetic (``tb/dpd_ref_pkg.sv``) agrees with all 4,096 vectors that ``model/gen_cases.py``
writes from the Python model. A scoreboard compares every DAC sample and every tap sample, cycle by cycle,
including gaps, blank and the cycles around each reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - the vectors at one sample per cycle with five swaps; prints ``samples_per_cycle`` and ``latency_cycles``,
       and gives the activity for power
   * - ``test=swaps`` (two seeds)
     - swaps at exact targets with random gaps, back-to-back swaps by a retry loop, a bias-only swap, a swap
       within the active bank
   * - ``test=rejects``
     - short lead, passed target, the 32-bit wrap, a second swap while pending, ERROR while ``CORE_RESET`` is set
   * - ``test=blank``
     - edges from ``dac_blank`` to zero output and back, blank under a swap and through a core reset
   * - ``test=resets`` (random and all-ones starts)
     - each reset alone and both together, in traffic, at the minimum length, with an access at *R* + 2 and
       *F* + 2, the sticky ``CORE_RESET`` bit
   * - ``test=crossing`` (two seeds)
     - a clk_fab reset in each clk_fab cycle of an SRAM write and of a swap command, a core reset in each
       clk_core cycle of the core side
   * - ``test=directed``
     - findings R14 to R16 of the design review, and a core reset with the marked sample in each stage
   * - ``test=ahb``
     - reset value and fields of every register, every error class, bank rules, wait states and HREADY from
       another slave
   * - ``test=saturation``
     - full-scale and most-negative inputs, saturation in every layer and at the output

Results
-------

The figures below come from the whole sign-off run and the own checks of run record r10.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench on the RTL
     - 12 of 12 runs pass; 1.0 samples per cycle, latency 15, blank 2 edges
   * - Bench on the synthesized and routed netlists (gatesim)
     - pass, from three random starts and from all ones
   * - Coverage
     - 98.4% of lines, 98.5% of branches
   * - Mutants
     - 29 of 30 caught over all modules, 18 of 20 in control logic
   * - Latency (``make latency``)
     - 15 cycles on the RTL, the synthesized and the routed netlists
   * - Scan shift (``make scan``)
     - every chain of the routed netlist shifts a pattern from ``scan_in`` to ``scan_out`` in its own length
   * - Four-state reset run (``make xprop``)
     - no control output unknown after the resets at their minimum length, on the RTL and the routed netlist

``make checks-fault`` shows each of the project's own checks failing on a bad input: a netlist with an extra
output register, broken scan chains, and an RTL copy with a valid register left without reset.

Surviving mutants
-----------------

Three mutants of the drawn set survive. None of them changes a value that a port can show in a zero-delay
simulation, so no functional test can catch them, and each stays listed here.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test sees it
   * - 8, ``rtl/dpd_clock_gate.sv``
     - clock inverted at one staging clock gate of the loader
     - the staging registers then load at the falling edge, while the SRAM read data is already stable, so only
       timing changes
   * - 98, ``rtl/dpd_input_stage.sv``
     - the swap-done term that clears the marked flag stuck
     - the flag only stops a second mark on the same target, which needs the index to come round after
       2\ :sup:`32` samples
   * - 108, ``rtl/dpd_core_access.sv``
     - ``window_access`` stuck in the register-read decode
     - an SRAM read takes the memory path first, and the read select is decoded again in that cycle, so the
       readout is unchanged

Known limits
------------

* The simulator used by the sign-off command freezes nets that decode only testbench-driven ports in a
  flattened netlist. The AHB slave therefore registers every bus input before it decodes it. New logic that
  decodes raw inputs ahead of a register must be avoided for the same reason.
* The latency check measures the pass-through path after reset. The timing of the correction path rests on the
  bit-exact swap runs of the testbench.
* The scan check covers shift only, with no capture cycle.
* Only H = 4 is run in the testbench. H = 3 was only elaborated, linted and synthesized (run record r01).
