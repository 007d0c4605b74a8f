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

The figures below come from the whole sign-off run and the own checks of run record r16.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench on the RTL
     - 12 of 12 runs pass; 1.0 samples per cycle, latency 15, blank 2 edges
   * - Bench on the synthesized and routed netlists (gatesim)
     - pass, from three random starts and from all ones
   * - Coverage
     - 98.3% of lines (529 of 538), 98.5% of branches (199 of 202)
   * - Mutants
     - 29 of 30 caught over all modules, 18 of 20 in control logic
   * - Latency (``make latency``)
     - 15 cycles on the RTL, the synthesized and the routed netlists
   * - Scan shift (``make scan``)
     - every chain of the routed netlist shifts a pattern from ``scan_in`` to ``scan_out`` in its own length
   * - Four-state reset run (``make xprop``)
     - no control output unknown after the resets at their minimum length, on the RTL and the routed netlist
   * - Index wrap (``make index-wrap``, in ``make test``)
     - swaps landed at 0xFFFFFFFF, 0, 0x1234FFFF, 0x12350000 and 0x80000000, and the lead rule across the wrap,
       two seeds, every DAC and tap sample compared
   * - Model against the RTL (``make model-agreement``, in ``make test``)
     - 7,991 cycles of all nine DAC and tap port values, 168 write responses and five swaps at exact targets agree

``make checks-fault`` shows each of the project's own checks failing on a bad input: a netlist with an extra
output register, broken scan chains, a spare flip-flop spliced into a chain, a scan flip-flop with its scan
enable tied high and one with its data input tied low, and an RTL copy with a valid register left without reset.
``make index-wrap-fault`` and ``make model-agreement-fault`` do the same for the index-wrap test (on an RTL copy
with the marked-flag mutant applied) and the model comparison (on a model output with one sample changed).

The index-wrap test sets the sample index through a backdoor: it forces and releases
``u_input_stage.index_low`` and ``index_high`` from its own top module while the input is paused and no swap is
pending, so each state it sets is one that the ports can reach. The sign-off testbench itself never passes index
65,535, so only this test covers the carry into the upper half and the wrap.

Scan capture
------------

The scan shift check shows that every chain carries a pattern from ``scan_in`` to ``scan_out``, but not that a
flip-flop takes its functional input once ``scan_en`` is low. ``make scan-capture`` tests that on the routed
netlist. For each pattern the testbench shifts a pseudo-random state into every chain with both clocks at the
10 ns shift period, lowers ``scan_en`` while the clocks are low, sets every primary input except the resets to a
pseudo-random value and gives one rising edge on both clocks. It then shifts the result out while the next
pattern goes in.

The reference is the synthesized netlist before scan insertion, clocked once from the same state with the same
inputs. Its flip-flops keep the instance names of the scan flip-flops that replace them, so the testbench
deposits the state into them by name, and the reference shares no scan multiplexer, chain wire or scan-enable
buffer with the netlist under test. The synthesized netlist is used rather than the RTL because it maps one to
one onto the scan flip-flops with no register renaming. Both netlists derive their clock-gate latches from the
deposited state, and every latch of the routed netlist must agree with the reference before the capture edge.
Every SRAM of both netlists is given the same pseudo-random read word, so the staging registers see the same
data. The check traces each chain as the shift check does, removes each flip-flop's inversion on the way out and
compares every flip-flop on a chain in every pattern. A stuck scan enable shows only in a pattern where the
flip-flop's scan input differs from its data input, so the check runs 64 patterns.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Bits compared in 64 patterns
     - Bits that differ
   * - 0 to 2, 4, 5
     - 736 each
     - 47,104 each
     - 0
   * - 3, 6
     - 737 each
     - 47,168 each
     - 0
   * - 7
     - 194
     - 12,416
     - 0

These figures come from the release 1.0 netlists (commit 7eb76c3). Each capture changed 1,728 to 2,301 of the
5,348 flip-flops, with 32 to 100 of the 134 clock gates open. The test takes about half a minute.

``make scan-capture-fault`` runs the check on two broken copies of the routed netlist. In one the scan enable of
``u_output_stage.dac_i[5]`` is tied high, and in the other the data input of the weight-loader staging flip-flop
``u_control.u_weight_loader.g_word[3].u_staging.g_slice[0].slice_data[5]``, which takes an SRAM output, is
tied low. The check must fail on each and name exactly that flip-flop. It must pass on a copy with a spare
flip-flop off the chains.

Release 1.1 adds spare cells to the layout, and their flip-flops, named ``spare_*``, sit on no chain. The shift
check counts them apart and fails if one of them is on a chain, and the capture check does not compare them.
Every other flip-flop off a chain fails both checks.

Surviving mutants
-----------------

Three mutants of the drawn set survive. Their numbers depend on the command line: the whole sign-off run
draws them as 9, 97 and 109, and ``make function`` as 9, 98 and 110. Each behaves exactly like the
design in every state that an input sequence reaches, so no test through the ports can catch it, and each stays
listed here.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test sees it
   * - 9, ``rtl/dpd_clock_gate.sv``
     - clock inverted at one staging clock gate of the loader
     - the staging slice then loads at the falling edge of its load cycle. The SRAM read data changes only at a
       rising edge, so both edges take the same word, and only timing changes.
   * - 97 or 98, ``rtl/dpd_input_stage.sv``
     - the swap-done term of the marked flag stuck, so the flag is never set
     - the flag is set only in the 11 cycles between a mark and its swap-done. In those cycles the index is 1 to
       11 samples past the target, and the target cannot change while the swap is pending, so the flag never
       blocks a mark. The index-wrap test passes on this mutant. Its forced part catches it by an extra
       swap-done pulse, but only after setting the index back onto a marked target while the swap is pending,
       a state that no input sequence reaches.
   * - 109 or 110, ``rtl/dpd_core_access.sv``
     - ``window_access`` stuck in the register-read decode
     - for a window read the crossing's read data holds a register value for one cycle, then the SRAM word.
       The slave takes the data only with the acknowledge, which rises with the SRAM word, so the readout is
       unchanged.

Known limits
------------

* The simulator that the sign-off command uses settles a combinational net fed only by ports that the testbench
  classes drive once at time zero, when any delay in the testbench comes from a variable. Every delay in the
  testbench is therefore built from literal steps (``wait_ps``). The tools notes give the smallest case.
* The latency check measures the pass-through path after reset. The timing of the correction path rests on the
  bit-exact swap runs of the testbench and on the model comparison.
* The model comparison runs the RTL only, at one phase of the two clocks, and its event format has no resets
  and no reads.
* The scan capture test runs in zero-delay simulation, so it checks the capture logic and the return of
  ``scan_en`` to 0, not their timing. In its 64 patterns 41 flip-flops, all registers of the AHB clock
  crossing, kept their loaded state, so a fault that only stops their capture is not seen.
* Only H = 4 is run in the testbench. H = 3 was only elaborated, linted and synthesized (run record r01).
