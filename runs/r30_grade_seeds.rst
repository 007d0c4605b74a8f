r30 Placement seeds 2 and 3 of the grade's flow, at both clocks
==================================================================

The 1.2288 GS/s flow (``make gds GRADE=1228``, regions, SLVT cones and clk_fab enable leaves on) was run with
``PLACE_SEED=2`` and ``PLACE_SEED=3`` in their own build folders, four threads each, side by side, and each
layout was then judged by sign-off at both clocks with ``signoff run signoff/dpd_1228.toml`` and
``signoff/dpd.toml``, ``-D flow=build/seedN --only corners,parasitics,slack,clocks,electrical,sdc,constrained,
routing,frozen -j 4``. Seed 1 is the released layout of run r29.

Seed 2 stopped in the finishing stage:

.. code-block:: text

   clock: slow clock slew worst 67.2 ps at u_control.u_weight_loader.g_word[1].u_staging.g_slice[0].u_clock_gate.u_icg/CLK, 27 of 6100 pins over 60 ps

The 27 pins hang on two leaf nets of the clk_core tree. Each is a cluster of clock gates, the weight loader's
staging gates and SRAM gates, driven by a BUFx8: ``clknet_leaf_0_clk_core`` has 14 gates and a BUFx12f over
13 by 11 um, and ``clknet_leaf_4_clk_core`` 12 gates over 22 by 32 um, reaching two SRAM gates in the band. The
tree builder met its own slew target on its estimate and left both on the middle buffer size. The slew was
already 69.3 ps at the tree stage's estimate, where seeds 1 and 3 read 52.6 and 50.1 ps.

Fix (commit e550a90): after the tree is legalized, the clock stage reads the slew at every input pin of each
clock net at SS and upsizes the driver of a net over the 60 ps limit to the next clock buffer (BUFx4 to BUFx8,
BUFx8 to BUFx12f). It stops with an error where a BUFx12f is not enough. Seed 2 upsized both drivers and ran
to GDS with 55.4 ps at its worst pin. Seeds 1 and 3 upsize nothing, and seed 1's final DEF keeps SHA-256
3d222b5a..., so the released layout is unchanged.

.. list-table:: Spread over the three seeds (sign-off figures, ps)
   :header-rows: 1

   * - Figure
     - Seed 1 (r29)
     - Seed 2
     - Seed 3
   * - Setup func SS, 813.8 ps
     - +30.2
     - +31.1
     - +28.9
   * - Setup shift SS, 813.8 ps (the ``scan_en`` crossing bound)
     - +60.6
     - +52.2
     - +43.5
   * - Setup func SS, 889 ps
     - +78.1
     - +106.3
     - +104.1
   * - Setup shift SS, 889 ps (the ``scan_en`` crossing bound)
     - +135.8
     - +127.4
     - +118.7
   * - Hold SS, both modes and clocks
     - +25.1
     - +26.4
     - +20.0
   * - Hold FF, both modes and clocks
     - +9.9
     - +9.9
     - +9.8
   * - Port skew (worst mode, limit 40.7 ps at 813.8 ps)
     - 10.9
     - 25.2
     - 10.1
   * - Clock skew, clock slew at TT
     - 19.5, 20.2
     - 34.2, 19.9
     - 19.1, 19.8
   * - Global-route overflow
     - none
     - none
     - none
   * - Wire length
     - 191,347 um
     - 190,270 um
     - 192,105 um

Every check that was run passed for both seeds in both configurations, frozen against release 1.1 included
(ports, pins, pin order, outline, M8, V8 and M9 unchanged). The worst functional path at 813.8 ps is in the
layer-2 activation of seeds 2 and 3 (``u_layer2.breakpoints[17]`` to ``u_layer2.activation_copy[0][22]``) and in
layer 1 for seed 1, all in stages 6 and 10, so the closure rests on no one seed: the spread of functional setup at
the grade is 2.2 ps. The scan enable's crossing bound in shift spreads the most (43.5 to 60.6 ps), because the
clk_fab enable leaves follow the placement of the AHB registers. At 889 ps seed 1 is limited by the
``dac_blank`` input, which the other seeds meet with 20 ps more.

Seed 2's port skew of 25.2 ps is in shift mode, where sign-off counts every scan flip-flop as a port register;
its functional figure is 12.0 ps. Its clock skew of 34.2 ps was not traced to its registers. The two upsized leaf
drivers, which clock their gates earlier than before, are the likely cause.

The project's clock check (``make clock-checks BUILD=build/seedN``) passes on both seeds in both modes at both
grades: clock slew at SS 55.4 and 48.4 ps, and the furthest clk_core port register 6.7 and 10.0 ps from the
mean arrival at SS, within the specification's 10.5 ps (seed 1: 48.2 and 8.9 ps).

Not run on seeds 2 and 3: DRC, LVS, power, IR, antenna, the function checks and the own checks other than the
clock check. They are not released, and ``make signoff`` rebuilds seed 1.
