r25 AHB wait states at both clock ratios
========================================

At the 1.2288 GS/s grade the testbench failed 6 of its 12 runs on correct RTL (``signoff run
signoff/dpd_1228.toml --only lock,design,bench``, before the fix):

.. code-block:: text

   fail run/test=crossing,seed=15: BENCH FAIL: 25 errors in test crossing, stopping, after: ERROR at 518.354 ns:
       read 52c0 completed after 5 wait states, at least 6 are needed

Cause: a window read is acknowledged on the core's seventh clk_core edge after the request. At 889 ps that is
over two clk_fab periods after it, so the read always took 6 wait states and the testbench held every window
read to a floor of 6. At 813.8 ps six core periods are 4,883 ps, under two clk_fab periods, so a read whose
request comes just before a clk_core edge is acknowledged one clk_fab edge earlier and completes after 5
(design review finding R22).

Fix, with no RTL change: the interface document, section *Wait states*, gives the shortest and longest count of
every access kind as a function of both periods, and the testbench derives both bounds for every transfer from
the clk_core period of its run (``+period_ns``) and the clk_fab period that it drives, holding each transfer to
its own bound, and prints the range that it saw for each kind at the end of a run.

After the fix both configurations pass ``--only lock,design,bench`` (12 of 12 runs each) at commit 28906a4. The
wait states seen over the twelve runs, with the bounds of the testbench:

.. list-table::
   :header-rows: 1

   * - Access
     - 889 ps, seen (bound)
     - 813.8 ps, seen (bound)
   * - clk_fab register
     - 0 (0)
     - 0 (0)
   * - ERROR before the core is asked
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
   * - window write of the high half
     - 5 to 6 (5 to 6)
     - 5 (5)
   * - window read
     - 6 (6)
     - 5 to 6 (5 to 6)
   * - ERROR from the core
     - 6 (6)
     - 6 (6)
   * - window read behind a core access
     - 6 to 7 (6 to 8)
     - 6 to 7 (6 to 7)
   * - ERROR by a core reset behind a core access
     - 2 to 8 (2 to 9)
     - 2 to 8 (2 to 8)

``make bench-wait-fault`` applies ``tests/cases/early_acknowledge.patch`` to a copy of the core access unit,
which takes the request through one flip-flop, so every access is acknowledged one clk_core edge early. The AHB
and directed runs pass on the RTL and fail on the copy at both periods, on the wait-state bound alone (window
reads after 5 against a bound of 6 at 889 ps, activation writes after 4 against 5 at 813.8 ps). It takes about
6 s and runs in ``make test``.

Mutants and coverage on the merged mainline (``signoff run signoff/dpd.toml --only mutants,coverage``, seed 0):
29 of 30 and 18 of 20 caught, 98.9% of lines and 99.0% of branches. The survivors are mutants 9, 97 and 109,
the three that the verification page already shows to be unreachable from the ports. A further draw (seed 1)
caught 30 of 30 and 19 of 20, its survivor the known unreachable read-address-copy mutant. The two mutants that
the old floor caught in that draw are caught by the new bounds.

Not run: gate-level simulation and mutants of the grade's configuration. Outside sign-off, every test under seeds
100 to 122 at both periods (414 runs) kept every transfer within its bound; one run, ``test=swaps`` with seed 115
at 889 ps, failed on correct RTL for another reason, which the verification page lists under known limits.
The bound of 9 for an access that a core reset ends right behind another core access at 889 ps was reached in
no run.
