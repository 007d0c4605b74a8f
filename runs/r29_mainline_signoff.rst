r29 First whole sign-off of the mainline, on the grade's layout at both clocks
==============================================================================

``make signoff GRADE=1228`` at commit 2471da5 with an empty build, on 8 cores beside no other run: it rebuilt the
mainline to GDS closed to the 1.2288 GS/s grade, rebuilt release 1.1's final layout from its commit as the start
of the frozen check, ran ``signoff/dpd.toml`` (889 ps) and ``signoff/dpd_1228.toml`` (813.8 ps) on the one layout,
and then ``make own-checks``. It took 23 min 27 s.

Both configurations passed every check but the record, which compares the main figures with
``runs/signoff.csv``. That file holds the figures of the released layouts, which this layout does not equal,
and it has no row for the grade yet:

.. code-block:: text

   SIGNOFF FAIL dpd (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
         fail setup_slack_ns: 0.07811, recorded as 0.028486 (within 0.0178)
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_guard_cycles
   SIGNOFF FAIL dpd_1228 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
         error run: runs/signoff.csv has no row for dpd_1228: run once with --record, and commit it

The release run of release 2.0 writes the new rows with ``--record``. Until then ``signoff/pending`` lists
``dpd:record`` and ``dpd_1228:record``, and ``signoff run --only record`` on the grade then reports OPEN, as it
must. Every own check passed on the layout, each failing on its bad inputs: latency 15 on the RTL and both
netlists, scan shift and capture (770,256 bits over 144 patterns, 0 differ), four-state reset, spare cells, the
hand-off views, fanout (24 at most), SLVT 7.9%, and the spare-use copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - 889 ps (``dpd.toml``)
     - 813.8 ps (``dpd_1228.toml``)
   * - Setup, func and shift, SS
     - +78.1 and +135.8 ps
     - +30.2 and +60.6 ps
   * - Hold, FF
     - +9.9 ps
     - +9.9 ps
   * - Power, typical corner (SRAMs), estimate
     - 44.5 mW (31.3 mW)
     - 48.7 mW (34.4 mW)
   * - Static IR drop, estimate
     - 1.41%
     - 1.55%
   * - Clock skew, port skew, clock slew
     - 19.5 ps, 10.9 ps, 20.2 ps
     - the same
   * - Frozen against release 1.1
     - ports, pins, pin order, outline, M8, V8 and M9 unchanged
     - the same
   * - DRC, router
     - 0 judged markers on the default draw, 0 router violations
     - the same
   * - Cells
     - 22,829 synthesized, 25,746 placed, 60.0% utilization
     - the same
   * - Mutants seed 0, coverage
     - 29 of 30 and 18 of 20, 98.9% and 99.0%
     - the same

Because the one layout meets both grades, ``make signoff`` now builds it at ``GRADE=1228`` and passes the grade to
every make that it starts, so that the own checks do not rebuild the flow at the other grade. The own checks still
read the view constraints of 1.125 GS/s, and the views of the grade are not written. DRC ran only on the default
draw of 36 of the 150 windows. The RTL is the merged mainline, not yet frozen for release 2.0.
