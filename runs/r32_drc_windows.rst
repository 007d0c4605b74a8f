r32 DRC windows of the release 2.0 layout
=========================================

The release 2.0 layout changed the power straps in two places (run r27). Over the SRAMs the M5 and M6 straps run
at a pitch of 2.7 um instead of 5.4 um, and every M6 pair over the logic moved 5.4 um north, so that the last
pair, at y = 93.74 to 94.60 um, lies 2.24 um inside the north edge. Sign-off's DRC checks 36 of the die's 150
windows in a run, drawn by seed and favouring windows with more signal wire, and the default draw of run r29
reached no window in the two southern rows. This run draws the layout under further seeds until at least 129
windows, the reach of release 1.1 (run r20), have been checked, and chooses the seeds that ``make drc-seeds``
repeats.

The layout is the grade's final layout of run r29, built at ``GRADE=1228`` by the flow of commit 31f100d, with a
final DEF of SHA-256 ``3d222b5a...``, which release 2.0's release run (r31) rebuilt exactly. Its GDS was streamed again, so that file's SHA-256 differs from r29's. The
default draw, run again on it (``signoff run signoff/dpd_1228.toml --only drc -j 4``), took the same 36 windows
as r29, with window layouts whose shapes KLayout found equal on every layer (an empty XOR for each of the 36) and
the same 15,187 markers at the same places. A draw is therefore repeated exactly on the same layout.

``make drc-seeds`` now runs ``DRC_JOBS`` seeds side by side (2 by default, each with ``-j 4``) and takes the GDS as
it stands. Before, it named the GDS as a prerequisite, and at ``GRADE=1125``, then the default, the recorded flow
inputs of a layout built at the grade would have rebuilt that layout from synthesis. The seeds ran on 8 cores in two calls
of ``make drc-seeds SIGNOFF_CONFIG=signoff/dpd_1228.toml DRC_DEFAULT_RUN=build/signoff_r29_dpd_1228``, first the 31
seeds that drew new windows for release 1.1, then the other seeds from 10 up. Seed 8 ran between them with the same
command line, beside the default draw. ``scripts/drc_windows.py`` takes each window layout to the square of the 15
by 10 grid (9.648 by 9.72 um) that holds most of its small shapes, at least 64% of them for every window.

Seeds
-----

.. code-block:: text

   seed  0: 36 new,  36 so far, 0 judged markers, 15,187 stock markers
   seed  1: 23 new,  59 so far, 0 judged markers, 14,952 stock markers
   seed  2: 11 new,  70 so far, 0 judged markers, 16,064 stock markers
   seed  3: 10 new,  80 so far, 0 judged markers, 14,807 stock markers
   seed  4:  8 new,  88 so far, 0 judged markers, 15,728 stock markers
   seed  5:  3 new,  91 so far, 0 judged markers, 13,887 stock markers
   seed  6:  4 new,  95 so far, 0 judged markers, 16,133 stock markers
   seed  7:  1 new,  96 so far, 0 judged markers, 13,909 stock markers
   seed  9:  4 new, 100 so far, 0 judged markers, 14,495 stock markers
   seed 13:  2 new, 102 so far, 0 judged markers, 13,846 stock markers
   seed 14:  2 new, 104 so far, 0 judged markers, 14,647 stock markers
   seed 15:  2 new, 106 so far, 0 judged markers, 14,104 stock markers
   seed 16:  2 new, 108 so far, 0 judged markers, 13,909 stock markers
   seed 17:  4 new, 112 so far, 0 judged markers, 14,523 stock markers
   seed 18:  1 new, 113 so far, 0 judged markers, 15,671 stock markers
   seed 19:  0 new, 113 so far, 0 judged markers, 14,655 stock markers
   seed 20:  1 new, 114 so far, 0 judged markers, 16,323 stock markers
   seed 21:  1 new, 115 so far, 0 judged markers, 12,846 stock markers
   seed 22:  1 new, 116 so far, 0 judged markers, 15,688 stock markers
   seed 23:  2 new, 118 so far, 0 judged markers, 14,244 stock markers
   seed 24:  1 new, 119 so far, 0 judged markers, 14,869 stock markers
   seed 25:  1 new, 120 so far, 0 judged markers, 15,709 stock markers
   seed 27:  0 new, 120 so far, 0 judged markers, 15,726 stock markers
   seed 28:  1 new, 121 so far, 0 judged markers, 14,742 stock markers
   seed 31:  1 new, 122 so far, 0 judged markers, 15,086 stock markers
   seed 34:  1 new, 123 so far, 0 judged markers, 15,991 stock markers
   seed 37:  1 new, 124 so far, 0 judged markers, 15,827 stock markers
   seed 40:  1 new, 125 so far, 0 judged markers, 15,644 stock markers
   seed 41:  1 new, 126 so far, 0 judged markers, 14,817 stock markers
   seed 63:  1 new, 127 so far, 0 judged markers, 15,280 stock markers
   seed 66:  0 new, 127 so far, 0 judged markers, 14,237 stock markers
   seed 69:  1 new, 128 so far, 0 judged markers, 13,677 stock markers
   seed  8:  0 new, 128 so far, 0 judged markers, 15,259 stock markers
   seed 10:  0 new, 128 so far, 0 judged markers, 15,690 stock markers
   seed 11:  0 new, 128 so far, 0 judged markers, 16,298 stock markers
   seed 12:  0 new, 128 so far, 0 judged markers, 15,535 stock markers
   seed 26:  1 new, 129 so far, 0 judged markers, 15,531 stock markers
   seed 29:  0 new, 129 so far, 0 judged markers, 15,406 stock markers
   seed 30:  0 new, 129 so far, 0 judged markers, 14,454 stock markers
   seed 32:  0 new, 129 so far, 0 judged markers, 14,131 stock markers
   seed 33:  0 new, 129 so far, 0 judged markers, 14,564 stock markers
   seed 35:  0 new, 129 so far, 0 judged markers, 15,208 stock markers
   seed 36:  0 new, 129 so far, 0 judged markers, 14,520 stock markers
   seed 38:  0 new, 129 so far, 0 judged markers, 14,577 stock markers
   seed 39:  0 new, 129 so far, 0 judged markers, 14,435 stock markers
   seed 42:  0 new, 129 so far, 0 judged markers, 17,043 stock markers
   seed 43:  0 new, 129 so far, 0 judged markers, 15,962 stock markers
   seed 44:  0 new, 129 so far, 0 judged markers, 15,122 stock markers
   seed 45:  1 new, 130 so far, 0 judged markers, 13,542 stock markers
   seed 46:  0 new, 130 so far, 0 judged markers, 15,644 stock markers
   seed 47:  0 new, 130 so far, 0 judged markers, 12,986 stock markers
   seed 48:  0 new, 130 so far, 0 judged markers, 15,995 stock markers
   seed 49:  1 new, 131 so far, 0 judged markers, 14,629 stock markers
   seed 50:  0 new, 131 so far, 0 judged markers, 14,998 stock markers
   seed 51:  0 new, 131 so far, 0 judged markers, 14,878 stock markers
   seed 52:  0 new, 131 so far, 0 judged markers, 14,448 stock markers
   seed 53:  1 new, 132 so far, 0 judged markers, 13,922 stock markers
   seed 54:  0 new, 132 so far, 0 judged markers, 15,806 stock markers
   seed 55:  0 new, 132 so far, 0 judged markers, 16,022 stock markers
   seed 56:  1 new, 133 so far, 0 judged markers, 16,320 stock markers
   seed 57:  0 new, 133 so far, 0 judged markers, 15,470 stock markers

Seeds 58 and 59 were stopped unfinished and are not counted. Every one of the 61 runs passed the drc check with 0
judged markers, so no marker needed a cause or a fix. The markers of the stock rule classes, which sign-off counts
and does not judge, ranged from 12,846 to 17,043 a run, in the 14 classes that release 1.1 showed (V4.M5.AUX.2,
V7.M8.AUX.2, M1.S.2, LIG.S.4-5, V5.M6.AUX.2, V6.M7.AUX.2, V2.M3.AUX.2, M4.S.5, LIG.LISD.S.7, V0.S.1, M5.S.5,
GATE.S.1, M4.S.3 and M4.S.4). The drc check of a seed took 265 to 435 s, 329 s on average, and two seeds side by
side finished one seed about every 2.8 minutes.

Windows
-------

Together the runs drew 133 of the 150 windows. The map gives how many runs drew each window, north row first, with
a dot for none:

.. code-block:: text

   23 29 27 35 21 25 30 14 11 17 28 22 19 21 14
   19 26 23 23 25 25 30 32 35 25 31 25 31 25 25
   11 31 31 26 31 30 28 28 31 25 35 29 41 23 11
   14 32 25 24 25 34 24 27 35 21 19 30 35 29 15
   16 30 31 26 27 29 27 39 25 31 30 22 28 24 12
    4  4  7 15 20 11 18 22  4 13 10  6  4  5  5
    .  .  2 10  2  .  1 10  1  5  .  1  6  1  1
    .  1  4  6  3  .  .  3  2  3  1  .  5  2  .
    .  2  4  3  2  1  1  2  1  3  .  .  3  1  1
    .  1  4  .  1  .  .  3  1  5  .  1  2  2  1

The changed straps cross 65 windows, counted by column and row from the south-west corner. The new M5 and M6 straps
over the SRAMs lie in columns 0, 1, 4 to 7 and 9 to 12 of rows 0 to 4 (50 windows), and the last M6 pair over the
logic runs through every window of row 9 (15 windows). Each window of row 9 was drawn 11 to 35 times, and 35 of
the 50 SRAM windows at least once, 9 of them by a single seed. The other M6 pairs of the logic moved north as well.
They cross rows 5 to 8, each window of which was drawn at least 11 times, and the channels between the stacks.

17 windows were drawn by no run, all in the four southern rows (below y = 38.9 um), inside the SRAM band. Every
one of them was also undrawn for release 1.1, and the four others of release 1.1's 21 (8,0, 8,1, 14,0 and 14,1,
all in channels) were drawn here once each.

.. list-table::
   :header-rows: 1

   * - Windows (column, row)
     - What they hold
   * - 0,0 0,1 0,2 0,3
     - the west parts of SRAMs 0 and 1 and the free strip west of the first stack, with the new straps and no
       signal wire
   * - 1,3
     - SRAM 1, with the new straps
   * - 5,0 5,2 5,3
     - the abutting edges of SRAMs 2 to 5, where the second and third stacks meet, with the new straps
   * - 6,0 6,2
     - SRAMs 4 and 5, with the new straps
   * - 10,0 10,1 10,3
     - SRAMs 6 and 7, with the new straps
   * - 11,1 11,2
     - the abutting edges of SRAMs 6 to 9, where the fourth and fifth stacks meet, with the new straps
   * - 3,0
     - the lower end of the channel between the first and second stacks, fill cells only
   * - 14,2
     - the channel east of the fifth stack, fill cells only and no signal wire

15 of the 17 carry the new SRAM straps, so 15 of the 65 windows that the changed straps cross were not checked by
the deck in any run: 0,0, 0,1, 0,2, 0,3, 1,3, 5,0, 5,2, 5,3, 6,0, 6,2, 10,0, 10,1, 10,3, 11,1 and 11,2. The last 29
seeds drew 5 windows that no run had drawn before, about one in six runs.

The chosen draw
---------------

The fewest seeds that, with the default draw, reach at least 129 windows and every window of the changed straps
that any run reached were found as an exact set cover. The windows of each run, as ``scripts/drc_windows.py``
infers them, were written as a small integer program and solved by SCIP: 20 seeds is the minimum, and of the
20-seed sets the one with the lowest seed numbers was taken. A greedy pass also needed 20. The search is not one of
the repository's scripts, and ``make drc-windows`` confirms its reach. The set is the new default of
``DRC_SEEDS``:

.. code-block:: text

   DRC_SEEDS ?= 2 3 4 6 9 14 15 16 17 18 25 26 34 35 37 40 42 49 53 69

``make drc-windows DRC_DEFAULT_RUN=build/signoff_r29_dpd_1228`` with that default summed up the chosen draw:

.. code-block:: text

   drc_windows: 129 of 150 windows drawn by 21 seeds, judged markers 0; each window inferred with at least 64% of its small shapes in one square
   drc_windows: map, north row first; the number is how many seeds drew the window, . for none
   drc_windows:    9 13 10 12  9  9  9  5  3  4 12  6  7  7  5
   drc_windows:    5 12  5  6  8 10  8  9 11  6 14 10  5  9  8
   drc_windows:    3 11 13  6 13 12 11  8 10  6 10  9 12  9  3
   drc_windows:    5 11  8  7  7 11 11 12 15  5  6 11 12 10  6
   drc_windows:    5  8 12  6 11  7  5 14  7 11 13  8  9  9  4
   drc_windows:    1  1  3  4 10  5  4 11  1  5  5  3  1  2  4
   drc_windows:    .  .  1  4  1  .  1  4  1  1  .  1  1  .  .
   drc_windows:    .  1  1  1  1  .  .  2  1  1  1  .  1  1  .
   drc_windows:    .  1  1  1  1  1  1  1  .  1  .  .  1  1  1
   drc_windows:    .  1  2  .  1  .  .  1  .  2  .  1  1  1  1
   drc_windows: 21 windows drawn by no seed (column, row from the south-west corner): 0,0 0,1 0,2 0,3 1,3 3,0 5,0 5,2 5,3 6,0 6,2 8,0 8,1 10,0 10,1 10,3 11,1 11,2 13,3 14,2 14,3

It reaches all 50 strap windows that any run reached, and leaves out 4 of the 133, the channel windows 8,0, 8,1,
13,3 and 14,3, each drawn by a single seed (56, 45, 21 and 63). ``make drc-seeds`` repeats the draw in about an
hour on 8 cores.

Seed 26 ran again under the default configuration, ``make drc-seeds DRC_SEEDS=26 DRC_SEED_RUNS=build/drc_seeds_dpd
DRC_DEFAULT_RUN=build/signoff_r29_dpd``, which runs ``signoff/dpd.toml``. It drew the same 36 windows as under the
grade's configuration, with an empty XOR for each and the same 15,531 markers at the same places, so the chosen
list holds for either configuration, as the default draws of r29 do.

What was not run
----------------

* The 17 windows above were not checked by the deck, 15 of them with the new SRAM straps. The router's own check,
  which covers the whole die with the technology LEF's rules, left no marker on this layout (run r29), but it is
  not the kit's deck.
* Seeds beyond 57 did not run, and 58 and 59 were stopped unfinished.
* The 20 chosen seeds were not run again as one ``make drc-seeds`` call. Their runs come from the two calls above,
  and ``make drc-windows`` summed them up.
* LVS and every other check were not run, and no flow setting changed.
