r23 Release run of release 1.2
==============================

The release run of release 1.2, commit ff08407, from a fresh clone with an empty build:

#. ``make signoff SIGNOFF_OPTIONS=--record``: release 1.0 and release 1.1 rebuilt from their commits for the two
   frozen checks, release 1.1 rebuilt from clean to GDS, the change order made on it with its views, both
   sign-off configurations, then ``make own-checks`` and ``make eco1-own-checks``. It took 38 min 30 s on 8
   cores, with the two release runs below beside it for its last 17 minutes, and left ``runs/signoff.csv``
   unchanged.
#. ``signoff run signoff/dpd.toml --release -j 4`` and ``signoff run signoff/dpd_eco1.toml --release -j 4`` side
   by side in the same clone, once both layouts were built, 12 min 24 s and 12 min 20 s.

.. code-block:: text

   SIGNOFF PASS dpd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record        (make signoff --record)
   SIGNOFF PASS dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (make signoff --record)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS dpd: 30 passed; not applicable: antenna, rebuilt, levels, faults                (--release)
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults           (--release)

Every own check passed on both layouts and failed on each of its bad inputs as it must, the change's stage on a
base with a second load on a select among them (``make eco1-stage-fault``). The figures equal those of run r21.
The final DEFs have the same SHA-256 as in the working copy of r21: release 1.1's base a8cb664b, the change
a8a49d10, and the start of the change's frozen check, rebuilt from commit c9e6396, equals the base.

The further mutant draws on the patched copy ran in the clone of r22 (seed 1 30/30 and 19/20, seed 2 29/30 and
20/20). The change's DRC under seeds 1 to 6 ran on the layout of r21, which is the same layout.
