r22 First release run of release 1.2, stopped by the own checks
===============================================================

``make signoff SIGNOFF_OPTIONS=--record`` from a fresh clone of commit a2525d2 with an empty build. Both
sign-off runs passed with the figures of run r21, and ``runs/signoff.csv`` came out unchanged:

.. code-block:: text

   SIGNOFF PASS dpd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make own-checks`` then passed on release 1.1's layout, and ``make eco1-checks`` on the change's layout. In
``make eco1-checks-fault`` the view check's bad inputs, added after r21, needed the views, and the views needed
the change's layout and through it the base flow. That make ran with the change's design file, from which the
Makefile also took the flow's RTL, so it synthesized the patched RTL into the base and rebuilt the base from it.
The synthesis log shows the base synthesized from 25 files of the patched copy (22,713 cells against 22,696 for
release 1.1), and the change's stage then stopped, as it must on a base that already holds the guard:

.. code-block:: text

   synth: H=4, 25 RTL files
   cells 22713
   eco1: the dac_i select has 0 loads, expected 1
   make: *** [Makefile:351: signoff] Error 1

The two ``signoff run --release`` runs started beside the own checks read a base that changed under them, so
they were stopped and their results were not used.

Fix (commit ff08407): the flow's RTL always comes from ``design.json``. The own checks read the design file's
RTL through a variable of their own, and the view check's bad inputs take the same prerequisites as the view
check, which the change's run leaves empty, so they read the views as they stand. ``make eco1-own-checks`` then
passed in the working copy with the base's DEF, netlist and synthesized netlist untouched (their times
unchanged), the view check's bad inputs on the change's views among them.

Two mutant draws on the patched copy ran in this clone beside the sign-off and are not affected, because they
read only the patched RTL and testbench (``signoff run signoff/dpd_eco1.toml --only mutants --seed N -j 2``):

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivor
   * - seed 1
     - 30 of 30
     - 19 of 20
     - 93, ``start`` stuck at 1 in the core access, so the read address copy loads in every cycle
   * - seed 2
     - 29 of 30
     - 20 of 20
     - 32, ``earlier_copy[1]`` stuck at 1 in the input stage

Both are the survivors of the same draws on release 1.1, which the verification page shows to be unreachable
from the ports.
