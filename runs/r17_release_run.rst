r17 Release run of release 1.0
==============================

The release commit 7eb76c3 was cloned into an empty folder with an empty build, and two commands were run in
it, one after the other, on 8 cores (17 minutes in all):

.. code-block:: sh

   make signoff
   signoff run signoff/dpd.toml --release

``make signoff`` rebuilt the layout from clean to GDS, ran the whole sign-off, which also compared the run's
figures with ``runs/signoff.csv`` of r16, and then the project's own checks. The release run applied the release
bars to the same build. Both passed, and every figure equals r16's, since the flow runs at a pinned thread count
and repeats exactly.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_samples_per_cycle=1 bench_latency_cycles=15 bench_blank_cycles=2 synth_cells=22686 die_area_um2=14067 core_area_um2=13549 cell_area_um2=4348.2 wire_length_um=1.8831e+05 power_mw=44.355 period_ns=0.889 setup_slack_ns=0.031367 hold_slack_ns=0.009823 timed_endpoints=28882 exceptions=5 excepted_endpoints=11460 max_delays_ns=0.889
   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of ``make signoff`` passed in the same clone:

.. code-block:: text

   check_latency: PASS, 3 designs at 15 cycles
   check_scan: PASS, 8 chains, 5348 flops
   check_xprop: PASS, 2 designs known after reset
   check_views: PASS
   check_fanout: PASS
   check_vt_share: PASS: SLVT 4.7%, limit 28.0%

The pending list is empty. Open, as in r16: three mutants survive that no input sequence from reset can reach
(verification page), SRAM timing, power and IR drop are estimates on its typical-only view, the SRAM has no
layout, and the sign-off DRC ran on 36 of the die's 150 windows.
