r24 Release 1.2 merged into the mainline, and release 1.2 rebuilt from its commit
================================================================================

The change order of release 1.2 (specification, *Release guard*) was applied to ``rtl/``, ``tb/`` and ``model/``
with its own three patches, unchanged, so the mainline output stage holds ``guard`` and the mainline testbench and
model hold the guard's rule. The change's patches, layout stage, design file and sign-off configuration left the
mainline, because they remain in release 1.2's commit.

``make start-1.2`` checks out commit ff08407 under ``build/release_1.2/``, builds release 1.1's base there from its
own RTL, makes the change order on it and writes its hand-off views. From an empty folder it took 1 min 35 s on 8
threads, and both final DEFs have the SHA-256 of the release run r23:

.. code-block:: text

   eco1: chain 5 of 736 flops, spare joins after u_output_stage.held_q\[15\]$_DFF_P_ at position 716, 1.9 um of chain wire
   eco1: 0 violations after detailed routing
   a8cb664b0d02456874bf42d893c6d0bf5873d324f69b93c7c39811639980d157  build/release_1.2/build/flow/final/dpd.def
   a8a49d10aae7df56e7da4767b599ac7a0c493245fe75c44717329b7d51094c8a  build/release_1.2/build/eco1/final/dpd.def

``make picture-change`` on that rebuilt layout drew ``doc/images/dpd_eco1_change.png`` byte for byte as in r21.

On the merged mainline, at 889 ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/dpd.toml --only lock,design,bench``
     - PASS, 12 of 12 runs; 1.0 samples per cycle, latency 15, blank 2, guard 1
   * - ``make model-check``
     - self-test and committed vectors pass
   * - ``make model-agreement``
     - 0 of 7,991 cycles differ, 24 samples blanked of which 2 by the guard
   * - ``make bench-guard-fault``
     - ``test=blank`` fails, as it must, on a copy of the output stage without the guard (``guard_cycles 0``)
   * - ``make own-checks`` on the mainline's final layout at 1.125 GHz (commit 765196a)
     - latency 15 on the RTL and both netlists, scan shift and capture (770,256 bits, 0 differ), four-state
       reset, spares, views, fanout 24, SLVT 4.7%, and the spare-use copy with ``u_output_stage.blanked_late``,
       each with its bad inputs; the view check first failed on the grade file's indirection and was fixed in
       that commit
   * - ``make ci-flow``
     - synthesis, floorplan and global placement with scan at 1.125 GHz; equivalence of the stitched netlist with
       the RTL, ``signoff run --early`` and the placed-design check pass

The same bench at the 1.2288 GS/s grade's 813.8 ps (``signoff/dpd_1228.toml``) failed 6 of 12 runs on the
testbench's fixed floor of 6 AHB wait states, for example ``read 52c0 completed after 5 wait states, at least 6
are needed`` in ``test=crossing``. That is design review finding R22, and run r25 records its fix.
