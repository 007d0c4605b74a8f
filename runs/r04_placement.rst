r04 Placement after the fanout fix
==================================

The netlist of r03 was placed through detailed placement (``make place``), with the same settings as r02.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r04
   * - clk_core WNS at SS
     - -15.8 ps
     - -13.6 ps
   * - clk_core TNS at SS
     - -81.2 ps
     - -87.2 ps
   * - Failing endpoints
     - 31
     - 13
   * - Core (um)
     - 143.37 x 95.58
     - 142.56 x 95.04
   * - Utilization, floorplan and placed
     - 53.8%, 57.7%
     - 53.9%, 57.6%
   * - Placed standard cells
     -
     - 23,822 (4,189 um2)

WNS is within the 44 ps (5% of the period) that the trial netlist allows. The worst paths are now the final
add and saturate of the output layer (stage 13, -13.6 ps), which maps to a ripple chain of 15 full adders
from ``u_sum_register.data_out[26]`` to ``result[7]``, then the same stage of layer 2 (-6.9 ps) and the
``dac_q[13]`` output port (-6.5 ps). No timing repair runs before the clock tree, so these figures are
placement estimates with ideal clocks. The final adders are the first candidates for a faster RTL structure
if the routed design misses.

The flow through global placement passed its own guards (every endpoint timed, every supply pin connected),
the equivalence of the stitched netlist against the RTL (exit 0), the early sign-off run (lock, placement,
exceptions, constrained and sdc pass) and the placed-design check (every item ok, ``make check-placed-fault``
seen to fail on a copy with one mirrored SRAM turned back).

Not run: clock tree, timing repair, routing, hold and the full sign-off.
