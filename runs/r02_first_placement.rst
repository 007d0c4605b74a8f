r02 First placement at the slow corner
======================================

The first synthesized netlist (r01) was floorplanned, scan-swapped, placed, stitched and legalized, then timed
at SS with scan flip-flops, clock gates, 5% derates and the 27 ps setup uncertainty, with ideal clocks and
placement-estimated wires.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS
     - TNS
     - Failing endpoints
   * - clk_core
     - -15.8 ps
     - -81.2 ps
     - 31
   * - clk_fab
     - 0
     - 0
     - 0

The worst path of each stage showed that the two-stage trees of design review finding R9 are not the limit:
stages 3 and 4 of layer 1 had 136 ps and 105 ps of slack, and the layer-2 and output trees more. The failing
paths were the final add, shift and saturate of layer 1 (stage 5, -15.8 ps) and the activation copies of layer
2 (stage 10, -7.3 ps). The final adder maps to a ripple chain of full adders.

Channel rows (R7) are 14.74 um long in the shared channels and 17.12 um in the last one, and every row was
tapped. The second channel held about 1,000 logic cells, because the soft blockage covers only the top 10.8 um
of each channel mouth.

The register-fanout script found four clk_core registers over the limit on the synthesized netlist:
``u_input_stage.valid_copy[0]`` (42 loads), ``valid_copy[1]`` and ``valid_copy[2]`` (40 each) and
``u_input_stage.valid`` (28). Scan stitching adds one load to every register, so the RTL must leave each
register at 23 functional loads or fewer. r03 fixes this.
