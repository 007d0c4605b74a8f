Runs
====

``runs.csv`` is the table of runs: the stage reached, the worst setup slack and its total, the failing endpoints,
hold, global-route overflow, DRC markers, cells, standard-cell area and utilization. Each run that decided
something has a record ``rNN_name.rst`` beside it, with the report lines, the cause, the fix and the figures
before and after.

``signoff.csv`` is written by the sign-off command (``make signoff SIGNOFF_OPTIONS=--record``, which runs
``signoff/dpd.toml`` and ``signoff/dpd_1228.toml`` with ``--record``) from the whole runs of the latest release,
with the rows of each configuration under its name: ``dpd`` for release 2.2 at 1.125 GS/s and ``dpd_1228`` for
the same layout at 1.2288 GS/s, both from the release run r36. The ``dpd_eco1`` rows are those of release 1.2's
change order (run r23), which the mainline no longer signs off. The file must not be edited by hand. Every later
sign-off run compares its main figures with it. Release 2.1's release run (r34) changed only the testbench and
passed that comparison with the rows of r31. Release 2.2 has a new layout, whose setup slack at 889 ps moved by
more than that comparison allows, so its release run wrote the rows again.
