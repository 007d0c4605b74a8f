Design review findings
======================

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below names a failing case that was worked through the plan, the fix that
the plan and this specification carry, and the test or run that shows the fix. Findings R1 to R13 come from the
first review of the plan, R14 to R16 from a second reading of the plan against the requirements, R17 from the
review of the first full pass, R18 to R21 from the review of the release 1.2 change order, and R22 to R25 from the
review of release 2.0, the 1.2288 GS/s grade. The last column says what has been run on the design as it stands.
The tests of R18 to R21 are make targets of release 1.2's commit ``ff08407``, which ``make start-1.2`` checks out;
the mainline keeps the spare-use checks (``make spare-use``, ``make spare-use-fault``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 22 13

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - serious
     - A core reset arrives while a swap is pending. The core clears its mark and staging, but the clk_fab side
       keeps the swap pending and refuses every later swap and every write to that bank.
     - The swap state lives in the clk_core domain and a core reset cancels it. The slave sets the sticky
       ``CORE_RESET`` bit when it sees a core reset, and swap commands get ERROR until software clears it.
     - Testbench reset run: core reset before the command, between acceptance and target, and with the mark in
       each stage, then a new swap that must land on its target.
     - passes (``test=rejects``, ``test=directed``, ``test=resets``)
   * - R2
     - serious
     - A clk_fab reset one cycle after an SRAM write request clears the held address and data, and the core writes
       zeros into word 0 of bank 0.
     - The crossing's address, data and command registers have no reset. The core acts only on a request that it
       has seen low since its own reset ended.
     - Testbench reset run: a clk_fab reset in each clk_fab cycle of an SRAM write, with the word read back and
       compared.
     - passes (``test=crossing``)
   * - R3
     - serious
     - The correction is released by the first swap reaching the output layer, so samples T-3 to T-1 leave with
       unknown weights from power-up.
     - Each sample carries a set-loaded bit, cleared by the core reset and set from the marked sample on, that
       forces the correction to zero.
     - Gate-level runs of the testbench from random and all-ones starts, with the first swap after reset, and a
       four-state run from power-up.
     - passes: gate-level runs from three random starts and all ones, and the four-state reset run (r16, r20)
   * - R4
     - minor
     - A retried swap overwrites staging before the output layer has loaded, or a bias loads one edge early, so
       one sample mixes two sets.
     - A swap stays pending until the output layer has loaded, and each parameter register loads at the edge where
       the marked sample enters the stage that first reads it.
     - Testbench swap run: back-to-back swaps by a retry loop, and a bias-only swap.
     - passes (``test=swaps``)
   * - R5
     - minor
     - Blank passes through a port register, a replica and the output register, which meets the 3-cycle limit with
       no margin.
     - Several blank port registers each mask at most 24 output register inputs directly, so the output is zero
       two edges after blank is sampled.
     - Testbench blank run, which counts edges from blank at the pin to the first zero output.
     - passes, 2 cycles (``test=blank``)
   * - R6
     - serious
     - A second swap reaches the core while one is pending, and the loader reads its set into staging before it is
       rejected.
     - The core decides acceptance on arrival, and a rejected command reads no SRAM and captures no parameter.
     - Testbench rejected-swap run: a second command while pending, with a good and with a short lead, checking
       every output from T-3 on.
     - passes (``test=rejects``)
   * - R7
     - serious
     - Narrow channels beside each SRAM stack leave row segments under 14 um that get no well tap.
     - Stacks are mirrored in pairs around one shared channel of about 20 um, with taps in every remaining row or
       the row cut.
     - The placed-design check in CI fails on an untapped row segment beside a macro, and the early sign-off run
       judges taps on the placed DEF.
     - passes on the placed DEF (r04)
   * - R8
     - minor
     - The input valid drives the tap line, the power history and the index counter, and the loader strobe drives
       71 clock gates, both over 24 loads.
     - The input valid and the loader strobes are replicated like the other broadcast signals, and port registers
       count too.
     - The register-fanout script on the synthesized netlist, and on the routed netlist in the first full pass.
     - passes on the synthesized, stitched and routed netlists, at most 24 loads (r03, r16, r20)
   * - R9
     - serious
     - A layer-2 tree of 22 rows needs seven full-adder levels (about 620 ps) plus Booth selection and wire, over
       the 670 ps left after a loaded scan flip-flop.
     - Every layer's tree gets two stages, and the stage budget is 670 ps.
     - The worst path of each stage at the slow corner after placement, then sign-off setup in the first full pass.
     - passes: sign-off setup +31.4 ps at SS (r16), +28.5 ps (r20)
   * - R10
     - minor
     - The outline was sized from the SRAMs' Liberty area, which is smaller than their LEF footprint.
     - The outline is sized from the LEF footprint and the synthesized area.
     - The placed-design check, which measures utilization on the floorplan.
     - passes, 53.9% (r04)
   * - R11
     - minor
     - An ICGx1 reaches the 60 ps clock slew limit at about nine flip-flops, and an SRAM clock pin on a shared
       leaf buffer reaches 77 ps.
     - Buffers behind each clock gate, and each SRAM clock gated on its own with its own leaf driver.
     - Sign-off clocks check and a clock-slew measurement at every corner, in the first full pass.
     - passes: clock slew 19.3 ps at TT in sign-off, 51.4 ps worst at SS in the flow's check (r05, r16); 18.9 ps and 46.6 ps (r20)
   * - R12
     - minor
     - The east output budget was stated as under 300 ps, but the port window and derate leave about 240 ps.
     - The budget is 240 ps from the port register's clock pin.
     - Sign-off output path slack in func at the slow corner, in the first full pass.
     - passes: sign-off setup, output paths included, +31.4 ps at SS (r16), +28.5 ps (r20)
   * - R13
     - minor
     - With free-running SRAM clocks the Liberty power already holds about 3 mW per SRAM, and the 3 mW IR budget
       would count it twice.
     - SRAM clocks are gated, so the workload's SRAM power is access power only and the 3 mW budget stands alone.
     - Sign-off power report, macro figures, in the first full pass.
     - passes: the SRAMs draw 31.3 mW of the 44.4 mW workload power, the 30 mW budget and 1.3 mW of gated Liberty power (r16)
   * - R14
     - serious
     - Bank 1 is active and a swap to bank 0 is pending. A clk_fab reset alone clears the slave's copy of the
       pending flag and locks, so the trainer can write the bank being loaded, and a second swap overwrites the
       staging and the target of the first.
     - The pending state, the active bank and the activation shadow registers live only in the clk_core domain,
       and the core alone accepts swaps and bank writes. The slave keeps no copy to lose.
     - Testbench reset run, case of a clk_fab reset with a swap pending: a second swap and writes to both banks
       must be refused, and the first swap must take effect intact.
     - passes (``test=directed``)
   * - R15
     - serious
     - A core reset that falls entirely inside a clk_fab reset is never seen by the slave, so a target computed
       before the reset is accepted against the restarted index.
     - The sticky ``CORE_RESET`` bit resets to 1 on a clk_fab reset, so software must clear it before any swap
       command is accepted.
     - Testbench reset run: core reset inside a clk_fab reset, then a swap command that must get ERROR until the
       bit is cleared.
     - passes (``test=directed``)
   * - R16
     - serious
     - The reset distribution drops the first samples after release, so the core's index 0 is a later sample than
       the one a user counts from the port, and every swap lands late by that user's count.
     - The first accepted sample is defined at the port: it is the first valid sample captured at edge R + 2, where
       R is the first edge that samples the reset high, and it has index 0. The input valid and the index counter
       are released by the same reset replica.
     - Testbench reset run: valid samples at R, R + 1 and R + 2, and a swap targeted at a small index.
     - passes (``test=directed``)
   * - R17
     - minor
     - ``scan_en`` is held by case analysis in both modes, so its tree to 5,372 scan-enable pins and the test
       enables of 134 clock gates is timed in no mode, and a poor tree would reach the tester unseen. The first
       layout's tree was a chain of seven buffers, 1.65 ns from the ``clk_core`` edge and up to 210 ps of slew
       at SS.
     - ``func`` holds ``scan_en`` at 0. ``shift`` times it as an input against both 10 ns clocks with the
       356 ps budget of ``clk_core``, so that at the other clock's registers it also meets the crossing bound.
       The flow builds the enable's tree itself: a root at the port, 16 branches and 256 leaves over the
       enable pins, split by location.
     - Sign-off in ``shift``: setup, hold, slew and fanout of the enable tree at SS and FF; the flow's shift
       report gives the worst arrival and slew.
     - passes (run records r13, r16 and r20)
   * - R18
     - serious
     - Release 1.2 splices ``guard`` into a chain. The scan check still reads the global-placement stitching
       record (736 flip-flops) and traces 737, the spare check fails because the flip-flop's D, SE and SI leave
       the tie net and its QN drives a net, and the capture check finds the patched reference's ``guard`` on no
       chain.
     - The change writes its own stitching record and a list of the spares in use with the function of each.
       The scan, capture and spare checks read both, hold a listed spare to its pins and chain place and compare
       a listed flip-flop with its register, and keep the old rules for every unlisted spare.
     - ``make eco1-checks`` on the changed layout; ``make eco1-checks-fault``, in which an unlisted spare
       spliced into a chain, a list without the flip-flop, a moved pin and a wrong chain place must fail;
       ``make spare-use`` and ``make spare-use-fault`` on a copy of release 1.1 with a spare in use.
     - passes (run record r21)
   * - R19
     - minor
     - Joining ``guard`` to a chain of 737 makes it 738 and the longest chain, and a test program built from
       release 1.1's chain table miscompares on every pattern of that chain.
     - The change joins a chain of 736, so the longest stays at 737, and release 1.2's integration notes carry
       the new chain table.
     - The scan check compares the traced chains with the committed table ``eco/scan_chains.txt``, and
       ``make eco1-checks-fault`` shows it failing on a table with chain 0 changed.
     - passes (run record r21; chain 5 grows to 737)
   * - R20
     - serious
     - The committed cases zero the DAC samples at cycles 4679 to 4699 and 7357 by blank. On the patched RTL the
       guard also zeroes the samples at 4700 and 7358 and drops their ``tap_valid`` at 4701 and 7359, so the
       model of release 1.1 differs from it on four cycles, and release 1.2 would ship a model that is not
       bit-exact. Changing the model in place would instead break the comparison with the locked release 1.1 RTL.
     - The model's guard is part of the change order's patch, and release 1.2 ships the patched model. Model
       agreement also runs on the patched copy, with the guard sample after each blank counted among the
       blanked ones.
     - ``make model-agreement-eco1`` compares the patched model with the patched RTL, and
       ``make model-agreement-eco1-fault`` requires release 1.1's model to differ from the patched RTL on exactly
       cycles 4700, 4701, 7358 and 7359.
     - passes: 0 of 7,991 cycles differ, 24 samples blanked of which 2 by the guard; the fault case differs on
       exactly the four cycles
   * - R21
     - serious
     - The spares, their tie nets and the scan-enable tree are dont_touch in the routed database, so the
       change's edits are refused, or go through only after the flag is cleared on more objects than the change
       needs, which would leave repair free to resize or rewire unrelated spares later.
     - The change order's stage clears dont_touch on exactly the objects that it edits, makes the edits, sets the
       flag again on each of them and logs every step.
     - The stage's log ``build/eco1/final/edits.txt`` lists every edit and flag with no database error, and
       ``make eco1-checks`` finds every spare that the list does not name unchanged, tied and open.
     - passes (run record r21): 8 flags cleared and set again (6 spares, the island's tie net, one scan-enable
       leaf net), 21 pin edits, 13 nets routed again
   * - R22
     - minor
     - A window read is acknowledged on the core's seventh edge after the request, 6 *Tc* after it. At 889 ps that
       is 5,334 ps, over two clk_fab periods, so the read always takes 6 wait states. At 813.8 ps it is 4,883 ps,
       so when the first clk_core edge after the request comes within about 117 ps of it, the acknowledge is
       caught one clk_fab edge earlier and the read completes after 5. The testbench's fixed floor of 6 then
       fails 6 of the 12 runs of the grade on correct RTL, and the interface document's "at least 6" holds only at
       889 ps.
     - No RTL change. The interface document gives the shortest and longest wait states of every access kind as a
       function of both clock periods, including the wait for the previous acknowledge to fall and an access that
       a core reset ends. The testbench derives both bounds for every transfer from the clk_core period of its
       run and the clk_fab period that it drives, and prints the range that it saw for each kind.
     - The testbench at 0.889 and 0.8138 ns (``signoff run`` of ``signoff/dpd.toml`` and ``signoff/dpd_1228.toml``
       with ``--only lock,design,bench``), which prints the wait states of each kind; ``make bench-wait-fault``,
       in which an RTL copy that acknowledges every access one clk_core edge early must fail at both periods on
       the bound alone.
     - passes (runs r25 and r31): 12 of 12 runs at each period, window reads 6 wait states at 889 ps and 5 to 6
       at 813.8 ps, every kind within its bound; the fault target fails as it must. The testbench was locked
       then. Release 2.2 (r36): 12 of 12 runs at each period, the crossing run of seed 21 at clk_core 1.52 ns
       among them, every kind within its bound
   * - R23
     - serious
     - The integration notes leave the chip 1.0% of the 3% and so hold the block to 2.0%. The block's 1.995% at
       1.125 GHz scales with the clock to about 2.19% at 1.2288 GHz, where each SRAM counts 3.3 mW, so a chip
       built to the notes reaches about 3.2% at the grade. M8, V8 and M9 are frozen and cannot be strengthened.
     - The grade's power and drop come from the workload at 813.8 ps. The layout showed the worst drop in the
       north rows of the logic, above the last M6 pair, with SRAM 5 next. The M5 and M6 straps over the SRAMs go
       from 5.4 to 2.7 um and the logic's M6 pairs move so that the last lies 2.24 um inside the north edge; M7
       over the SRAMs stays at 5.4 um, because a denser M7 adds V7 cuts to the frozen M8.
     - Sign-off's power and IR checks at both periods on trial layouts, with the frozen check against release
       1.1, and ``make ir-map`` for the place of the drop (run records r27 and r28).
     - passes as an estimate on release 2.0's signed-off layout (run r31): 1.55% at 813.8 ps and 1.41% at
       889 ps (48.7 and 44.5 mW), from 2.02% before the change, within the notes' 2.0% at both clocks; M8, V8
       and M9 unchanged. Release 2.2's layout (r36): 1.43% at 813.8 ps and 1.31% at 889 ps (48.6 and 44.4 mW),
       the worst drop at a clock buffer in the north-west of the logic
   * - R24
     - serious
     - The lock holds release 1.1's ``rtl/`` and ``tb/``, so merging the release 1.2 change order fails the lock
       check on its first landing. A grade configuration that includes the block's limits file cannot hold the
       grade's 813.8 ps period or its 529 ps east budgets, because an included file cannot be overridden.
     - ``rtl/`` and ``tb/`` leave the lock for the merge, and the grade gets its own locked limits file. Each
       configuration includes its own limits and the common ``signoff/dpd.implementation.toml``, and each
       grade's period, east budget and crossing bound stand in one constraints file of their own. The testbench is
       locked once R22 has landed. Releases 1.1 and 1.2 stay buildable from their commits (``make start-1.1``,
       ``make start-1.2``).
     - ``signoff lock`` and ``signoff run`` of both configurations with ``--only lock,design,bench``, in
       ``make test``; ``make start-1.2`` rebuilds release 1.2's final DEF with the SHA-256 of its release run.
     - passes (run records r24, r25 and r31): the lock held the testbench and both limits files, and
       ``make start-1.2`` gave release 1.2's final DEF with the SHA-256 of r23 in r31. In release 2.2 the lock
       holds both limits files and the rows that the testbench's pending list may hold, and that list is empty
   * - R25
     - minor
     - The worst FF hold, +10.0 ps, is a scan link from a neuron result register, and the same registers launch
       the worst setup paths, about -47 ps at 813.8 ps. If they are RVT and move to SLVT, their scan-link hold at
       FF goes to about -1.8 ps.
     - The launching flops' threshold is a flow setting (``LAUNCH_FLAVOUR``), LVT first, and a swap is followed
       by hold repair on the scan inputs alone. SLVT flops count against the 28% cap, which the placement stage
       checks. The layout showed that synthesis and repair already make 66 to 80 of the 80 result registers SLVT,
       in release 1.1 too, so the lever has little left to give.
     - Trials at placement with the flops as synthesized, as LVT and as SLVT, with the scan links from the
       result registers listed at FF after the clock tree and after the repair stage (run record r26).
     - done: LVT lost 23.6 ps at placement, SLVT gained nothing on the worst path; after the repair stage every
       scan link had +10.1 to +10.5 ps at FF (before hold repair -5.6 ps as LVT, -4.4 ps as SLVT). The grade's
       best trial leaves the flops as synthesized. Release 2.0 (r31): worst hold at FF +9.9 ps in both modes at
       both clocks, a scan link (``u_layer1.breakpoints[15]`` to ``breakpoints[17]``/SI), and +9.8 to +9.9 ps
       over placement seeds 1 to 3 (r30). Release 2.2 (r36): +9.7 ps in both modes at both clocks, a scan link
       (``u_layer1.g_neuron[0].u_neuron.result[0]`` to ``result[1]``/SI)
