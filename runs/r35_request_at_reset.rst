r35 Transfers taken at the first edge of a clk_fab reset
=========================================================

A transfer whose address phase fell on *F0*, the first clk_fab edge that samples ``rst_fab_n`` low, was done by
the core with the write data of a master in reset. This run adds the testbench case that shows it, mends the
AHB slave and lays the block out again from the mended RTL. The commits are 52c0745 (testbench case), 07f8e4d
(slave and interface document), 52b57b8 (sweeps from the first address phase), 3d3bcc5 (``make bench-f0-fault``)
and 0aec7da (pictures).

Cause
-----

The reset pin reaches the slave's state machine through the port register and one copy, two edges late. A
transfer is therefore still taken at *F0*. At *F0* + 1 the ``CORE_DATA`` state captured ``ahb_hwdata`` into
the crossing's data register and raised the request, and the ``CORE_START`` state raised it in the same way. The
core saw the request before the reset dropped it at *F0* + 2 and completed it with data that an AHB-Lite master
in reset no longer drives. The same late request left its acknowledge high past *F0* + 5, so at clk_core periods
above half the clk_fab period the first access after a minimum reset waited for it and took one wait state more
than the interface document's longest count.

Fix. The two states raise the request only while the registered reset pin (``fab_reset_port``) is low. A
request that rose before *F0* completes as before. The interface document now says that a transfer taken before
*F0* may still be done and one taken at *F0* or *F0* + 1 has no effect.

Testbench
---------

``test=crossing`` ends with a case in which a master whose write data clear in its reset issues a window high
half, an ``ACT1_OFFSET_LO`` write, a window read and a ``SWAP_STATUS`` read at eight phases of the clocks, and a
``SWAP_CMD``, each with its address phase at *F0* of a 4-cycle reset. Each result is read back, and a
``SAMPLE_INDEX`` read at *F* + 2 is held to its exact wait-state count. Its second run (seed 21) sets clk_core
to 1.52 ns with the new plusarg ``+clk_core_ns``, so that 2 *Tc* > *Tf* while 8 *Tc* < 5 *Tf* still holds. The
clk_fab reset sweeps of the same test now start at the first transfer's address phase, so their second point
takes the high half or the ``SWAP_CMD`` at *F0*.

On the slave of release 2.1 (``signoff run signoff/dpd.toml --only design,bench`` on a copy with the old
``rtl/dpd_ahb_slave.sv``), both crossing runs fail and the other ten pass:

.. code-block:: text

   fail run/test=crossing,seed=15: BENCH FAIL: 5 errors in test crossing
   fail run/test=crossing,seed=21,clk_core_ns=1.52: BENCH FAIL: 19 errors in test crossing
   ERROR at 11631.076 ns: window high half taken at F0: SRAM 3 bank 0 set 20 holds 0000000011223344, expected 5d864de7d9c62e0f
   ERROR at 11976.076 ns: activation register write taken at F0: ACT1: read 00000000 from 0028, expected 0056001d (mask ffffffff)
   ERROR at 12093.576 ns: read 0014 (core register read) completed after 8 wait states, the bound is 7..7
   ERROR at 12801.076 ns: SWAP_CMD taken at F0: SWAP_STATUS: read 00000007 from 0010, expected 00000006 (mask ffffc0f7)

Both sweeps fail too, at the point that takes the high half or the swap command at *F0*, although their master
keeps its write data. At 1.52 ns seven of the nineteen ``SAMPLE_INDEX`` reads took 8 wait states. With the
mended slave all twelve runs pass at 889 ps and at 813.8 ps, every ``SAMPLE_INDEX`` read at *F* + 2 takes 7 at
1.52 ns, and ``make bench-f0-fault`` repeats the failures above in the simulator on
``tests/cases/request_at_reset.patch``.

The first sign-off run of the new testbench failed ``gatesim`` from the all-ones start: the sweeps' new check
read ``bus[1]`` after the read-backs had replaced the queue, so it saw an element past its end, which that start
fills with ones. Commit 52b57b8 takes the flag right after the transfers end. The runs from zeros and from the
three random starts had passed.

Layout
------

The RTL change reruns the flow from synthesis at the 1.2288 GS/s grade, with no setting changed, and gives a new
layout with final DEF SHA-256 d165dd763445335f.... Synthesis gave 22,834 cells (22,829 for release 2.0). The
flow's own timing at 813.8 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
   * - Clock tree
     - -89.0 ps, 9 endpoints
     - -20.6 ps, 109 endpoints
   * - Repair
     - +24.3 ps
     - +10.0 ps
   * - Global route, no overflow
     - +18.6 ps
     - +10.1 ps
   * - Detailed route and timing ECO, 0 router violations
     - +20.9 ps
     - +10.0 ps

The ECO stage changed nothing. Sign-off on this layout, from the working tree before 52b57b8, passed every
check of both configurations except two. ``gatesim`` failed as above. ``record`` failed at 889 ps only, because
setup moved by more than 2% of the period:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.10473, recorded as 0.07811 (within 0.0178)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r31)
     - This layout
   * - Setup at 889 ps, func and shift
     - +78.1 and +135.8 ps
     - +104.7 and +121.2 ps
   * - Setup at 813.8 ps, func and shift
     - +30.2 and +60.6 ps
     - +29.5 and +46.0 ps
   * - Hold at SS and FF
     - +25.1 and +9.9 ps
     - +25.2 and +9.7 ps
   * - Cells placed, standard-cell area, utilization
     - 25,746, 4,463 um2, 60.0%
     - 25,681, 4,451 um2, 59.9%
   * - SLVT share (own check)
     - 7.9%
     - 5.5%
   * - Power at TT (estimate), 889 and 813.8 ps
     - 44.5 and 48.7 mW
     - 44.4 and 48.6 mW
   * - IR drop (estimate), 889 and 813.8 ps
     - 1.41% and 1.55%
     - 1.31% and 1.43%
   * - Clock slew at SS (own check), port registers from the mean
     - 48.2 ps, 8.9 ps
     - 54.1 ps, 7.7 ps

``make own-checks`` passed on the layout, each check failing on its bad inputs. The release run r36 repeats all
of this from a clean clone and writes the new figures to ``runs/signoff.csv``.

Not checked
-----------

The seed sweeps (``make bench-sweep``, 356 runs per period, all passing) run at the two grades' periods only, so
the new case runs at 1.52 ns in seed 21 alone. The draws of seeds 1 and 2 (``--only
lock,design,bench,mutants,coverage``, four draws side by side) gave the same at both periods: seed 1 caught 30 of
30 and 19 of 20, with survivor 94 (93 at 813.8 ps), and seed 2 caught 29 of 30 and 20 of 20, with mutant 6 proved
equivalent and mutant 8 left undecided by the prover this time, as in r20, so that it survived. Both are the
unreachable mutants of the verification page.
