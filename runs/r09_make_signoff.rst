r09 Sign-off from a clean build
===============================

``make signoff`` cleaned the build, rebuilt it to GDS in about one minute and ran the whole sign-off in 8
minutes. The AHB slave RTL had changed since r07, and the sign-off configuration had gained its crossing and
unread-input entries.

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 275 s
   OPEN  ir           0 of 2 items passed, 343 s
   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 1.9314e+05, recorded as 1.8928e+05 (within 3.79e+03)
   SIGNOFF FAIL dpd (not signed off): 26 passed; failed: record; open: routing, ir

The wire length grew 2.0% with the new RTL, just past the record's window, so the routing figures were
recorded again (``--only routing --record``). Routing and IR drop are the two SRAM band faults of r08.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack
     - Hold slack
   * - func, SS
     - 28.2 ps
     - 24.3 ps
   * - func, TT
     - 173.7 ps
     - 14.3 ps
   * - func, FF
     - 200.3 ps
     - 7.3 ps
   * - shift, SS
     - 558.5 ps
     - 24.3 ps
   * - shift, TT
     - 668.4 ps
     - 14.3 ps
   * - shift, FF
     - 726.9 ps
     - 7.3 ps

The layout holds 25,122 placed cells (4,347 um2, 59.1% of the core with the SRAMs), draws 43.8 mW at the
typical corner and has 193 mm of signal wire. Clock slew is 24.7 ps at TT, and the port registers lie within
14 ps of the mean arrival. Setup TNS is zero in both modes at every corner.

Not checked: DRC outside the 36 windows that the deck drew (a second draw with another seed also passed), and
the inside of the SRAM, which has no layout in the kit. Power and IR drop are estimates, because they rest on
the SRAM's typical-only view and its 3 mW budget.
