r19 Sign-off pass of the release 1.1 layout
===========================================

``make signoff`` from a clean clone of commit 7856566, with the spare islands, the frozen check, the scan
capture test and the testbench of the two further mutant draws. It rebuilt release 1.0's final layout from
its commit for the frozen check, rebuilt the design to GDS, ran the whole sign-off and the project's own checks.
It took 16 min 5 s on 8 cores, with two DRC seed runs of 4 cores each beside it.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   SIGNOFF PASS dpd: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_scan: PASS, 8 chains, 5348 flops, 72 spare flops off the chains
   check_scan_capture: PASS, 8 chains, 5348 flops, 342272 bits compared over 64 patterns, 0 differ
   check_spares: PASS

Every own check passed and failed on its bad inputs as it must, the view checks included. The layout is the
one of run r18 (the same flow files): its final DEF has the same SHA-256 as r18's, and KLayout's layout
comparison found the two GDS files equal, which differ only in the dates that each structure records. The new tests raised coverage to
98.9% of lines and 99.0% of branches (98.3% and 98.5% in r16). The default mutant draw gave 29 of 30 and 18 of
20, with the same three survivors.

``make port-timing`` on this run's models gave the smallest margin to the port budgets in the hold of
``rst_fab_n`` (22.6 ps) and of the AHB inputs (28.5 ps), against 30.0 ps in r16.

The release run (r20) repeats this run from the release commit, records its figures and gives the comparison
with release 1.0.
