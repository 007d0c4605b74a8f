r12 SRAM channels kept free of the datapath, tap pins at the east end
=====================================================================

The placement of r10 and r11, coloured by unit (``make picture-units``), did not follow the planned west-to-east
order at its east end, and it put datapath into the SRAM band:

.. code-block:: text

   unit                    cells  x p10  x p90  x mean  y mean
   layer 2                  5713   81.8  114.3   99.0    57.8
   output layer             2164  120.5  132.1  126.1    67.8
   residual and output       722  108.0  137.4  124.3    89.9

* The residual and output stage lay west of the output layer. The tap pins spanned 0.60 to 0.97 of the width,
  input samples in the west half of the group, and pulled the tap's input registers and the last stage of the
  delay line, which the residual adder also reads, to x 99 to 122 um.
* All of layer-2 neuron 3 (1,085 cells, 19% of layer 2) lay inside the channel between SRAMs 4/5 and 6/7, and
  265 layer-1 cells inside the first channel. The SRAMs' read pins lie in the lower 9 um of each SRAM, so the
  staging registers of SRAMs 5 to 7 settled near the channel floor, below the mouth blockage, and drew their
  weight registers and trees down with them.

Fixes: the floorplan script interleaves the tap's input and output sample bit by bit over 0.78 to 0.97 of the
width, and the soft blockage of each channel now reaches from the band's floor to above its mouth. Global
placement then keeps the staging and SRAM registers at the channel mouths, and repair can still put hold buffers
inside. Placed, the units now run west to east and the channels hold no datapath:

.. code-block:: text

   unit                      cells   x p10   x p90  x mean  y mean
   input stage                2791     4.1   110.7    39.1    80.7
   layer 1                    8557    13.7    79.2    43.3    71.7
   layer 2                    5626    92.1   118.5   105.3    72.0
   output layer               2145   124.0   138.0   130.6    66.8
   residual and output         726   126.4   141.8   133.7    87.9

``make signoff`` on this floorplan failed two checks:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 76 s
     fail setup/shift/SS: -0.00805 ns (at least 0), scan_en to u_control.u_weight_loader.g_word[3].u_staging.g_slice[6].slice_data[50]$_DFF_P_/SE; 10 of 17114 endpoints miss, by 0.04944 ns in all
   FAIL  record       15 of 18 items passed, 0 s
     fail setup_slack_ns: -0.00805, recorded as 0.028856 (within 0.0178)
     fail timed_endpoints: 29002, recorded as 23496 (within 470)

The shift miss is the enable against ``clk_fab`` at a ``clk_core`` staging register, bounded at 889 ps as a
crossing. Its path showed that the functional repairs, which see the enable as a constant, had reshaped the
enable's tree: one branch drove 60 loads at 125 ps of slew and two leaves ran in series. The tree's cells and
nets are now dont_touch, with leaves of 24 pins, which gives that path 162 ps of slack in the flow's shift report
(run r13). The record check fails because timing the enable added 5,506 endpoints to ``shift``; the figures are
recorded again from r13.

Other figures of this run: hold at FF +9.9 ps, power 43.6 mW at TT, standard-cell area 4,339 um2, signal wire
189 mm. The project's own checks passed on this build.
