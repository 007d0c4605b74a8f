Runs
====

``runs.csv`` is the table of runs: the stage reached, the worst setup slack and its total, the failing endpoints,
hold, global-route overflow, DRC markers, cells, standard-cell area and utilization. Each run that decided
something has a record ``rNN_name.rst`` beside it, with the report lines, the cause, the fix and the figures
before and after.

``signoff.csv`` is written by the sign-off command (``make signoff SIGNOFF_OPTIONS=--record``, which runs
``signoff/dpd.toml`` and ``signoff/dpd_eco1.toml`` with ``--record``) from the whole runs of the latest release,
with the rows of each configuration under its name (``dpd`` for release 1.1's base, ``dpd_eco1`` for release
1.2's change order). It must not be edited by hand. Every later sign-off run compares its main figures with it.
