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
     - swaps at exact targets with random gaps, back-to-back swaps by a retry loop at the smallest spacing of the
       interface document (*Swap spacing*), a bias-only swap, a swap within the active bank
   * - ``test=rejects``
     - short lead, passed target, the 32-bit wrap, a second swap while pending, ERROR while ``CORE_RESET`` is set
   * - ``test=blank``
     - edges from ``dac_blank`` to zero output and back, blank under a swap and through a core reset (the
       change order of release 1.2 adds the guard's cases, see *Release 1.2 change order*)
   * - ``test=resets`` (random and all-ones starts)
     - each reset alone and both together, in traffic, at the minimum length, with an access at *R* + 2 and
       *F* + 2, the sticky ``CORE_RESET`` bit
   * - ``test=crossing`` (two seeds)
     - a clk_fab reset first sampled at each clk_fab edge from the first address phase of an SRAM write and of a
       swap command, a core reset in each clk_core cycle of the core side of an SRAM write and of two SRAM reads
       back to back, each followed by a read that must complete; then a window high half, an ``ACT1_OFFSET_LO``
       write, window and ``SWAP_STATUS`` reads at eight phases and a ``SWAP_CMD``, each taken at *F0* from a
       master whose write data clear in its reset, read back, and followed by ``SAMPLE_INDEX`` at *F* + 2. Seed
       21 runs clk_core at 1.52 ns (``+clk_core_ns``), where a request left behind by such a transfer would
       hold up that read
   * - ``test=directed``
     - findings R14 to R16 of the design review, and a core reset with the marked sample in each stage
   * - ``test=ahb``
     - reset value and fields of every register, every error class, bank rules, wait states and HREADY from
       another slave, and a read of every SRAM while a swap is pending, which leaves the complement of the
       staged word on each SRAM's read data until the swap lands
   * - ``test=saturation``
     - full-scale and most-negative inputs, saturation in every layer and at the output, then every Booth digit
       code in every digit position of every weight, against full-scale inputs of both signs (run r33)

Every run holds every transfer to the shortest and longest wait states of its kind that the interface document
gives (*Wait states*). The testbench computes both bounds for each transfer from the clk_core period of the run
(``+clk_core_ns`` where a run gives it, else ``+period_ns``) and the clk_fab period that it drives, which it measures between its own clk_fab edges, so the
same runs check both grades. For a core access it counts the clk_fab edges from the one at which the request of
the previous core access fell (one edge before an OKAY completes, two before an ERROR completes) to the address
phase, and adds the wait for that acknowledge to fall. An ERROR of a core access counts as refused before the core
when it takes one wait state, as caused by a core reset when the testbench drove ``rst_core_n`` low at a clk_core
edge from two before its address phase to its completion, and as an ERROR from the core otherwise. A run fails at
the start if its periods do not meet 8 *Tc* < 5 *Tf*, for which the bounds were derived.

At the end each run prints one line for each kind that it saw, for example::

   wait states: window read 5..6 (bound 5..6), 56 transfers

An access whose bound includes a wait for an earlier acknowledge is counted apart, as behind a core access, and its
printed bound is the widest over its transfers. The table gives the range over all twelve runs of
``signoff run signoff/dpd.toml --only lock,design,bench`` and of the same run of ``signoff/dpd_1228.toml`` (run
r25), with the bound in parentheses.

.. list-table::
   :header-rows: 1

   * - Kind
     - 889 ps
     - 813.8 ps
   * - clk_fab register
     - 0 (0)
     - 0 (0)
   * - ERROR before the core
     - 1 (1)
     - 1 (1)
   * - activation write
     - 5 (5)
     - 5 (5)
   * - core register read
     - 5 to 6 (5 to 6)
     - 5 (5)
   * - swap command
     - 5 to 6 (5 to 6)
     - 5 (5)
   * - window high-half write
     - 5 to 6 (5 to 6)
     - 5 (5)
   * - window read
     - 6 (6)
     - 5 to 6 (5 to 6)
   * - ERROR from the core
     - 6 (6)
     - 6 (6)
   * - ERROR by a core reset
     - 5 to 7 (2 to 7)
     - 5 to 7 (2 to 7)
   * - activation write behind a core access
     - 5 to 7 (5 to 7)
     - 6 (6)
   * - core register read behind a core access
     - 5 to 7 (5 to 8)
     - 6 (6)
   * - window high-half write behind a core access
     - 5 to 7 (5 to 7)
     - none
   * - window read behind a core access
     - 6 to 7 (6 to 8)
     - 6 to 7 (6 to 7)
   * - ERROR from the core behind a core access
     - 6 to 7 (6 to 7)
     - none
   * - ERROR by a core reset behind a core access
     - 2 to 8 (2 to 9)
     - 2 to 8 (2 to 8)

The twelve runs reach every bound but these: at 889 ps, 8 wait states for a read right behind a core access and 9
for an ERROR by a core reset right behind one, and at both periods 2 for an ERROR by a core reset that is not
behind a core access. Those bounds stay at the values that the interface document derives.

Since release 2.2 the second ``test=crossing`` run (seed 21) sets clk_core to 1.52 ns with ``+clk_core_ns``,
where 2 *Tc* > *Tf* and 8 *Tc* < 5 *Tf* still holds, so its counts are not those of the table. In the release
run r36 it printed, under both configurations:

.. code-block:: text

   wait states: clk_fab register 0..0 (bound 0..0), 195 transfers
   wait states: ERROR before the core 1..1 (bound 1..1), 11 transfers
   wait states: core register read 7..7 (bound 7..7), 31 transfers
   wait states: swap command 7..7 (bound 7..7), 2 transfers
   wait states: window high-half write 7..7 (bound 7..7), 48 transfers
   wait states: window read 7..8 (bound 7..8), 69 transfers
   wait states: ERROR by a core reset 6..8 (bound 2..8), 5 transfers
   wait states: activation write behind a core access 7..8 (bound 7..9), 8 transfers
   wait states: core register read behind a core access 8..8 (bound 8..8), 21 transfers
   wait states: window high-half write behind a core access 8..8 (bound 8..8), 9 transfers
   wait states: window read behind a core access 8..10 (bound 8..10), 114 transfers

Each of its nineteen ``SAMPLE_INDEX`` reads at *F* + 2 after a transfer taken at *F0* took 7 wait states, the
longest count, which the slave of release 2.1 exceeded in seven of them (run r35).

A core access that waits for no earlier acknowledge is also held to its exact count. The testbench records the
time of every rising edge of both clocks, takes the phase *p* from edge *A* + 1 to the next clk_core edge, and
checks the count that the interface document gives at that phase. Where a clk_core edge lies within 2 ps of
edge *A* + 1, or the acknowledge within 2 ps of a clk_fab edge, event order decides, so the counts at *p* - 2 and
*p* + 2 ps are taken too. Each run prints how many transfers it held to the exact count. The bounds alone let an
acknowledge that rises two edges early for window accesses pass at 813.8 ps, where the slower and faster counts
coincide.

``make bench-wait-fault`` shows the bounds failing. It applies ``tests/cases/early_acknowledge.patch`` to a copy
of ``rtl/dpd_core_access.sv`` under ``build/``, which takes the request through one flip-flop instead of two, so
that the core acknowledges every access one clk_core edge early and nothing else changes. The target runs
``test=ahb`` (seed 17) and ``test=directed`` (seed 16) in the simulator, first on the RTL, where they pass, and
then on the copy at both periods, where each run must fail with wait-state messages and no other error. At
889 ps window reads complete after 5 wait states against a bound of 6, and at 813.8 ps activation writes after
4 against 5. The target takes about 8 seconds and is part of ``make test``.

``make bench-f0-fault`` does the same for the transfers taken at *F0* of a clk_fab reset, with
``tests/cases/request_at_reset.patch``, which restores the slave of release 2.1: its crossing request still rises
at *F0* + 1. Both ``test=crossing`` runs must fail at both periods with every message of a transfer taken at
*F0* having an effect, and seed 21 at 1.52 ns also with a ``SAMPLE_INDEX`` read after 8 wait states against 7.
It takes about 15 seconds and is part of ``make test``.

A transfer that has no response for 64 clk_fab cycles ends the run with ``BENCH FAIL`` instead of waiting for the
watchdog.

Back-to-back swaps
~~~~~~~~~~~~~~~~~~

``test=swaps`` aims its second swap of each pair at the smallest spacing of the interface document (*Swap
spacing*). It derives the retry period of its own loop from the longest wait states at the periods of the run,
17 clk_fab cycles at 889 ps and 16 at 813.8 ps, and fails if one retry comes later than that. The bias-only swap
runs at 70% input, evenly spread, which gives 60 samples at 889 ps and 62 at 813.8 ps. Swap A behind B runs at
one sample per cycle, 78 and 80 samples. Every refusal must read ``SWAP_STATUS`` result 2 while the earlier swap
can still be pending, at least one refusal must come, and both swaps are checked at their exact targets, with
samples *T* - 1 and *T* told apart from the other set.

Release 2.0 spaced both pairs by 64 samples over a stream that was valid at random in 70% of the cycles. A burst
of valid samples could then use up the lead before the first retry after the first swap ended, and seed 115
failed at 889 ps in the sign-off command's bench with a refusal for the lead. The seed replaces seed 11 in both
design files. ``make swaps-115-release-2.0`` runs it with release 2.0's testbench, where it must fail.

``make bench-sweep`` runs ``test=swaps`` with seeds 100 to 199 and every other test with seeds 100 to 131, at
both periods, in the simulator, eight runs side by side, and ``make bench-sweep-signoff`` runs the same 356 runs
of each period in the sign-off command's bench. A seed draws a different case in each, because their random
generators differ.

Results
-------

The figures below come from the whole sign-off run and the own checks of run record r19.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench on the RTL
     - 12 of 12 runs pass; 1.0 samples per cycle, latency 15, blank 2 edges
   * - Bench on the synthesized and routed netlists (gatesim)
     - pass, from three random starts and from all ones
   * - Coverage
     - 98.9% of lines (532 of 538), 99.0% of branches (200 of 202)
   * - Mutants
     - 29 of 30 caught over all modules, 18 of 20 in control logic
   * - Latency (``make latency``)
     - 15 cycles on the RTL, the synthesized and the routed netlists
   * - Scan shift (``make scan``)
     - every chain of the routed netlist shifts a pattern from ``scan_in`` to ``scan_out`` in its own length; the
       72 spare flip-flops are off the chains
   * - Scan capture (``make scan-capture``)
     - 342,272 bits over 64 patterns agree with the synthesized netlist (r19); with the directed patterns
       770,112 bits over 144 patterns agree, and every flip-flop changes in at least one pattern (r21)
   * - Spare cells (``make spares``)
     - 576 spares unchanged since the floorplan, tied, clocked and open; every register within 7.5 um of an
       island
   * - Four-state reset run (``make xprop``)
     - no control output unknown after the resets at their minimum length, on the RTL and the routed netlist
   * - Index wrap (``make index-wrap``, in ``make test``)
     - swaps landed at 0xFFFFFFFF, 0, 0x1234FFFF, 0x12350000 and 0x80000000, and the lead rule across the wrap,
       two seeds, every DAC and tap sample compared
   * - Model against the RTL (``make model-agreement``, in ``make test``)
     - 7,991 cycles of all nine DAC and tap port values, 168 write responses and five swaps at exact targets agree

``make checks-fault`` shows each of the project's own checks failing on a bad input: a netlist with an extra
output register, broken scan chains, a spare flip-flop spliced into a chain, a scan flip-flop with its scan
enable tied high and one with its data input tied low, a capture run on random patterns alone, which leaves
flip-flops unmoved, and an RTL copy with a valid register left without reset.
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
netlist. For each pattern the testbench shifts a state into every chain with both clocks at the 10 ns shift period,
lowers ``scan_en`` while the clocks are low, sets every primary input except the resets and gives one rising edge
on both clocks. It then shifts the result out while the next pattern goes in. The check draws the states and the
input values, 64 patterns at random and 16 more under each condition below.

The reference is the synthesized netlist before scan insertion, clocked once from the same state with the same
inputs. Its flip-flops keep the instance names of the scan flip-flops that replace them, so the testbench
deposits the state into them by name, and the reference shares no scan multiplexer, chain wire or scan-enable
buffer with the netlist under test. The synthesized netlist is used rather than the RTL because it maps one to
one onto the scan flip-flops with no register renaming. Both netlists derive their clock-gate latches from the
deposited state, and every latch of the routed netlist must agree with the reference before the capture edge.
Every SRAM of both netlists is given the same pseudo-random read word, so the staging registers see the same
data. The check traces each chain as the shift check does, removes each flip-flop's inversion on the way out and
compares every flip-flop on a chain in every pattern. A stuck scan enable shows only in a pattern where the
flip-flop's scan input differs from its data input, so the check runs 64 random patterns.

Random patterns alone leave some registers of the clock crossing unmoved, because each of them loads only under
an enable that a random state and random inputs seldom meet. In the 64 patterns of run r19, 43 flip-flops kept
their loaded state, and 29 under the check's present draw, all of them in these registers:

.. list-table::
   :header-rows: 1

   * - Registers
     - Load enable
     - Chance in a random pattern
   * - ``u_ahb_slave.crossing_address``, ``crossing_write`` (14)
     - a core access decoded from a word transfer to the SRAM window or a core register, with ``ready_out``
       high and neither reset seen
     - about 1 in 17,000
   * - ``u_ahb_slave.crossing_data`` (64)
     - slave state ``CORE_DATA``
     - 1 in 8
   * - ``u_core_access.request_address``, ``request_data``, ``request_write``, ``read_address_copy`` (83)
     - core state ``IDLE`` with the synchronized request high and released
     - 1 in 32
   * - ``u_core_access.sram_address``, ``sram_write`` (8)
     - core state ``DECODE`` with a window access or an accepted swap
     - about 1 in 20
   * - ``u_ahb_slave.core_read_data`` (32)
     - slave state ``CORE_WAIT`` with the synchronized acknowledge high
     - 1 in 16

Each enable is met by the loaded state and the inputs of a single capture, so no register needs a sequence of
functional cycles. The check therefore adds directed patterns. ``tests/cases/capture_conditions.txt`` holds one
condition for each row: the register bits (at the value that the register holds, because every flip-flop has
only an inverted output) and the input bits that meet the enable. The check draws 16 patterns under each
condition, with every other bit random, and fails if any flip-flop keeps its loaded state in every pattern,
because a fault that stops only its capture would pass unseen. Each condition moves its registers on its own.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Bits compared in 144 patterns
     - Bits that differ
   * - 0 to 2, 4, 5
     - 736 each
     - 105,984 each
     - 0
   * - 3, 6
     - 737 each
     - 106,128 each
     - 0
   * - 7
     - 194
     - 27,936
     - 0

These figures come from ``make scan-capture`` on the release 1.1 layout in run record r21. Each capture changed
1,663 to 2,366 of the 5,348 flip-flops, with 24 to 98 of the 134 clock gates open, and 29 flip-flops changed only
in the directed patterns. The test takes about half a minute.

``make scan-capture-fault`` runs the check on two broken copies of the routed netlist. In one the scan enable of
``u_output_stage.dac_i[5]`` is tied high, and in the other the data input of the weight-loader staging flip-flop
``u_control.u_weight_loader.g_word[3].u_staging.g_slice[0].slice_data[5]``, which takes an SRAM output, is
tied low. The check must fail on each and name exactly that flip-flop. It must fail on random patterns alone,
which leave flip-flops unmoved, and pass on a copy with a spare flip-flop off the chains.

Release 1.1 adds spare cells to the layout, and their flip-flops, named ``spare_*``, sit on no chain. The shift
check counts them apart and fails if one of them is on a chain, and the capture check does not compare them.
Every other flip-flop off a chain fails both checks.

Spares in use
-------------

A change that takes spares into use writes its own stitching record and a list of the spares in use, and the
scan, capture and spare checks read both. The list gives one row for each spare: its name, master, island, the
function that it implements (``register NAME`` for a flip-flop, ``term TEXT`` for a gate) and every connected pin
as ``PIN=NET``. The record gives each chain as global placement does, and a line ``scan: chain N joins SPARE
after FLOP`` for each spare flip-flop that the change joins to a chain.

.. list-table::
   :header-rows: 1

   * - Check
     - Spare in the list
     - Spare not in the list
   * - Scan shift
     - a listed register must sit on the chain, after the flip-flop, that the record gives, or on no chain if the
       record joins it to none
     - fails on a chain
   * - Scan capture
     - compared with the flip-flop of its register in the reference, the change's resynthesized RTL
     - not compared, and a reference flip-flop that no chain holds fails
   * - Spare cells
     - its pins connected exactly as listed, master and place unchanged since the floorplan, clock pin on a tree
     - inputs on the island's tie net, outputs open, master and place unchanged

The shift check also compares the traced chains (clock, length and whether the chain inverts) with a committed
chain table when it is given one. Release 1.2's commit gives ``eco/scan_chains.txt``, which the integration notes
carry, and its ``make eco1-checks`` and ``make eco1-checks-fault`` run these checks and their bad inputs on its
changed layout: a list without the flip-flop, a list with the flip-flop's SE on another net, a record that joins
the flip-flop at another place, a chain table with chain 0 changed and a netlist whose flip-flop in use has its D
input tied low must each fail, and the unlisted spare spliced into a chain by ``make scan-fault`` must still fail.

On the mainline, ``make spare-use`` and ``make spare-use-fault`` do the same on the final layout for a copy of the
routed netlist in which ``tests/scan/use_spare.py`` takes a spare flip-flop of island 26 into use for a register
``u_output_stage.blanked_late``, a copy of ``guard``, and joins it to the nearest chain that may grow, so that the
list-reading parts of the checks are tested without a change. ``make own-checks`` includes both, and both passed
on the mainline's 1.125 GS/s layout (run record r24).

On the layout of release 1.2 (``guard`` on ``spare_island35_flop0``, joined to chain 5 after
``u_output_stage.held_q[15]``, and five spare gates) every check passed in run record r21:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the release 1.2 layout
   * - Latency
     - 15 cycles on the patched RTL, the resynthesized and the changed netlists
   * - Scan shift
     - 8 chains, 5,349 flip-flops; chain 5 grows to 737 and inverts, as the chain table gives; 71 spare
       flip-flops off the chains
   * - Scan capture
     - 770,256 bits over 144 patterns agree, ``spare_island35_flop0`` compared with ``u_output_stage.guard``
   * - Four-state reset run
     - no control output unknown on the patched RTL and the changed netlist
   * - Spare cells
     - six spares connected as listed, the other 570 tied and open, all unchanged since the floorplan
   * - Register fanout, SLVT share
     - 24 loads at worst, 4.4%
   * - Views
     - the abstract, the models of both modes at SS and FF and the constraints agree with the changed DEF,
       netlist and GDS

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic, from a seed. The testbench
was developed on the default draw (seed 0), and seeds 1 and 2 give two independent draws. Each draw was run with
the testbench of release 1.0 and again with that of release 1.1, which adds the wait-state floors, the complement
reads of ``test=ahb`` and the second core reset sweep of ``test=crossing``. Seeds 0 and 1 were run again on the
merged RTL of release 1.2 with the testbench that replaces the floors by the wait-state bounds of both grades
(run r25). The seed-0 run gave 98.9% of lines (533 of 539) and 99.0% of branches (200 of 202), and in seed 1 the
survivor 94 of the table below was numbered 93. The commands were:

* seed 0: ``signoff run signoff/dpd.toml``, in the whole runs of release 1.0 (r16) and release 1.1 (r20);
* seed 1 or 2: ``signoff run signoff/dpd.toml --only mutants --seed 1 -j 4`` (or ``--seed 2``), with the
  release 1.0 testbench before the new tests and with the release 1.1 testbench in the clone of the release
  run r20;
* with the wait-state bounds: ``signoff run signoff/dpd.toml --only mutants,coverage -j 6`` for seed 0 and
  ``signoff run signoff/dpd.toml --only mutants --seed 1 -j 6``. Seed 2 was not run again.

.. list-table::
   :header-rows: 1

   * - Seed
     - Testbench
     - All modules, caught
     - All modules, survived
     - Control logic, caught
     - Control logic, survived
   * - 0
     - release 1.0
     - 29
     - 1
     - 18
     - 2
   * - 0
     - release 1.1
     - 29
     - 1
     - 18
     - 2
   * - 0
     - wait-state bounds
     - 29
     - 1
     - 18
     - 2
   * - 1
     - release 1.0
     - 29
     - 1
     - 16
     - 4
   * - 1
     - release 1.1
     - 30
     - 0
     - 19
     - 1
   * - 1
     - wait-state bounds
     - 30
     - 0
     - 19
     - 1
   * - 2
     - release 1.0
     - 29
     - 1
     - 20
     - 0
   * - 2
     - release 1.1
     - 29
     - 1
     - 20
     - 0

A mutant that the prover shows to change no output is replaced by another one and is counted in neither column.
For seeds 1 and 2 the draws under the two testbenches differ by one mutant, which was caught in the draw that
held it, and some numbers moved by one. The tables below therefore give each mutant's change as well as its
number.

Seed 0
~~~~~~

Three mutants of the default draw survive. Their numbers move by one between runs: run r16 drew them as 9, 97
and 109, ``make function`` and the release run r20 as 9, 98 and 110, the run with the wait-state bounds (r25) as
9, 97 and 109 again, the release run of release 2.0 (r31) as 9, 98 and 110 at both periods, and the draws of
release 2.1 (r33) as 9, 98 and 110 at 889 ps and 9, 97 and 109 at 813.8 ps, and the release run of release 2.2
(r36) as 9, 98 and 109 at both periods. Each behaves exactly like the design
in every state that an input sequence reaches, so no test through the ports can catch it, and each stays listed
here.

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

Seeds 1 and 2
~~~~~~~~~~~~~

With the testbench of release 1.0 seed 1 left five survivors and seed 2 one. Four of them can change a port and
are caught by the new tests. The others behave exactly like the design in every state that an input sequence
reaches. The prover does not always decide mutant 8 of seed 2 within its time. In one run with the release 1.1
testbench it showed the mutant equivalent, so the draw took two more mutants, of which 31 was proved equivalent
too and 32 survived. In the release run r20 it left mutant 8 undecided, and mutant 8 survived.

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Change
     - Outcome
   * - 1, 19, ``rtl/dpd_clock_gate.sv``
     - enable stuck high at the clock gate of bits 15:8 of the staging register of SRAM 7, so that slice loads in
       every cycle
     - caught now. A read of SRAM 7 while a swap is pending puts another word on its read data, and layer 2 then
       loads the high byte of its first bias from that word. ``test=ahb`` reads the complement of the pending
       set from every SRAM, and the first wrong output is the target sample.
   * - 1, 100, ``rtl/dpd_staging_register.sv``
     - load strobe copy of the staging register of SRAM 7 inverted, so the register loads in every cycle but the
       load cycle
     - caught now, as mutant 19, by ``test=ahb``. Here all four layer-2 biases come from the last word read.
   * - 1, 97, ``rtl/dpd_core_access.sv``
     - acknowledge raised in the decode cycle for SRAM window accesses and swap commands, before the SRAM cycle
     - caught now, by the wait-state floors (first in ``test=resets``, seed 14), and by the bounds that replace
       them in run r25, where the draw numbered it 96. The slave still takes the right data, because the
       acknowledge crossing lasts longer than the SRAM read and readout, so only the timing changes. At 889 ps a
       window read that follows no other core access completes after 5 wait states instead of 6. At 813.8 ps it
       stays inside the bound of 5 to 6 and survived the testbench of release 2.0 (run r31, number 98). The
       exact count at the phase of the request catches it there since release 2.1 (``test=resets``, seed 14,
       number 96; run r33).
   * - 1, 107, ``rtl/dpd_ahb_slave.sv``
     - request raised in the slave's wait for the previous acknowledge to fall, instead of after it
     - caught now, by the wait-state floors (first in ``test=resets``, seed 14) and by the sweep over two reads in
       ``test=crossing``, and by the bounds that replace the floors in run r25, where the draw numbered it 106.
       A core access right behind another completes one or two wait states sooner, and a core reset seen in
       that wait ends the transfer with ERROR but leaves the request high. The core acts only on a
       request that it has seen low since its reset, so the next core access stalls.
   * - 1, 94, ``rtl/dpd_core_access.sv``
     - read address copy loaded in every cycle, not only when the request is taken
     - cannot be reached at the specified clock periods. The copy is read only in the SRAM cycle of a window
       read, at most five clk_core edges (4.4 ns at 889 ps, 4.1 ns at 813.8 ps) after the request rises. The
       slave changes the held address only for a new transfer, which it takes after the acknowledge (later than
       that cycle), after a core reset (which restarts the core's sequence) or after a clk_fab reset. Even a
       one-cycle clk_fab reset, below the minimum of 4, puts the next address phase 5 ns after the last request
       that can rise, and the minimum puts it 12.5 ns after. The argument rests on the ratio of the two
       periods: the prover, whose model lets the clocks run at any ratio, does not show the mutant equivalent.
   * - 2, 8, ``rtl/dpd_dense_neuron.sv``
     - bit 1 of the sum row inverted at the final adder of layer-2 neuron 2
     - cannot be reached. Bits 0 and 1 of the carry row are constant zero, so the register leaves them out, and
       the inversion changes sum bit 1 without a carry. The shift by 7 drops that bit. The prover showed the
       mutant equivalent in one run and left it undecided in r20 and in the draws of release 2.2 (r35).
   * - 2, 32, ``rtl/dpd_input_stage.sv`` (only in the run that proved mutant 8)
     - the flag that the sample two back exists stuck at 1 for the Q tap, so the first two samples after a core
       reset take that tap from the delay line, which is not reset, instead of zero
     - cannot be reached. Those two samples always leave uncorrected, because a core reset clears the set-loaded
       state and the first swap after it needs a lead of 16 from index 0, so it lands on sample 16 at the
       earliest. The tap port carries the samples, not the network inputs.

Release guard
-------------

The testbench's scoreboard expects a sample to be zero on ``dac_*`` and ``tap_out_*``, with ``tap_valid`` low,
when blank was sampled high at either of the two edges before its launch (interface document, *Blank*), and
``test=blank`` adds the cases below. Release 1.2 brought these into the testbench as a patch, and the mainline
holds them.

Each added case keeps the blank input and the ports of every clk_core edge, and checks every launch in its window
against the rule of the interface document on its own, apart from the scoreboard. A valid sample must be zero
on ``dac_*`` and ``tap_out_*`` with ``tap_valid`` low exactly when blank was sampled high at one of the two edges
before it, and ``tap_valid`` must be high otherwise. The stream runs at one sample per cycle, so every launch in a
window is a valid sample.

.. list-table::
   :header-rows: 1

   * - Case
     - Blank
     - Samples zeroed, of them by the guard
   * - assertion and release
     - held for 16 edges
     - output zero 2 edges after blank is sampled high, back 3 edges after it is sampled low, 1 guard sample
   * - pulses
     - 1, 2 and 9 edges
     - 2, 3 and 10, each with 1 by the guard
   * - toggling
     - high at every other edge, 7 times over 13 edges
     - 14, 7 (every gap stays zero)
   * - one-cycle gap
     - 3 edges, 1 low, 3 edges
     - 8, 2 (the gap stays zero)
   * - two-cycle gap
     - 2 edges, 2 low, 2 edges
     - 6, 2, with one sample sent between them
   * - guard on a swap's target sample
     - one edge, so that blank zeroes sample T - 1 and the guard sample T
     - 2, 1; sample T + 1 is the first of the new set, and T - 1 and T are told apart from the other set
   * - across a core reset alone
     - high from before the reset to edge *R* + 15
     - 1, 1: the guard zeroes the first sample after the reset
   * - across both resets
     - high from before both resets to edge *R* + 16
     - 2, 1: blank zeroes the first sample after the resets and the guard the second
   * - first cycle after a core reset
     - edge *R* only
     - 0: it reaches no valid sample, and the first samples after the reset leave with ``tap_valid`` high
   * - after a clk_fab reset alone
     - one edge, in traffic
     - 2, 1

``test=blank`` prints ``FIGURE guard_cycles``, the number of zero samples that follow the one zeroed by the last
blanked edge, from the assertion and release case. The change's goal reads it as ``bench_guard_cycles`` and asks
for exactly 1. Release 1.1 gives 0. ``make bench-guard-fault`` runs ``test=blank`` on a copy of the output stage
without the guard terms, which must fail with ``guard_cycles 0`` and a guard sample that is not zero.

Results of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 mends the AHB slave (run r35) and adds the testbench case of transfers taken at *F0* of a clk_fab
reset, so the RTL, the testbench and the layout are new. Its figures come from the release run r36 (``make
signoff SIGNOFF_OPTIONS=--record`` from a clean clone, then ``make signoff`` and ``signoff run CONFIG
--release`` from another) and from run r35 for the further mutant draws (``signoff run CONFIG --only
lock,design,bench,mutants,coverage --seed N``), the sweep and ``make bench-f0-fault``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff/dpd.toml``, 889 ps
     - ``signoff/dpd_1228.toml``, 813.8 ps
   * - Bench on the RTL
     - 12 of 12 runs pass, ``test=crossing`` seed 21 at clk_core 1.52 ns among them; 1.0 samples per cycle,
       latency 15, blank 2 edges, guard 1 sample
     - the same
   * - Bench on the synthesized and routed netlists
     - 24 of 24 pass, from three random starts and from all ones
     - the same
   * - Coverage
     - 98.9% of lines (533 of 539), 99.0% of branches (200 of 202)
     - the same
   * - Mutants, seed 0
     - 29 of 30, 18 of 20; survivors 9, 98 and 109, one mutant of each draw proved equivalent
     - the same
   * - Mutants, seed 1
     - 30 of 30, 19 of 20; survivor 94
     - 30 of 30, 19 of 20; survivor 93 (the same mutant)
   * - Mutants, seed 2
     - 29 of 30, 20 of 20; survivor 8, left undecided by the prover, after mutant 6 was proved equivalent
     - the same
   * - Transfers taken at *F0* (``make bench-f0-fault``)
     - both ``test=crossing`` runs fail on the slave of release 2.1, as they must
     - the same
   * - Seed sweep (``make bench-sweep``)
     - 356 of 356 runs pass in the simulator
     - the same
   * - Equivalence and comparison with the RTL
     - 5,359 registers, 132 outputs and 740 SRAM inputs of the routed netlist proved equal to the synthesized
       netlist (``equiv``) and those of the synthesized netlist to the RTL (``rtl``), with ``scan_en`` at 0
     - the same
   * - Latency (``make latency``)
     - 15 cycles, 13.335 ns, on the RTL and both netlists
     - 15 cycles, 12.207 ns
   * - Clock slew and port registers (``make clock-checks``)
     - 54.1 ps at SS; port registers within 7.7 ps of the mean; func and shift
     - the same
   * - DRC, default draw and further seeds (``make drc-seeds``)
     - 0 judged markers on 36 windows in the release run, and on 129 of the 150 windows over 30 runs (r36)
     - the same layout

The own checks of the release run passed at both grades, each failing on its bad inputs: scan shift through 8
chains of 5,349 flip-flops (736, 736, 737, 736, 737, 736, 737 and 194) with the 72 spare flip-flops off the
chains, scan capture (770,256 bits over 144 patterns, 0 differ), four-state reset on the RTL and the routed
netlist, spare cells, register fanout (24 at most), SLVT 5.5%, the spare-use copy and the views of both grades.
``make bench-sweep-signoff`` was not run for release 2.2.

Results of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 changes the testbench alone, on the RTL and layout of release 2.0. Its figures come from the release
run r34 (``make signoff`` from a clean clone, then ``signoff run CONFIG --release``) and from run r33 for the
further mutant draws (``signoff run CONFIG --only lock,design,bench,mutants,coverage --seed N -j 2``), the sweep
and the Booth digit phase.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff/dpd.toml``, 889 ps
     - ``signoff/dpd_1228.toml``, 813.8 ps
   * - Bench on the RTL
     - 12 of 12 runs pass, ``test=swaps`` seed 115 among them; 1.0 samples per cycle, latency 15, blank 2 edges,
       guard 1 sample
     - the same
   * - Bench on the synthesized and routed netlists
     - 24 of 24 pass, from three random starts and from all ones
     - the same
   * - Coverage
     - 98.9% of lines (533 of 539), 99.0% of branches (200 of 202)
     - the same
   * - Mutants, seed 0
     - 29 of 30, 18 of 20; survivors 9, 98 and 110
     - 29 of 30, 18 of 20; survivors 9, 97 and 109 (the same mutants)
   * - Mutants, seed 1
     - 30 of 30, 19 of 20; survivor 94
     - 30 of 30, 19 of 20; survivor 93 (the same mutant); mutants 1 and 96 (98 in r31) caught
   * - Mutants, seed 2
     - 29 of 30, 20 of 20; survivor 32, after mutants 6, 8 and 31 were proved equivalent
     - the same
   * - Booth digit phase of ``test=saturation``
     - every weight, slot and sign combination driven (448, 256 and 128 in layers 1, 2 and the output layer)
     - the same
   * - Seed sweep (``make bench-sweep``, ``make bench-sweep-signoff``)
     - 356 of 356 runs pass in the simulator and 356 of 356 in the sign-off command's bench
     - the same
   * - ``test=swaps`` seed 115 with release 2.0's testbench (``make swaps-115-release-2.0``)
     - fails, as it must, with a refusal for the lead
     - passes with release 2.0's testbench as well

The own checks of the release run passed at both grades, as in release 2.0, on the same final DEF.

Results of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 was verified on the mainline's sources with the locked testbench, under both configurations, in the
release run r31: ``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone, then ``make signoff`` from
another, both giving the same figures. The further mutant draws come from ``signoff run CONFIG --only mutants
--seed N -j 2`` on the same sources.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff/dpd.toml``, 889 ps
     - ``signoff/dpd_1228.toml``, 813.8 ps
   * - Bench on the RTL
     - 12 of 12 runs pass; 1.0 samples per cycle, latency 15, blank 2 edges, guard 1 sample
     - the same
   * - Bench on the synthesized and routed netlists
     - 24 of 24 pass, from three random starts and from all ones
     - the same
   * - Coverage
     - 98.9% of lines (533 of 539), 99.0% of branches (200 of 202)
     - the same
   * - Mutants, seed 0
     - 29 of 30, 18 of 20; survivors 9, 98 and 110
     - the same
   * - Mutants, seed 1
     - 30 of 30, 19 of 20; survivor 94
     - 29 of 30, 18 of 20; survivors 1, 94 and 98 (below)
   * - Mutants, seed 2
     - 29 of 30, 20 of 20; survivor 32, after mutant 8 and two others were proved equivalent
     - the same
   * - Equivalence and comparison with the RTL
     - 5,359 registers, 132 outputs and 740 SRAM inputs proved equal, with ``scan_en`` at 0
     - the same
   * - Latency (``make latency``)
     - 15 cycles, 13.335 ns, on the RTL and both netlists
     - 15 cycles, 12.207 ns
   * - Clock slew and port registers (``make clock-checks``)
     - 48.2 ps at SS; port registers within 8.9 ps of the mean; func and shift
     - the same
   * - DRC, default draw and further seeds (``make drc-seeds``)
     - 0 judged markers on 36 windows in the release run, and on 133 of the 150 windows over 61 runs (r32)
     - the same layout

Survivors 9, 98, 110, 94 and 32 are the unreachable mutants of the tables under *Mutants*. Two survivors of seed 1
at 813.8 ps were reachable. Mutant 1 inverts ``~recode[2*digit+1]`` in the ``two`` term of digit 3 of output neuron
0's weight from input 0 (``rtl/dpd_pkg.sv``, line 43), so a digit code of 100 (-2) becomes -0 and one of 110 (-1)
selects both multiples. At 889 ps ``test=saturation`` (seed 18) catches it by wrong DAC samples from index 586 on,
under its large negative set. At 813.8 ps the same run passes. Mutant 98, the acknowledge raised in the decode
cycle (mutant 97 of the table of seeds 1 and 2), stays inside the wait-state bounds at 813.8 ps. This run's list of
survivors named mutant 1 and 94 only. Release 2.1 catches both (*Results of release 2.1*).

The own checks of the run passed on the layout, each failing on its bad inputs (at both grades where it reads
constraints): scan shift through 8 chains of 5,349 flip-flops with the 72 spare flip-flops off the chains, scan
capture (770,256 bits over 144 patterns, 0 differ), four-state reset on the RTL and the routed netlist, spare
cells, register fanout (24 at most), SLVT 7.9%, the spare-use copy, and the views of both grades.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 was verified on the patched copy of release 1.1's sources that its commit builds, under its own
sign-off configuration. The figures come from ``signoff run signoff/dpd_eco1.toml --only
design,bench,mutants,coverage -j 4`` in that commit, once for each draw (``--seed 1`` and ``--seed 2`` for the
further draws), and the own checks from its ``make checks-eco1``. The make targets in the table are those of
that commit. On the mainline the same files stand in ``rtl/``, ``tb/`` and ``model/``, and ``make model-agreement``,
``make bench-guard-fault`` and ``make function`` give the figures of run records r24 and r25.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the patched copy
   * - Bench in Verilator (sign-off)
     - 12 of 12 runs pass in each draw's run, in 2.0 to 2.4 s of simulation for all twelve; 1.0 samples per
       cycle, latency 15, blank 2 edges, guard 1 sample
   * - Bench in the simulator (``make bench-eco1-sim``)
     - 12 of 12 runs pass, with the same figures
   * - Patched blank run on release 1.1's output stage (``make bench-eco1-fault``)
     - fails, as it must, with ``guard_cycles 0``
   * - Coverage
     - 98.9% of lines (533 of 539), 99.0% of branches (200 of 202), in each draw's run
   * - Mutants, seed 0
     - 29 of 30 caught over all modules, 18 of 20 in control logic
   * - Mutants, seed 1
     - 30 of 30, 19 of 20
   * - Mutants, seed 2
     - 29 of 30, 20 of 20
   * - Model (``make model-check-eco1``)
     - the patched model's self-test passes (185 checks), and it writes the committed vectors unchanged
   * - Model against the RTL (``make model-agreement-eco1``)
     - 7,991 cycles of all nine DAC and tap port values agree, 24 samples blanked of which 2 by the guard
   * - Release 1.1's model against the patched RTL (``make model-agreement-eco1-fault``)
     - fails, as it must, on exactly cycles 4700, 4701, 7358 and 7359
   * - Latency (``make latency-eco1``)
     - 15 cycles on the patched RTL
   * - Four-state reset run (``make xprop-eco1``)
     - no control output unknown after the resets on the patched RTL; ``make xprop-eco1-fault`` fails, as it
       must, on a copy whose ``guard`` never takes the blank
   * - Index wrap (``make index-wrap-eco1``)
     - passes on the patched RTL with the patched testbench, two seeds
   * - Patched copy (``make eco1-source-fault``)
     - refused, as it must, on an output stage with the tap term changed and on one shifted by a line

Every mutant drawn in the output stage was caught. In seed 0 they were ``blanked`` stuck at 0 in the zeroing
select of ``dac_i`` (by ``test=blank``) and ``blanked`` stuck at 1 (by ``test=rejects``). In seed 1 they were
``~guard`` stuck at 0 in the tap term (by ``test=rejects``), ``dac_valid`` inverted, and ``blanked`` stuck at 0
(by ``test=blank``). In seed 2 they were ``dac_valid`` inverted and its reset constant inverted. No draw took the
``guard`` register itself, which ``make bench-eco1-fault`` covered instead. Every survivor is one that the release
1.1 tables above already show to be unreachable from the ports:

.. list-table::
   :header-rows: 1

   * - Seed
     - Survivors
     - Same mutant in release 1.1
   * - 0
     - 9, 97 and 109
     - 9, 97 and 109 of seed 0, as run r16 numbered them
   * - 1
     - 94, read address copy loaded in every cycle
     - 94 of seed 1
   * - 2
     - 32, the flag that the sample two back exists stuck at 1 for the Q tap, after mutants 8 and 31 were
       proved equivalent
     - 32 of seed 2, in the run that proved mutant 8

The change's layout stage finds the three pins that its terms take over by their nets and stops if a net has other
than the one load that it expects. ``make eco1-stage-fault`` of its commit shows it stopping, and writing no
layout, on a copy of the base in which a spare inverter of island 34 also loads the ``dac_q`` select.

The netlist-level checks of the change ran in run record r21: sign-off's gate-level simulation of every
testbench run on the resynthesized and the changed netlists, its equivalence of the changed netlist with the
resynthesized patched RTL and its comparison with the patched RTL, and the own checks on the changed layout in
*Spares in use* above.

Known limits
------------

* The simulator that the sign-off command uses settles a combinational net fed only by ports that the testbench
  classes drive once at time zero, when any delay in the testbench comes from a variable. Every delay in the
  testbench is therefore built from literal steps (``wait_ps``). The tools notes give the smallest case.
* The latency check measures the pass-through path after reset. The timing of the correction path rests on the
  bit-exact swap runs of the testbench and on the model comparison.
* The wait-state bounds hold over every phase of the two clocks, so for an access right behind another a fault
  that moves an acknowledge by one clk_core edge shows only where the count leaves the bound of its kind. One edge
  early is seen there at 889 ps only for window reads and at 813.8 ps only for accesses that the core answers on
  its fifth edge (activation writes and ERRORs from the core).
* An ERROR of a core access is put down to a core reset from the testbench's own drive of ``rst_core_n``, from two
  clk_core edges before the address phase on. The bound of such an ERROR is wide (2 wait states to one more than the
  longest OKAY).
* The exact wait-state count is checked only for accesses that wait for no earlier acknowledge. An access right
  behind another is held to the bounds alone.
* The Booth digit phase of ``test=saturation`` is written for H = 4 and fails on a design that reports another
  H. Its fault model covered the ``two`` term of the recoding (run r33); faults of the ``one`` and ``negative``
  terms were not simulated.
* The model comparison runs the RTL only, at one phase of the two clocks, and its event format has no resets
  and no reads.
* The scan capture test runs in zero-delay simulation, so it checks the capture logic and the return of
  ``scan_en`` to 0, not their timing. Its directed patterns rest on the conditions file, which names registers
  and encodes state values by hand, so a change of those registers needs a change of the file. The check fails
  rather than pass when a condition no longer moves its registers.
* Only H = 4 is run in the testbench. H = 3 was only elaborated, linted and synthesized (run record r01).
