r33 The testbench's listed misses of release 2.0
=================================================

Release 2.0 listed two testbench weaknesses: ``test=swaps`` failed under seed 115 at 889 ps on correct RTL, and
mutant 1 of the draw of seed 1 survived at 813.8 ps. This run fixes both in the testbench alone, on the RTL of
release 2.0 (commit c760edc, ``rtl/`` unchanged), and sweeps the testbench over further seeds. The commits are
5104044 (swap spacing), 8102105 (exact wait states), bc65f42 (Booth digits) and 0682a27 (sweep targets).

Swap spacing
------------

Cause. The bias-only swap and swap A behind B aimed 64 samples behind the first swap of their pair, over a
stream valid at random in 70% of the cycles. The retry loop sends a command every 16 to 17 clk_fab cycles. A
burst of valid samples between the last refusal for the pending swap and the next command used up the lead of
16, so that command was refused for its lead, with ``SWAP_STATUS`` result 1, which the loop counts as a failure:

.. code-block:: text

   fail run/test=swaps,seed=115: BENCH FAIL: 3 errors in test swaps, after: ERROR at 1292.797 ns: bias-only swap:
   refusal 6 at index 329 has SWAP_STATUS 00010102; the previous swap (target 260) was marked 49 cycles before
   the command

Fix. The interface document now derives the smallest spacing that a retry loop reaches every time (*Swap
spacing*), S = 17 + V(13 + ceil(R / Tc)), from the lead, the completion bound of 16 cycles and the command's
path through the crossing. The testbench derives R for its own loop from the longest wait states at the periods
of the run, fails if a retry comes later, and aims each pair at S. The bias-only swap runs at 70% input evenly
spread (no n cycles hold more than ceil(0.7 n) samples), swap A behind B at one sample per cycle.

.. list-table::
   :header-rows: 1

   * - Period
     - R (clk_fab cycles)
     - S at 70%, evenly spread
     - S at full rate
     - Release 2.0
   * - 889 ps
     - 17
     - 60
     - 78
     - 64 for both, random 70%
   * - 813.8 ps
     - 16
     - 62
     - 80
     - 64 for both, random 70%

Seed 115 replaces seed 11 in both design files, because the bench may hold no more than twelve runs. ``make
swaps-115-release-2.0`` runs it in the sign-off command's bench with release 2.0's testbench, where it fails as
above, and it passes with the new testbench at both periods (``signoff run CONFIG --only lock,design,bench``,
12 of 12 runs at each period).

Sweep
-----

``make bench-sweep`` (the simulator, eight runs side by side) and ``make bench-sweep-signoff`` (the sign-off
command's bench, ``--only bench -j 4``) ran ``test=swaps`` with seeds 100 to 199 and every other test with seeds
100 to 131 at both periods, 356 runs per period in each. The two simulators draw different cases for a seed.
The first sweeps, on the spacing fix alone, found two more failures on correct RTL, both in the sign-off
command's bench at 889 ps and both with testbench causes:

.. list-table::
   :header-rows: 1

   * - Run
     - Failure
     - Cause
     - Fix
   * - ``test=swaps``, seed 125 (fails with release 2.0's testbench too)
     - swap A: samples T-1 and T give the same output with either set, so the swap edge is unchecked
     - swap A is the first swap after reset, so the other set is the pass-through state. Its layer-2 activation
       drew slope code 0 in the segment that every neuron sat in, so every hidden output was 16, and the output
       biases 368 and 575 cancelled 16 times the output weights (-416 and -592) to within half an LSB. The
       correction was 0 at T-3 to T+3.
     - swap A's activations draw slope codes 1 to 7, so no segment is flat
   * - ``test=swaps``, seed 102 (after the fix above)
     - bias-only swap: samples T-1 and T give the same output with either set
     - the bias-only partner moved both output biases by +700 (5.5 LSB), and its random hidden-bias changes
       cancelled that to within rounding at T-2 to T
     - the partner moves the two output biases by +5,000 and -5,000 (about 39 LSB each, in opposite directions)

With the final testbench (commit 0682a27) every run passed:

.. list-table::
   :header-rows: 1

   * - Test (seeds)
     - Simulator, 889 ps
     - Simulator, 813.8 ps
     - Sign-off bench, 889 ps
     - Sign-off bench, 813.8 ps
   * - ``test=swaps`` (100 to 199)
     - 100 of 100
     - 100 of 100
     - 100 of 100
     - 100 of 100
   * - each of the other eight tests (100 to 131)
     - 32 of 32
     - 32 of 32
     - 32 of 32
     - 32 of 32

The simulator's sweep took 45 s for both periods. The sign-off bench took 42 and 47 s for each period's 356
runs. No failure had an RTL cause, so nothing went to the pending list.

Exact wait states
-----------------

The mutant draws on the release 2.0 testbench left a second survivor in the draw of seed 1 at 813.8 ps. It was
numbered 98 in r31 and 97 at the start of this run, and r31's record named only survivors 1 and 94 of that draw,
though its 18 of 20 in control logic counts it:

.. code-block:: text

   note: survivor 97 (control): rtl/dpd_core_access.sv:194: 'sram_go || swap_accept' stuck at 0 as the condition
   of 'state <= MEMORY;', in the logic of u_control.u_core_access.crossing_acknowledge

It raises the acknowledge at the decode edge for window accesses and accepted swaps. At 813.8 ps a window read
then takes 5 wait states, inside the bound of 5 to 6, where the design takes 6 whenever the phase p exceeds
116 ps. The mutant is reachable from the ports. The testbench now holds every core access that waits for no
earlier acknowledge to the count at its phase. In the new draw the mutant is number 96 and is caught by
``test=resets`` (seed 14). Over the sweep of ``test=ahb``, ``test=crossing`` and ``test=resets`` with seeds 100
to 131 at both periods, 24,628 transfers were held to the exact count, 92 of them within 2 ps of a change.
``make bench-wait-fault`` fails on the exact count as well as on the bounds.

Mutant 1 of seed 1
------------------

The mutant inverts ``~recode[2*digit+1]`` in the ``two`` term of digit 3 of output neuron 0's weight from input
0 (set bits 519:512). Code 100 (-2) becomes -0, and code 110 (-1) gets both ``one`` and ``two``. Only weights
of -128 to -97 and -64 to -33 in that slot excite it. A copy of the sign-off command's mutant bench with trace
prints (outside the repository) gave:

.. list-table::
   :header-rows: 1

   * - Period
     - Set in ``test=saturation`` (seed 18)
     - Weight in the slot
     - Digit 3 code
     - Samples showing the fault
   * - 813.8 ps
     - large positive, large negative, large mixed, second mixed
     - 127, -90, 20, 126
     - 011, 101, 000, 011
     - none: no set holds code 100 or 110 in the slot
   * - 889 ps
     - large negative (samples 565 to 1028)
     - -123 (0x85)
     - 100
     - 16 of 464; on 448 the correct accumulator is already saturated, first wrong DAC sample at index 586

The sets differ between the periods because the core driver draws from the simulator's one random stream in
every clk_core cycle, and the sets are drawn at clk_core edge 168 at 813.8 ps and at edge 164 at 889 ps (the
start-up's AHB accesses take a fixed number of clk_fab cycles). Reseeding just before the draws gave the same
sets at both periods, and then 813.8 ps caught the mutant too (first error at index 633).

A model of the six inverted literals of the ``two`` term, in every digit of every weight slot of every layer,
run over the twelve runs, found faults that no run excited at each period: at 889 ps two in layer 1 and one in
layer 2, at 813.8 ps one in each layer, mutant 1 among them. Each was confirmed on an RTL copy with the fault
selected at run time: it survived all twelve runs at its period and was caught at the other.

Fix. ``test=saturation`` ends with a phase that swaps through eight sets for each layer. Their weights (0x00,
0xDA, 0x48, 0x92, 0x6D, 0xB7, 0x25, 0xFF, in a Latin-square order) put every digit code, both zeros included,
in every digit position of every slot (digit 0 has its four even codes). The layer's inputs are driven to full
scale of both signs (the power terms of layer 1 positive), with no accumulator saturated, and the phase fails if
any weight, slot and sign combination is missing or a sample is not compared. It prints, at both periods:

.. code-block:: text

   [saturation] Booth digits of layer 1: 448 of 448 weight, slot and sign combinations, fewest 4 samples
   [saturation] Booth digits of layer 2: 256 of 256 weight, slot and sign combinations, fewest 16 samples
   [saturation] Booth digits of the output layer: 128 of 128 weight, slot and sign combinations, fewest 6 samples

On copies of the RTL with each of the 1,232 inverted literals, the phase alone caught all of them at both
periods, and with the whole testbench the six unexcited faults and mutant 1 were caught by ``test=saturation``.
Each of the phase's checks was seen to fail once on a broken copy of the testbench (192 combinations missing,
and 768 samples sent against 760 compared). ``test=saturation`` takes about 0.2 s in the sign-off bench instead
of 0.1 s.

Mutant draws
------------

``signoff run CONFIG --only lock,design,bench,mutants,coverage --seed N -j 2`` at commit bc65f42:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``dpd``, 889 ps
     - ``dpd_1228``, 813.8 ps
     - Release 2.0 (r31), 813.8 ps
   * - 0
     - 29 of 30, 18 of 20; survivors 9, 98, 110
     - 29 of 30, 18 of 20; survivors 9, 97, 109
     - 29 of 30, 18 of 20; survivors 9, 98, 110
   * - 1
     - 30 of 30, 19 of 20; survivor 94
     - 30 of 30, 19 of 20; survivor 93
     - 29 of 30, 18 of 20; survivors 1, 94, 98
   * - 2
     - 29 of 30, 20 of 20; survivor 32 (mutants 6, 8 and 31 proved equivalent)
     - the same
     - 29 of 30, 20 of 20; survivor 32

The draw numbers some mutants differently under the two configurations. The survivors are the unreachable
mutants of the verification page: a staging clock gate's clock pin inverted (9), ``~swap_done`` stuck at 0 in
the marked flag (97 or 98), ``window_access`` stuck at 0 in the register-read decode (109 or 110), the read
address copy loaded in every cycle (93 or 94, unreachable at the specified ratio of the clock periods) and
``earlier_copy[1]`` stuck at 1 (32). Coverage stays at 98.9% of lines (533 of 539) and 99.0% of branches (200 of
202) in every draw, and the twelve runs took 2.0 to 2.2 s of simulation.

Not run here: gate-level runs of the new testbench, which the release run r34 makes. The model of faults
covered the ``two`` term alone, and faults of the ``one`` and ``negative`` terms were not simulated.
