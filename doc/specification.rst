Coromandel-DPD specification
============================

Coromandel-DPD is the neural-network predistortion actuator of one transmit chain. It takes one complex sample per
clk_core cycle from crest-factor reduction, computes a correction with a small fixed-point network, adds the
correction to the delayed sample and sends the result to the DAC path. It is built on ASAP7 as one flat hard macro
that closes at 1.125 GHz (889 ps) at the slow corner, and from release 2.0 also at 1.2288 GHz (section *Speed
grades*), with ten ``fakeram7_128x64`` SRAMs that hold the weight sets. It is planned at about 23,000 synthesized
standard cells at H = 4 (22,686 in run record r16). The first estimate of about 50,000 was corrected to this figure
at the first synthesis, because the layers store their weights as Booth digits and leave constant carry-save bits
out. The specification's size ceiling is 50,000 cells. What is seen at the ports and registers is given in the
interface document; this document covers the arithmetic, the structure and the implementation plan.

Arithmetic
----------

All values are two's complement unless called unsigned. ``>>>`` is an arithmetic shift right (rounding towards
minus infinity), and sat\ *n*\ (v) clips v to the range of an *n*-bit signed number.

Network inputs
~~~~~~~~~~~~~~

The input stage keeps the current valid sample x[n] and the two valid samples before it. After a core reset the
earlier samples are zero.

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - u0, u1
     - r(I[n]), r(Q[n])
   * - u2, u3
     - r(I[n-1]), r(Q[n-1])
   * - u4, u5
     - r(I[n-2]), r(Q[n-2])
   * - u6
     - p(x[n])
   * - u7
     - p(x[n-1])

where r(v) = sat10((v + 32) >>> 6) rounds a 16-bit value half-up to 10 bits, and
p(x) = min(511, (I\ :sup:`2` + Q\ :sup:`2` + 2\ :sup:`21`) >> 22) rounds the exact unsigned power (at most
2\ :sup:`31`) half-up to 10 bits and saturates it. Every input lies in -512 to 511, and u6 and u7 are never
negative.

Dense layers
~~~~~~~~~~~~

Every neuron computes

  acc = b + sum over k of w\ :sub:`k` u\ :sub:`k`

with 8-bit weights w, a 16-bit bias b and a 24-bit accumulator, which cannot overflow (its magnitude is at most
557,056). The result is y = sat10((acc + 2\ :sup:`S-1`) >>> S), rounded half-up, with the shift S of the layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Inputs
     - Neurons
     - S
     - Activation
   * - Layer 1
     - u0 to u7
     - H
     - 8
     - yes
   * - Layer 2
     - the H activations of layer 1
     - H
     - 7
     - yes
   * - Output layer
     - the H activations of layer 2
     - 2 (I, Q)
     - 7
     - no

H is 4. With H = 3 the layer-2 and output-layer inputs are three, and the word layout below is unchanged.

Activation
~~~~~~~~~~

Each hidden layer has one set of activation parameters, shared by its neurons: three signed 10-bit breakpoints
b0, b1, b2, and for each of the four segments a 3-bit slope code k and a signed 10-bit offset o. For a neuron
result y:

* the segment is s = [y >= b0] + [y >= b1] + [y >= b2], so any order of breakpoints gives a defined result;
* the slope term t is 0 for k = 0, y >>> (4 - k) for k = 1 to 3 (slopes 1/8, 1/4, 1/2), and y << (k - 4) for
  k = 4 to 7 (slopes 1, 2, 4, 8);
* the activation is a = sat10(t + o\ :sub:`s`).

The reset value of the shadow registers (all breakpoints 0, every slope code 4, every offset 0) is the
identity.

Correction
~~~~~~~~~~

The output layer gives the corrections c\ :sub:`I` and c\ :sub:`Q`. The output sample is

  I\ :sub:`out` = sat16(I[n] + (c\ :sub:`I` << 6)),  Q\ :sub:`out` = sat16(Q[n] + (c\ :sub:`Q` << 6))

when the sample carries the set-loaded bit, and I[n], Q[n] unchanged when it does not. A sample that is not valid
gives zero.

Weight set layout
~~~~~~~~~~~~~~~~~

A weight set is 640 bits: word {bank, set} of all ten SRAMs. The SRAMs are grouped by layer, so that one read of
a group loads one layer. Within a group the words are joined with the lowest-numbered SRAM as the least
significant 64 bits. Weights are 8 bits and biases 16 bits.

.. list-table::
   :header-rows: 1

   * - Group
     - SRAMs
     - Field
     - Bits of the group
   * - L1 (320 bits)
     - 0 to 4
     - w1[n][k], neuron n = 0..3, input k = 0..7
     - [8(8n + k) + 7 : 8(8n + k)]
   * -
     -
     - b1[n]
     - [256 + 16n + 15 : 256 + 16n]
   * - L2 (192 bits)
     - 5 to 7
     - w2[n][k], neuron n = 0..3, input k = 0..3
     - [8(4n + k) + 7 : 8(4n + k)]
   * -
     -
     - b2[n]
     - [128 + 16n + 15 : 128 + 16n]
   * - L3 (128 bits)
     - 8, 9
     - w3[m][k], output m = 0 (I), 1 (Q), input k = 0..3
     - [8(4m + k) + 7 : 8(4m + k)]
   * -
     -
     - b3[m]
     - [64 + 16m + 15 : 64 + 16m]
   * -
     -
     - unused
     - [127 : 96]

With H = 3 the fields of neuron 3 and of input 3 are unused.

Pipeline
--------

The sample path advances every cycle and never stalls. Each sample carries a valid bit, a swap mark and a
set-loaded bit. Stage *s* registers are written at edge *k* + *s* for a sample captured at edge *k*.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 0
     - input
     - port registers at the west edge
   * - 1
     - input
     - tap delay line, tap rounding, squarer partial products to carry-save, swap mark
   * - 2
     - input
     - power add and rounding, inputs registered in one copy for each layer-1 neuron
   * - 3, 4
     - layer 1
     - Booth partial products and compressor tree to carry-save
   * - 5
     - layer 1
     - carry-propagate add, shift, saturate (the rounding constant enters the tree in stage 4)
   * - 6
     - layer 1
     - activation, registered in one copy for each layer-2 neuron
   * - 7 to 10
     - layer 2
     - as stages 3 to 6
   * - 11 to 13
     - output layer
     - as stages 3 to 5
   * - 14
     - residual
     - shift, add to the delayed sample, saturate
   * - 15
     - output
     - blank mask, port registers at the east edge
   * - 16
     - tap
     - tap registers at the north edge

The latency is 15 cycles, within the limit of 22. The seven spare cycles are kept until RTL freeze and may be
spent on broadcast stages if the placed timing needs them. The power of x[n-1] is the power of x[n] one valid
sample later, so one squarer pair serves both.

Each stage has about 670 ps for logic and wire at the slow corner, after a loaded scan flip-flop's clock to
output (about 100 ps), setup, 27 ps of uncertainty, skew and 5% derate. A layer-2 tree of 16 Booth rows with
bias, negation and sign rows needs seven carry-save levels, about 620 ps of full adders with Booth selection and
wire on top, so every layer's tree gets two stages.

Swap and weight registers
-------------------------

The loader reads a set into 640 staging registers when the core accepts a swap command, and captures the
activation shadow registers of both layers at the same time. The input stage sets the swap mark on the sample
whose index equals the pending target, and the mark travels with the sample. Each parameter register (weight,
bias, activation parameter) loads from staging at the edge where the marked sample enters the stage that first
reads it, so that the marked sample and every later one see only the new set. Parameter registers sit behind
clock gates, and the mark registers of each layer are replicated so that each drives at most 24 clock-gate
enables. The swap completes when the output layer has loaded. For a target sample captured at edge *k* the
parameter registers load at these edges:

.. list-table::
   :header-rows: 1

   * - Layer
     - Weights
     - Bias
     - Activation
   * - Layer 1
     - *k* + 2
     - *k* + 3
     - *k* + 5
   * - Layer 2
     - *k* + 6
     - *k* + 7
     - *k* + 9
   * - Output layer
     - *k* + 10
     - *k* + 11
     -

Weights are stored recoded as radix-4 Booth digits (12 bits for each 8-bit weight), so that no weight bit drives
more than 12 loads and the recoding stays out of the multiply stage. The rounding constants and the +1 of each
negative Booth digit are folded into the tree, so the last stage of each layer only adds, shifts and saturates.

Weight, bias and activation registers have no reset, because their clocks are gated off during reset. The
set-loaded bit of each sample, cleared by the core reset and set from the marked sample on, forces the
correction to zero until the first set after reset takes effect. That keeps the output independent of the
registers' power-up values.

The swap state (pending flag, target, bank, set, active bank) and the activation shadow registers live in the
clk_core domain, and the core alone decides whether a swap, an SRAM write or a shadow-register write is allowed.
The clk_fab side keeps only local registers, so a clk_fab reset cannot lose or corrupt any of that state.

Clock-domain crossing
---------------------

All core accesses from the AHB slave use one four-phase request and acknowledge handshake with two-flop
synchronizers. The clk_fab side holds the address, write data and command in registers without reset while the
request is high. The core acts on a request only after it has seen the request low since its own reset ended,
and raises the acknowledge with the response held stable in core registers until the request falls. The clk_fab
side starts a new request only after it has seen the acknowledge low, so either reset leaves no request pending
and raises no spurious one. The core reset state crosses to clk_fab through its own synchronizer.

Reset distribution
------------------

Each reset is captured in a port register and copied into replica registers, each of which drives at most 24
synchronous reset loads. Data registers of the datapath have no reset, except the DAC and tap port registers,
which must show zero from edge *R0* + 2. The valid, mark and set-loaded bits, the control state and the handshake
are reset. The tap delay line and the power history are not reset: flags that count the valid samples since the
reset force the inputs of a missing earlier sample to zero, which is seen at the ports exactly as a cleared line.
The synchronizers of the crossing have no reset either, so they show the true level at the first edge after
either reset.

Clocking and test
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (hold, setup)
     - Source
   * - clk_core
     - 889 ps (1.125 GHz)
     - 8 ps, 27 ps
     - sample-clock tree, west pin
   * - clk_fab
     - 2.5 ns (400 MHz)
     - 8 ps, 75 ps
     - fabric, north pin, asynchronous to clk_core

Both modes use the same netlist. In ``func`` the clocks run at the rates above with ``scan_en`` held low by case
analysis. In ``shift`` ``scan_en`` is high and both clocks run at 10 ns. Every flip-flop is a scan flip-flop with
a synchronous reset only. Clock gates are ``ICGx1`` cells behind the wrapper ``dpd_clock_gate``, with their test
enable on ``scan_en``. Each SRAM clock is gated on its own, because the SRAMs are idle except at a swap or an AHB
access.

Every register on a port path must be clocked within 10.5 ps of its clock's mean arrival, at both corners, in
both modes and at both grades. The port budgets count from that mean, and the integration notes (section
*Clocks*) give the chip this figure to balance its own tree against, so a register further off would move the
interface timing by an amount that the chip does not see.

No clk_core register drives more than 24 loads, counted through buffers and inverters. The broadcast operands,
the input valid, the swap mark, the loader strobes, the reset and the blank mask are therefore replicated as
registers of their own and kept through synthesis.

Floorplan
---------

The outline is a 3:2 rectangle with its long axis east-west, sized for 54% utilization from the synthesized
cell area and the SRAMs' LEF footprint (16.72 by 21.6 um each). Samples flow from west to east: the input stage
at the west edge, then layer 1 over about half the logic width, layer 2, the output layer, the residual adder and
the output registers at the east edge. The AHB slave and the crossing sit at the north edge west of centre, and
the tap registers at the north edge near the east end.

The SRAMs lie in a band along the south edge in five stacks of two, under the layers they load: SRAMs 0 to 3 in
the west, 4 and 5 next, 6 and 7, then 8 and 9 in the east. Stacks are mirrored in pairs so that two stacks face
one shared channel of about 19 um, which carries the SRAM pins' wiring north to the logic. The fifth stack has a
channel of its own. Rows in a channel are long enough for well taps. No SRAM touches a pin edge. Global
placement runs with a hard blockage over each channel, from the band's floor to above its mouth, so it puts the
staging and SRAM registers at the mouth. The flow then leaves a soft blockage there, so that only repair puts
cells inside, buffers near the SRAM pins. Without a blockage the staging registers settle beside the SRAMs' read
pins in the lower 9 um of each SRAM and draw their weight registers and trees into the band (run record r12).
With soft blockages alone, three SRAM enable registers still sank 11 to 22 um into the channels, out of reach of
any spare island (run record r18).

The pins follow the data flow. The CFR samples and ``clk_core`` enter on the west edge and the DAC samples and
``dac_blank`` leave on the east edge, both over the height above the SRAM band. The AHB-Lite port, ``clk_fab``
and the scan ports take 0.05 to 0.48 of the north edge. The tap takes 0.78 to 0.97 of it, input and output
sample interleaved bit by bit, so that the tap registers sit beside the residual adder and the output registers.

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails, M5 and M6 straps, M7
straps and an M8 and M9 mesh whose M9 straps are the power pins. IR analysis counts 3 mW for each SRAM on top of
its gated clock power.

The outline is computed by the floorplan script from the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Standard-cell area
     - 3,693 um2 (r16)
     - synthesized area less the SRAMs' Liberty area
   * - SRAM area
     - 3,611.5 um2
     - ten LEF footprints of 16.72 by 21.6 um
   * - Core
     - 142.56 by 95.04 um (13,549 um2)
     - (cells + SRAMs) / 0.54, at a ratio of 3:2, rounded to the row and site grid
   * - Die
     - 144.72 by 97.20 um
     - core plus 1.08 um on each side
   * - SRAM halo
     - 2.16 um
     - keep-out around each SRAM, which also keeps it off the pin edges
   * - SRAM stacks
     - 21.6 + 0.096 + 21.6 um high
     - the 0.096 um gap keeps the upper SRAM's M4 pins clear of the lower one's obstruction
   * - Channels
     - 18.8, 18.8 and 19.0 um
     - what the core width leaves after five stacks, long enough for tapped rows
   * - Grid pitches
     - M5 and M6 straps 10.8 um over the logic, the last M6 pair 2.24 um inside the north edge, M5 and M6 2.7 um
       and M7 5.4 um over the SRAMs, M8 and M9 mesh 21.6 um (from run r27; release 1.1 had 5.4 um on M5 and M6
       over the SRAMs)
     - the SRAM band draws about 8 W/mm2 at the 3 mW budget of each SRAM

At the floorplan the utilization is 53.9%, and 59.7% in the final layout with scan, taps, spare cells, clock
tree and repair buffers (sign-off run of r19).

The placement follows the planned west-to-east order. ``make picture-units`` draws the placed design coloured
by unit and prints where each unit lies. Combinational cells of the flat netlist take the unit of the registers
they drive or read. For r19 the centroids are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - x, 10th to 90th percentile (um)
     - Centroid x, y (um)
   * - Input stage, delay line and sample tags
     - 2,782
     - 4.3 to 112.2
     - 39.6, 81.8
   * - Layer 1
     - 8,482
     - 12.1 to 81.6
     - 42.6, 72.4
   * - Layer 2
     - 5,619
     - 89.9 to 117.8
     - 104.5, 70.7
   * - Output layer
     - 2,134
     - 123.8 to 136.4
     - 129.8, 68.1
   * - Residual and output stage
     - 723
     - 127.7 to 140.5
     - 134.8, 87.9
   * - Weight loader and staging
     - 1,175
     - 27.0 to 116.8
     - 72.8, 59.9
   * - AHB slave and crossing
     - 2,578
     - 60.2 to 75.7
     - 66.6, 69.6
   * - Spare islands
     - 576
     - 10.9 to 133.6
     - 72.6, 71.6

The input stage spans most of the width because the delay line runs along the north edge to the tap registers
at the east end. Its sample port registers lie within 15 um of the west edge. The weight loader lies
along the top of the SRAM band, at the channel mouths. The AHB slave's 194 registers have their centroid at 63.3,
80.4 um, in the north part of the die west of centre (the die's centre is at 72.4, 48.6 um). The crossing's core
side and the SRAM registers pull the unit's centroid to the middle of the die.

.. image:: images/dpd_units.png
   :width: 600
   :alt: Placed dpd coloured by unit

Spare cells
~~~~~~~~~~~

From release 1.1 the base layers hold spare cells, so that a later fix can be made in the metal layers alone.
They stand in 36 islands on a grid of 9 columns by 4 rows over the logic rows north of the SRAM band, each island
at the centre of a grid cell of 15.84 by 12.40 um. Global placement fills these rows at an even density, so an
even grid gives every island about the same share of the logic. No island lies in the SRAM band or its channels.

Each island holds the same 16 cells on two rows, chosen from the cells that the final netlist uses most:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per island
     - Reason
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a fix most often adds a register bit, and 20% of the netlist's cells are scan flip-flops of this kind and
       threshold
   * - ``ICGx1_ASAP7_75t_L``
     - 1
     - a new register group clock-gated like the weight registers
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - the most used cell (16%), for polarity fixes
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - a long new net or a hold delay (buffers are 7% of the cells)
   * - ``FAx1_ASAP7_75t_L``
     - 1
     - full adders make the carry-save trees (11% of the cells), so an arithmetic bit can be rebuilt
   * - ``XOR2x2_ASAP7_75t_L``, ``XNOR2x2_ASAP7_75t_L``
     - 1 each
     - sums, compares and sign handling (10% of the cells together)
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 1 each
     - any small function
   * - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - the AO/OA family (OA22, OAI22 and AO32) is 12% of the cells, and an AOI22 with an inverter is a 2:1
       multiplexer
   * - ``AO21x1_ASAP7_75t_L``
     - 1
     - enable terms like the loader's
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ties every input of the island low
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - a high level for a change, for example to open the spare clock gate

An island covers 2.38 um2, and the 576 spares 85.6 um2, which is 1.9% of the placed standard-cell area of
4,477 um2 (fill excluded, release 1.1).

Every input of an island, the clock pins aside, is tied to the island's TIELO cell (net
``spare_islandNN_low``), so every output sits at a known value. The flip-flops hold QN at 1 from the first clock
edge and the clock gate's output is 0. The outputs are left open, and no spare drives a pin of the design.

Each spare flip-flop's clock pin is a sink of its domain's tree. A flip-flop taken into use therefore has a
balanced clock already, and the change touches only its data and output wiring. Both flip-flops of an island are
on clk_core, except that the second one moves to clk_fab in each island within 15 um of a clk_fab register, so the
AHB slave has spares of its own domain (12 islands). The spare clock gate's CLK pin is on clk_core in every
island. Its enable and test enable are tied low, and a change opens it by moving the enable to the island's TIEHI
or to new logic. In a clk_fab group, its CLK pin moves to the clk_fab leaf of the island's second flip-flop. The
72 flip-flops and 36 gates on the trees cost 0.10 mW of clock power at TT (88 uW in the flip-flops and 15 uW
in the gates, from sign-off's power workload) and left the register skew at 19.8 ps at SS.

The spare flip-flops are on no scan chain, and their SE and SI pins are tied low. A flip-flop taken into use is
scanned by metal too: its SI is cut from the tie and joined to the QN of a chain neighbour of its clock within the
island's reach, its QN to that neighbour's former successor, and its SE to the nearest scan-enable leaf net. The
chain then has one more flip-flop and one more inversion, so the change joins a chain that is shorter than the
longest and keeps the longest chain's length. The change writes its own stitching record, which gives the joined
flip-flop's place, and a list of the spares in use with the function and the pin connections of each, and the
scan tests' chain table follows from that record. A flip-flop that is not joined to a chain stays untested by
scan.

The flow places and fixes the islands in the floorplan stage, before global placement. The gates, the tie cells
and the tie nets are dont_touch from there, and the flip-flops from the clock tree stage on, because the tree
builder cannot connect the clock pin of a dont_touch cell. Hard blockages close the SRAM channels during global
placement, so that every register stays within reach of an island, and the soft ones that remain let repair put
its buffers beside the SRAM pins.

``make spares`` checks the final layout against the floorplan. Every spare keeps its master and place and is
fixed, none lies below the top of the SRAM band and its halo, every input sits on its island's tie net, which
reaches nothing else, every clock pin is on a tree, and every output is open. Every register must lie within
15 um of an island that holds a flip-flop of its clock and each gate kind. The check prints the count and area by
cell, the island map and the worst distance for each unit, and ``make spares-fault`` shows it failing on a layout
with moved islands and on a netlist in which a spare drives a port. Given a change's list of spares in use, the
check holds each listed spare to exactly the pins that the list gives instead of the tie and open-output rules,
and every other spare to the rules above (verification, *Spares in use*).

The routed layout is shown below (``make picture``).

.. image:: images/dpd_routed.png
   :width: 600
   :alt: Routed dpd

RTL freeze
----------

The RTL is frozen at the figures below. After the freeze an RTL change needs a reason from a report, a review
or a failing test, and its run record says which.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
     - Measured in
   * - Latency
     - 15 clk_core cycles, from the edge that captures ``cfr_*`` to the edge that launches ``dac_*``
     - testbench, and ``make latency`` on the RTL, the synthesized and the routed netlists
   * - Die
     - 144.72 by 97.20 um
     - floorplan script and sign-off placement check
   * - Core
     - 142.56 by 95.04 um, from 54% starting utilization
     - floorplan script and sign-off placement check
   * - H
     - 4
     - first synthesis, run record r01

Release 2.0 freezes the RTL of commit ``aa90ca2``, which merged release 1.2's release guard into the mainline
(``rtl/`` is git tree ``4605f25``), so release 2.0 has the function, widths, rounding and 15-cycle latency of
release 1.2. Release 2.2 changes one condition of the AHB slave after a failing test (run record r35): the slave
raises no crossing request once it has sampled ``rst_fab_n`` low, so that a transfer taken at the first edge of
a clk_fab reset has no effect (interface document, *Resets*). ``rtl/`` is git tree ``66d575c`` since then, and
the frozen values above are unchanged.

The retime that run record r26 gives for the grade, which would register the breakpoint comparison and segment
count in stages 5 and 9 and take about 200 ps out of stages 6 and 10, is not made. The layout closes without
it at both clocks on three placement seeds (run records r29 and r30): functional setup at SS is +28.9 to
+31.1 ps at 813.8 ps and +78.1 to +106.3 ps at 889 ps, with the worst paths in stages 6 and 10, and release
2.2's layout gives +29.5 ps and +104.7 ps (run record r36). The retime would
change both hidden layers' netlists, their equivalence and the gate-level runs for margin that neither grade
needs, and it stays available if a later layout or a slower SRAM view takes the margin away.

Speed grades
------------

The block serves two sample rates with one layout. The 1.2288 GS/s grade (40 times 30.72 MHz) runs clk_core at
813.8 ps and keeps every other clock, budget and target of the 1.125 GS/s grade, except those that follow the
period:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GS/s
     - 1.2288 GS/s
   * - clk_core period at SS
     - 889 ps
     - 813.8 ps
   * - clk_core uncertainty, setup and hold
     - 27 ps and 8 ps
     - 27 ps and 8 ps
   * - West input budget (``cfr_*``, ``rst_core_n``)
     - 356 ps
     - 356 ps
   * - East budget (``dac_*``, ``dac_blank``), 65% of the period
     - 578 ps
     - 529 ps
   * - North tap output budget
     - 400 ps
     - 400 ps
   * - AHB budgets, clk_fab
     - 1,125 ps
     - 1,125 ps
   * - Crossing bound, one clk_core period
     - 889 ps
     - 813.8 ps
   * - SRAM power for IR analysis
     - 3 mW each
     - 3.3 mW each
   * - Logic and wire in a clk_core stage at SS
     - about 670 ps
     - about 600 ps
   * - Latency
     - 15 cycles (13.3 ns)
     - 15 cycles (12.2 ns)

``constraints/grade_1125.sdc`` and ``constraints/grade_1228.sdc`` hold the period, the east budget and the crossing
bound of each grade, and the mode files (``func.sdc``, ``shift.sdc`` and their ``_1228`` twins) read them. The
flow closes to one grade, by default the 1.2288 GS/s one (``GRADE=1228``, ``GRADE=1125`` for the other), and
sign-off times the same layout against both (``signoff/dpd.toml`` and ``signoff/dpd_1228.toml``). Scan shift runs at 100 MHz in both grades. The AHB wait
states of a core access follow the ratio of the two clocks (interface document, section *Wait states*).

The grade's layout takes three flow settings that the 1.125 GS/s flow leaves off (run record r26): the logic
cones of both hidden layers' result registers and activation copies in SLVT (stages 5, 6, 9 and 10), a placement
region that holds each hidden layer's back end round its activation copies, and leaves of their own for the
clk_fab scan enables, which the crossing bound of ``scan_en`` in shift needs at 813.8 ps. ``GRADE=1228`` turns
them on, and ``LAUNCH_FLAVOUR``, ``SLVT_CONES``, ``NEURON_REGIONS``, ``FAB_ENABLE_LEAVES`` and ``PLACE_SEED`` set
them one by one. Stages 6 and 10 hold the most logic, and run r26 gives the retime that would move the
breakpoint comparison into stages 5 and 9 if a later layout needs it (see *RTL freeze* for why it is not made).

Release 2.2's layout, closed to the grade, measured at both clocks (release 2.0's layout in run records r29 to
r31):

.. list-table::
   :header-rows: 1

   * - Figure
     - 889 ps
     - 813.8 ps
     - Run
   * - Setup slack at SS, functional mode
     - +104.7 ps
     - +29.5 ps
     - r36
   * - Setup slack at SS, shift mode (the ``scan_en`` crossing bound)
     - +121.2 ps
     - +46.0 ps
     - r36
   * - Hold slack at FF
     - +9.7 ps
     - +9.7 ps
     - r36
   * - Functional setup at SS over placement seeds 1 to 3, release 2.0's layout
     - +78.1 to +106.3 ps
     - +28.9 to +31.1 ps
     - r29, r30
   * - Power at TT on the workload, SRAMs, estimate
     - 44.4 mW, 31.3 mW
     - 48.6 mW, 34.4 mW
     - r36
   * - Static IR drop, worst rail, estimate
     - 1.31%
     - 1.43%
     - r36
   * - Latency
     - 15 cycles, 13.335 ns
     - 15 cycles, 12.207 ns
     - own checks of r36
   * - Cells placed, utilization, SLVT share
     - 25,681, 59.9%, 5.5%
     - the same layout
     - r36

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Content
     - Rebuilt by
   * - 1.0
     - ``7eb76c3``
     - the signed-off block, no spare cells
     - ``make start-1.0``
   * - 1.1
     - ``c9e6396``
     - spare-cell islands in the base layers, RTL of 1.0
     - ``make start-1.1``
   * - 1.2
     - ``ff08407``
     - the release guard, in metal alone on the base layers of 1.1
     - ``make start-1.2``
   * - 2.0
     - ``c760edc``
     - the 1.2288 GS/s grade on new base layers with the function of 1.2 and the pins, outline and M8, V8 and M9
       of 1.1, signed off at both grades
     - ``make gds`` or ``make signoff`` at its commit
   * - 2.1
     - ``0682a27``
     - the testbench alone: the swap spacing of the interface document, exact wait-state counts and every Booth
       digit at full scale, on the RTL and layout of 2.0
     - ``make gds`` or ``make signoff`` at its commit, which rebuilds the final DEF of 2.0
   * - 2.2
     - ``f709f02``
     - the AHB slave mended for transfers taken at the first clk_fab edge of a reset, with the testbench case
       that shows it, and a new layout from the mended RTL with the pins, outline and M8, V8 and M9 of 1.1,
       signed off at both grades
     - ``make gds`` or ``make signoff`` at its commit

Each target checks out its commit under ``build/`` and runs that commit's own flow, so the released layouts are
rebuilt exactly (``make start-1.2`` gives the final DEF of release 1.2's release run with the same SHA-256). The
sign-off records of releases 1.1 and 1.2 stand in their run records, because their RTL and testbench differ from
the mainline's.

Release 2.0 holds the function of release 1.2 in its RTL, testbench and model, and adds the 1.2288 GS/s grade on
a new layout with the pins, pin order, outline and M8, V8 and M9 of release 1.1. Its release run is run record
r31.

Release 2.1 changes only the testbench, on the RTL of release 2.0 and its layout, which ``make signoff`` rebuilds
with the same final DEF. Its release run is run record r34.

Release 2.2 changes one condition of the AHB slave (run record r35), so the flow runs again from synthesis with
no setting changed and gives a new layout, with the pins, pin order, outline and M8, V8 and M9 of release 1.1.
Its release run is run record r36.

Release guard
~~~~~~~~~~~~~

The sample launched after the last one that blank zeroes is zeroed too, so a blank of *n* cycles zeroes *n* + 1
samples (interface document, section *Blank*). The reason is the PA's protection switch, which closes one sample
late after a blank, so the first sample after blank is released must be zero too. Assertion is unchanged, with
the output zero two edges after blank is asserted. The tap marks every sample that blank or the guard zeroes as
not valid. Release 1.2 added the guard, with one register and two changed terms in the output stage:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2 and the mainline
   * - ``guard``
     - none
     - takes ``blanked`` at every edge
   * - zeroing select of ``dac_i``
     - ``blank_copy[0]``
     - ``blank_copy[0] | blanked``
   * - zeroing select of ``dac_q``
     - ``blank_copy[1]``
     - ``blank_copy[1] | blanked``
   * - next ``tap_valid``
     - ``dac_valid & ~blanked``
     - ``dac_valid & ~blanked & ~guard``

``blanked`` already holds the blank of the previous edge for the tap, and ``guard`` holds it one edge longer, for
the tap of the guard sample. Like the other blank registers ``guard`` has no reset. It is defined three edges
after ``dac_blank`` is first driven, well inside the minimum core reset of 16 cycles.

Release 1.2 made the change in metal alone on the base layers of release 1.1, with ``guard`` in a spare flip-flop
and the terms in spare gates (section *Spare cells*). Its commit kept the RTL, testbench and model of release 1.1
and held the change as three patches in ``eco/`` (output stage, the testbench's blank reference and tests, the
model), which its make applied to a copy. The mainline holds the patched files in ``rtl/``, ``tb/`` and
``model/``, so the patches and the change's layout stage remain only in release 1.2's commit.

Layout of release 1.2
~~~~~~~~~~~~~~~~~~~~~

Release 1.2's change order is made on the routed database of the release 1.1 base, by the stage ``flow/eco1.tcl``
of its commit (``make eco1`` there, which ``make start-1.2`` runs). It adds, removes, moves and resizes no cell,
fill included, and it leaves the power grid, the outline and the pins as they are. It takes the island nearest to
``blanked`` whose first flip-flop is on clk_core, which is island 35, 6.3 um from it, and uses six of its cells:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Connections
   * - ``spare_island35_flop0``
     - register ``guard``
     - D from ``inv0``, QN to ``inv1`` and to the next flip-flop of its chain, SI and SE from the chain
   * - ``spare_island35_inv0``
     - ``blanked``
     - A from the QN of ``blanked``
   * - ``spare_island35_inv1``
     - ``guard``
     - A from the QN of ``guard``
   * - ``spare_island35_nor2``
     - ``~blanked & ~guard``, the new input of the ``tap_valid`` enable gate
     - A from ``inv0``, B from ``inv1``
   * - ``spare_island35_nand2``
     - ``blank_copy[0] | blanked``, the ``dac_i`` zeroing select
     - A and B from the QN of ``blank_copy[0]`` and of ``blanked``
   * - ``spare_island35_ao21``
     - ``~blank_copy[1] & ~blanked``, the ``dac_q`` zeroing select in the polarity that its gate takes
     - A1 and A2 from the QN of ``blank_copy[1]`` and of ``blanked``, B on the island's tie

The flip-flops have only an inverted output, so ``guard`` is kept in true polarity by the inverter on its data
input and read through a second inverter. The stage finds the three pins that the new terms take over by their
nets, not by their names: the load of the true ``blank_copy[0]`` other than ``blanked``, and the loads of the QN
of ``blank_copy[1]`` and of ``blanked`` other than scan inputs. It stops if any of them has other than one load.

``guard`` joins a 736-flop chain, so the longest chain stays at 737 flip-flops. Among the chains of that length the
stage takes the pair of neighbours with the least wire through the island. That is chain 5, after
``u_output_stage.held_q[15]``, which becomes 737 flip-flops long and inverting. The SE pin joins that neighbour's
scan-enable leaf net.

The spares, their tie net and the scan-enable leaf net are dont_touch in the routed database. The stage clears
the flag on exactly the objects that it edits, makes the edits, sets the flag again and logs each step in
``build/eco1/final/edits.txt`` of that build. It then takes the wires off the 13 changed nets and routes them again, first
globally and then in detail, on M2 to M5 with vias down to the pins (75 um of wire). No other net changes.
The stage writes the stitching record ``scan.txt`` and the list of spares in use ``spares_used.csv``, which the
scan, capture and spare checks read.

.. image:: images/dpd_eco1_change.png
   :width: 600
   :alt: Island 35 with its six spares in use and the 13 rerouted nets by layer

The picture (``make picture-change`` on the layout of ``make start-1.2``, run r21) shows the island, the spares in use, the cells on the changed nets
and the new wiring by layer.

Every new path has at least 523 ps of setup slack at SS and 25.9 ps of hold slack at FF, in both modes, so the
change needs no repair (run record r21).
