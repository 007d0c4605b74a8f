r15 One slew miss on the SRAM write data
========================================

``make signoff SIGNOFF_OPTIONS=--record`` with the AHB slave decoding from the pins and the tree builder aiming
at 38 ps passed every check but one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 57 s
     fail slew/func/SS: 1 pins over; worst hold2113/Y 0.4215 ns (at most 0.32)
   SIGNOFF FAIL dpd (not signed off): 27 passed; failed: electrical

``hold2113`` is a BUFx2 that the hold repair at global route put in front of bit 21 of the SRAM write data,
which reaches six SRAMs from x 20 to x 125 um (30 fF of pins and 24 fF of wire). The flow's own extraction had
counted the violation in the eco and finishing stages (``timing: 1 slew, 0 capacitance, 0 fanout violations``)
and gone on, and no stage after global route repaired slew.

The eco stage now runs ``repair_design`` on the extracted parasitics before the timing repair, which resized
that buffer, and the finishing stage stops on any slew or capacitance violation. Run on this layout, the new
finishing stage fails as it must (``timing: 1 slew and capacitance violations in the extracted layout``).

Other figures of this run: setup +31.4 ps and hold +9.8 ps at their worst corners, 22,686 synthesized cells,
4,348 um2 of standard cells, 44.4 mW at TT. The figures that it wrote to ``runs/signoff.csv`` were not kept.
