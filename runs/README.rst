Runs
====

``runs.csv`` is the table of runs: the stage reached, the worst setup slack and its total, the failing endpoints,
hold, global-route overflow, DRC markers, cells, standard-cell area and utilization. Each run that decided
something has a record ``rNN_name.rst`` beside it, with the report lines, the cause, the fix and the figures
before and after.

``signoff.csv`` is written by the sign-off command (``signoff run signoff/dpd.toml --record``) from the whole
run of the latest release and must not be edited by hand. Every later sign-off run compares its main figures with it.
