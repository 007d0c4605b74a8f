r14 AHB slave decoding from the pins: clock slew over the limit
===============================================================

The AHB slave went back to decoding its address phase from the pins (HREADYOUT and HRESP from registers, 98
fewer cells), once the testbench's delays were made literal to avoid the sign-off simulator's frozen-decode
fault (tools notes). This RTL change after the freeze rests on the review of the first full pass, which asked
whether the registered slave was the better one, and on the timing report of the synthesized netlist: through ten
levels of decode, HREADYOUT had +570 ps at SS against +1,190 ps from a register, with the same wait states on
every access. Latency, ports and outline are unchanged. ``make function`` passed on the new RTL: bench 12 of 12, coverage, mutants 29 of 30 and
18 of 20.

``make signoff SIGNOFF_OPTIONS=--record`` stopped in the finishing stage, at the flow's own clock slew check:

.. code-block:: text

   clock: slow clock slew worst 61.8 ps at clkbuf_leaf_15_clk_core/A, 8 of 6051 pins over 60 ps
   Error: finish.tcl, 34 clock: 8 clock pins over 60 ps at the slow corner

The eight pins, from 60.0 to 61.8 ps, were leaf buffers and clock gates behind two BUFx12f leaf drivers with 13
and 14 loads and about 45 fF each. The clock tree stage had already estimated 65.0 ps with 32 pins over, so the
builder's aim of 45 ps was not reached at SS for the upper levels. The builder now aims at 38 ps. On the same
RTL that gives 47.0 ps at worst after extraction, and the register skew at SS falls from 28.0 to 21.5 ps
(trial build, finishing stage). Sign-off did not run on this layout.
