r36 Release run of release 2.2
===============================

Release 2.2 mends the AHB slave (run r35), so its RTL, testbench and layout are new. Its release run had two
steps, each from a clean clone of main with its history and an empty build folder, on the machine's 15 cores
beside the DRC seeds below.

1. ``make signoff SIGNOFF_OPTIONS=--record`` at commit 789b7bf exited 0 after 64 min 17 s. It closed the layout
   to the 1.2288 GS/s grade, rebuilt release 1.1's final layout for the frozen check, and gave SIGNOFF PASS for
   ``signoff/dpd.toml`` and ``signoff/dpd_1228.toml``, 29 checks each, with record not applicable because it
   wrote the figures, then passed every own check at both grades, each failing on its bad inputs. Commit f709f02
   holds the new rows of ``runs/signoff.csv``.

   .. code-block:: text

      N/A   record       17 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS dpd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      SIGNOFF PASS dpd_1228: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

2. ``make signoff`` at commit f709f02 exited 0 after 65 min 20 s, with every own check passing at both grades,
   and ``signoff run CONFIG --release -j 4`` in the same clone, both configurations side by side on the layout of
   this step, passed in 26 min 20 s (``dpd``) and 25 min 9 s (``dpd_1228``), with no check left out:

   .. code-block:: text

      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS dpd: 30 passed; not applicable: antenna, rebuilt, levels, faults
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS dpd_1228: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS dpd: 30 passed; not applicable: antenna, rebuilt, levels, faults        (--release)
      SIGNOFF PASS dpd_1228: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

   ``make port-timing`` in that clone gave every figure of the integration notes' port table (the models of
   both grades, from the clock pin and against the constraints' port delays), with the smallest setup margin at
   ``dac_blank``, 88.6 ps at 813.8 ps. Its smallest hold margins are those of ``scan_in`` on clk_fab in shift
   (23.5 ps) and ``rst_fab_n`` (25.0 ps), which that table does not list.

Both clean builds gave the final DEF of run r35:

.. code-block:: text

   d165dd763445335ff93fea9961be420fdb41c9da2019647aa106bf030d642fa4  build/flow/final/dpd.def

Results
-------

.. list-table:: Release 2.2, from the sign-off reports and the own checks of step 1
   :header-rows: 1

   * - Check
     - ``dpd``, 889 ps
     - ``dpd_1228``, 813.8 ps
   * - Bench on the RTL (12 runs, ``test=crossing`` seed 21 at clk_core 1.52 ns among them)
     - 12 of 12 pass; 1.0 samples per cycle, latency 15, blank 2 edges, guard 1 sample
     - the same
   * - Bench on the synthesized and routed netlists
     - 24 of 24 pass, from three random starts and from all ones
     - the same
   * - Coverage
     - 98.9% of lines (533 of 539), 99.0% of branches (200 of 202)
     - the same
   * - Mutants, seed 0
     - 29 of 30, 18 of 20, one of each draw proved equivalent; survivors 9, 98 and 109
     - the same
   * - Setup at SS, func and shift
     - +104.7 ps, +121.2 ps
     - +29.5 ps, +46.0 ps
   * - Worst setup path, func
     - ``u_layer2.g_neuron[1].u_neuron.result[6]`` to ``u_layer2.activation_copy[1][16]``
     - the same path
   * - Hold at SS and FF
     - +25.2 ps, +9.7 ps, a scan link (``u_layer1.g_neuron[0].u_neuron.result[0]`` to ``result[1]``/SI)
     - the same
   * - Power at TT on the workload, SRAMs, leakage (estimate)
     - 44.4 mW, 31.3 mW, 1.31 mW
     - 48.6 mW, 34.4 mW, 1.31 mW
   * - Static IR drop, worst rail (estimate)
     - 1.311% (9.18 mV), VSS at a clock buffer at (16.04, 79.92)
     - 1.432% (10.0 mV), the same place
   * - Clock skew, port skew, clock slew (sign-off)
     - 19.5, 10.0 and 19.2 ps
     - the same
   * - DRC, default draw
     - 0 judged markers, 14,644 stock markers
     - the same
   * - Cells synthesized, placed, area, utilization
     - 22,834, 25,681, 4,450.8 um2, 59.9%
     - the same layout
   * - Own checks
     - latency 15 cycles, 13.335 ns, on the RTL and both netlists; clock slew 54.1 ps at SS and port registers
       within 7.7 ps of the mean; scan through 8 chains of 5,349 flip-flops, scan capture 770,256 bits with 0
       differing; four-state reset; spares; fanout 24 at most; SLVT 5.5%; views of both grades; each shown
       failing on its bad inputs
     - latency 15 cycles, 12.207 ns; the rest as at 889 ps

The figures equal those of the sign-off run of run r35 on the same layout. The mutant draws of seeds 1 and 2 at
both grades, the seed sweep and ``make bench-f0-fault`` are in run r35. CI (``.ci/run`` on a clean clone of
commit 2d0ad86, which holds this record's results in the documents, with an empty HOME) passed in 7 min 3 s,
beside no other run.

DRC windows
-----------

Sign-off's DRC checks 36 of the die's 150 windows a run. On the step 1 layout, which has the final DEF of both
steps, ``make drc-seeds SIGNOFF_CONFIG=signoff/dpd_1228.toml DRC_DEFAULT_RUN=<step 1's dpd_1228 run>`` ran the
20 seeds of ``DRC_SEEDS`` in two calls of 10 seeds each, one seed at a time, beside the release run, and a third
call ran seeds 1, 5, 7, 13 and 20 to 24, three side by side. A seed took 12 to 15 minutes there. ``make
drc-windows`` over all of them gave:

.. code-block:: text

   seed  0: 36 new,  36 so far, 0 judged markers, 14,644 stock markers
   seed  2: 21 new,  57 so far, 0 judged markers, 15,640 stock markers
   seed  3: 14 new,  71 so far, 0 judged markers, 14,654 stock markers
   seed  4: 11 new,  82 so far, 0 judged markers, 14,888 stock markers
   seed  6:  6 new,  88 so far, 0 judged markers, 16,124 stock markers
   seed  9:  3 new,  91 so far, 0 judged markers, 14,325 stock markers
   seed 14:  3 new,  94 so far, 0 judged markers, 15,363 stock markers
   seed 15:  5 new,  99 so far, 0 judged markers, 14,558 stock markers
   seed 16:  2 new, 101 so far, 0 judged markers, 14,062 stock markers
   seed 17:  4 new, 105 so far, 0 judged markers, 14,051 stock markers
   seed 18:  1 new, 106 so far, 0 judged markers, 15,829 stock markers
   seed 25:  0 new, 106 so far, 0 judged markers, 14,975 stock markers
   seed 26:  1 new, 107 so far, 0 judged markers, 15,629 stock markers
   seed 34:  1 new, 108 so far, 0 judged markers, 15,996 stock markers
   seed 35:  2 new, 110 so far, 0 judged markers, 14,703 stock markers
   seed 37:  1 new, 111 so far, 0 judged markers, 15,676 stock markers
   seed 40:  3 new, 114 so far, 0 judged markers, 14,991 stock markers
   seed 42:  4 new, 118 so far, 0 judged markers, 18,496 stock markers
   seed 49:  3 new, 121 so far, 0 judged markers, 15,041 stock markers
   seed 53:  4 new, 125 so far, 0 judged markers, 13,645 stock markers
   seed 69:  1 new, 126 so far, 0 judged markers, 14,012 stock markers
   seeds 1, 5, 7, 20, 22, 23, 24: 0 new each
   seed 13:  2 new, 128 so far, 0 judged markers, 13,931 stock markers
   seed 21:  1 new, 129 so far, 0 judged markers, 12,436 stock markers
   129 of 150 windows drawn by 30 seeds, judged markers 0

The 20 seeds of ``DRC_SEEDS`` reach 126 windows of this layout with the default draw, against 129 of release
2.0's. The 21 windows that no seed drew all lie in the five southern rows, which hold the SRAM stacks up to
y = 44.4 um: 17 overlap an SRAM, and 4 lie in SRAM channels (columns 8 and 14, in rows 0 and 1 and rows 2 and 3,
counting from the south-west corner). Release 2.2 keeps the power straps of release 2.0, so these are the
kind of windows that run r32 left undrawn.

Not run in the release run: placement seeds other than the default, gate-level timing simulation, and ``make
bench-sweep-signoff``.
