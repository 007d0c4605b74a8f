r21 Change order of release 1.2 on release 1.1's base layers
============================================================

The first sign-off of release 1.2: ``make signoff SIGNOFF_OPTIONS=--record`` in the working copy at commit
ee844f2, with the documents of this record not yet committed. It rebuilt release 1.0 and release 1.1 from their
commits for the two frozen checks, rebuilt release 1.1 from clean to GDS, made the change order on it
(``make eco1``), wrote release 1.2's views, ran both sign-off configurations and then both sets of own checks. It
took 33 min 5 s on 8 cores, with CI's test command running beside it for the first 6 minutes. It wrote the
``dpd_eco1`` rows of ``runs/signoff.csv``; the ``dpd`` rows came out unchanged.

.. code-block:: text

   SIGNOFF PASS dpd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed                    (dpd_eco1: base_layers, pins, pin_order, outline,
                                                               layer/M8, layer/V8, layer/M9, 0 changes each)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13
   SIGNOFF PASS dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The start of the change's frozen check is release 1.1's final DEF, rebuilt from commit c9e6396 by ``make
start-1.1``. It has the same SHA-256 as the base that this checkout builds, so the change was made on release
1.1 itself.

The change
----------

The stage took island 35, 6.3 um from ``blanked``, and used its first flip-flop, both inverters, the NAND2, the
NOR2 and the AO21. From its log:

.. code-block:: text

   eco1: dac_i select taken from _27594_/B
   eco1: dac_q select taken from _27061_/B
   eco1: tap_valid enable taken from _43229_/B
   eco1: island 35, 6.3 um from blanked
   eco1: chain 5 of 736 flops, spare joins after u_output_stage.held_q\[15\]$_DFF_P_ at position 716, 1.9 um of chain wire
   eco1: 0 violations after detailed routing

It cleared dont_touch on 8 objects (the six spares, the island's tie net and the scan-enable leaf net
``scan_enable_leaf1553``), made 21 pin edits, set the flag again on all 8 and routed 13 nets again: the six new
nets, the three QN nets of ``blank_copy[0]``, ``blank_copy[1]`` and ``blanked``, the true ``blank_copy[0]`` net
that lost the ``dac_i`` select, the chain net after ``held_q[15]``, the scan-enable leaf net and the tie net.
A comparison of the two DEFs found the same components and special nets, 6 nets added and 7 with changed pins,
and no other net with changed wiring. The new wiring is 74.6 um on M2 to M5 (M2 18.3, M3 27.3, M4 26.8,
M5 2.3 um) with 161 vias (``make picture-change``).

Timing of the new paths, from the change's own timing runs on the extracted layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst new setup path
     - Worst new hold path
   * - func, SS
     - +523.7 ps, ``blanked`` to ``dac_q[8]``
     - +71.5 ps, ``held_q[15]`` to the guard's SI
   * - func, FF
     - +701.1 ps
     - +25.9 ps, ``held_q[15]`` to the guard's SI
   * - shift, SS
     - +175.5 ps, ``scan_en`` to the guard's SE
     - +71.5 ps
   * - shift, FF
     - +328.4 ps
     - +25.9 ps

The guard's own data path (``blanked`` through ``inv0``) has +39.8 ps of hold at FF, and the tap enable +54.9 ps.
No repair was needed, so no spare buffer was used. The scan-enable tree now reaches 5,483 pins, with the same
worst arrival (757.5 ps at SS) and slew (99.0 ps) as before.

Release 1.1 beside release 1.2
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``dpd``)
     - Release 1.2 (``dpd_eco1``)
   * - Setup, func at SS, TT, FF
     - 28.5, 164.0, 197.2 ps
     - 28.5, 164.4, 197.2 ps
   * - Setup, shift at SS
     - 65.8 ps
     - 65.9 ps
   * - Hold at SS, TT, FF
     - 21.8, 15.2, 10.0 ps
     - 21.8, 15.2, 10.0 ps
   * - Power at TT, clock power, SRAMs
     - 44.308, 3.217, 31.34 mW
     - 44.308, 3.217, 31.34 mW
   * - Static IR drop
     - 1.995% (13.96 mV)
     - 1.995% (13.97 mV)
   * - Synthesized cells (sign-off's count), placed cells
     - 22,686, 25,360
     - 22,703, 25,360
   * - Timed endpoints
     - 28,882
     - 28,887
   * - Signal wire, vias
     - 191,193 um, 238,015
     - 191,235 um, 238,053
   * - Clock skew and port skew, sign-off
     - 19.2, 10.5 ps
     - 19.2, 10.5 ps
   * - Coverage, mutants (default draw)
     - 98.9%, 99.0%; 29/30, 18/20
     - 98.9%, 99.0%; 29/30, 18/20

The same three mutants survive in both runs (the clock-gate pin inversion, ``~swap_done`` stuck at 0 and
``window_access`` stuck at 0), numbered 9, 97 and 109 in the base and 9, 98 and 110 on the patched copy.

Own checks
----------

Every own check passed on both layouts and failed on its bad inputs as it must. On the change's layout:

.. code-block:: text

   check_latency: PASS, 3 designs at 15 cycles
   scan: spare_island35_flop0 (u_output_stage.guard) is on chain 5 at position 716, after u_output_stage.held_q[15]$_DFF_P_, as the stitching record gives
   scan: chain table eco/scan_chains.txt, 8 chains, 0 differ from the traced ones
   check_scan: PASS, 8 chains, 5349 flops, 72 spare flops, 1 in use on a chain, 71 off the chains
   scan_capture: spare_island35_flop0 compared with the reference's u_output_stage.guard$_DFF_P_
   check_scan_capture: PASS, 8 chains, 5349 flops, 770256 bits compared over 144 patterns, 0 differ
   check_xprop: PASS, 2 designs known after reset
   check_spares: PASS
   check_vt_share: PASS: SLVT 4.4%, limit 28.0%
   check_views: PASS

On release 1.1's layout the capture test, now with its directed patterns, compared 770,112 bits over 144
patterns with none different, and no flip-flop kept its loaded state (29 changed only in the directed
patterns). ``make spare-use`` passed on the copy of release 1.1 with a spare of island 26 in use.

DRC under further seeds
-----------------------

The default draw, the same 36 windows in the trial run and in this run, took window (14, 9) of the four that the
rerouted nets cross, (13, 8), (13, 9), (14, 8) and (14, 9), counted in 9.648 by 9.72 um squares from the
south-west corner. Seeds 1 to 6, run three at a time on 3 or 4 cores each, drew each of the four at least three
times (``make eco1-drc-seeds`` repeats them one after another). With the default draw they drew 91 of the 150
windows, all with 0 judged markers and 13,782 to 15,655 markers in the stock classes. The release 1.1 layout's 21
undrawn windows in the SRAM band are unchanged by the change, which has no wire there.

Not run
-------

``signoff run --release`` and the further mutant draws on the whole configuration were not run here, and the
release run follows from a clean clone.
