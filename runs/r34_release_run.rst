r34 Release run of release 2.1
===============================

Release 2.1 changes only the testbench (run r33) on the RTL and layout of release 2.0. Its release run rebuilds
everything from a clean clone of commit 0682a27 with its history and an empty build folder, on 15 cores.

1. ``make signoff`` exited 0 after 27 min 18 s. It closed the layout to the 1.2288 GS/s grade, rebuilt release
   1.1's final layout for the frozen check, and gave SIGNOFF PASS for ``signoff/dpd.toml`` and
   ``signoff/dpd_1228.toml``, 30 checks each, record included, then passed every own check at both grades. No
   recorded figure moved by more than the record check allows, so ``runs/signoff.csv`` keeps the rows of r31
   and no ``--record`` run was needed. The final DEF has the SHA-256 of release 2.0's release run:

   .. code-block:: text

      3d222b5a828ca55460e2160828a87c5c34167a9c2eaaee856ada4954d1a1de8d  build/flow/final/dpd.def

2. ``signoff run CONFIG --release -j 4`` in the same clone, both configurations side by side, on the layout of
   step 1: SIGNOFF PASS for ``dpd`` (30 checks, 10 min 27 s) and ``dpd_1228`` (30 checks, 10 min 34 s), with 4
   checks not applicable in each (antenna, rebuilt, levels, faults).

The verdict lines of step 1:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 240 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dpd: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 256 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dpd_1228: 30 passed; not applicable: antenna, rebuilt, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - ``dpd``, 889 ps
     - ``dpd_1228``, 813.8 ps
   * - Bench on the RTL (12 runs, seed 115 of ``test=swaps`` among them)
     - 12 of 12 pass; 1.0 samples per cycle, latency 15, blank 2 edges, guard 1 sample; 2.4 s of simulation
     - the same; 2.2 s
   * - Bench on the synthesized and routed netlists
     - 24 of 24 pass, from three random starts and from all ones
     - the same
   * - Coverage
     - 98.9% of lines, 99.0% of branches
     - the same
   * - Mutants, seed 0
     - 29 of 30, 18 of 20; survivors 9, 98 and 110
     - 29 of 30, 18 of 20; survivors 9, 97 and 109
   * - Setup at SS, func and shift
     - +78.1 ps, +135.8 ps
     - +30.2 ps, +60.6 ps
   * - Hold at SS and FF
     - +25.1 ps, +9.9 ps
     - the same
   * - Power, workload (estimate)
     - 44.5 mW
     - 48.7 mW
   * - Static IR drop (estimate)
     - 1.41%
     - 1.55%
   * - Own checks
     - latency 15 cycles, 13.335 ns; port registers within 8.9 ps of the mean in func and shift; views of both
       grades; scan, scan capture, four-state reset, spares, fanout, SLVT share; each shown failing on its bad
       inputs
     - latency 15 cycles, 12.207 ns; the rest as at 889 ps

Every figure of the layout equals that of r31. The mutant draws of seeds 1 and 2 at both grades, the seed sweep
and the Booth digit phase's proofs are in run r33. CI (``.ci/run`` on a clean clone of commit 0682a27, empty
HOME) passed in 3 min 43 s.

Not run in the release run: DRC beyond the default draw (run r32), placement seeds 2 and 3 (r30), and gate-level
timing simulation.
