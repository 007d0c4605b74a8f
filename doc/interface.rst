Coromandel-DPD interface
========================

This document gives everything that is seen at the ports of ``dpd`` and through its registers, fully enough to
build a testbench from. The arithmetic that produces the output samples is in the specification, section
*Arithmetic*. Figures in clock edges count rising edges of the named clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - (clock)
     - west
     - Sample clock, 1.125 GHz
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - west
     - Core reset, active low, synchronous
   * - ``cfr_valid``
     - in
     - 1
     - clk_core
     - west
     - Input sample valid
   * - ``cfr_i``, ``cfr_q``
     - in
     - 16 each
     - clk_core
     - west
     - Input sample, two's complement
   * - ``dac_valid``
     - out
     - 1
     - clk_core
     - east
     - Output sample valid
   * - ``dac_i``, ``dac_q``
     - out
     - 16 each
     - clk_core
     - east
     - Output sample, two's complement, zero when not valid or blanked
   * - ``dac_blank``
     - in
     - 1
     - clk_core
     - east
     - PA-protection blank, active high
   * - ``tap_valid``
     - out
     - 1
     - clk_core
     - north
     - Capture tap valid
   * - ``tap_in_i``, ``tap_in_q``
     - out
     - 16 each
     - clk_core
     - north
     - Input sample of the tapped pair
   * - ``tap_out_i``, ``tap_out_q``
     - out
     - 16 each
     - clk_core
     - north
     - Output sample sent for that input
   * - ``clk_fab``
     - in
     - 1
     - (clock)
     - north
     - Fabric clock, 400 MHz, asynchronous to clk_core
   * - ``rst_fab_n``
     - in
     - 1
     - clk_fab
     - north
     - Fabric reset, active low, synchronous
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_haddr[15:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - clk_fab
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - clk_fab
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     -
     - north
     - Scan chains. ``scan_out`` is tied low in the RTL and driven by the chains after scan insertion

Sample path
-----------

A sample is captured when ``cfr_valid`` is high at a rising edge of ``clk_core`` and the core is out of reset
(see *Resets*). The block accepts one sample per cycle without back-pressure, and gaps in ``cfr_valid`` are
allowed anywhere.

The latency is 15 clk_core cycles. A sample captured at edge *k* appears on ``dac_valid``, ``dac_i`` and
``dac_q`` from edge *k* + 15 to edge *k* + 16. A cycle without a valid input gives a cycle with ``dac_valid`` low
and ``dac_i`` = ``dac_q`` = 0 fifteen cycles later, so gaps are kept exactly.

Each valid sample gets a sample index, a 32-bit count of valid samples accepted since the end of the last core
reset. The first accepted sample has index 0 and the count wraps at 2\ :sup:`32`. The counter advances at the edge after a sample is
captured, so while a sample sits in the port register the index that the next valid sample will get (``N`` in
*Swap*, and ``SAMPLE_INDEX``) is that sample's own index.

Blank
~~~~~

``dac_blank`` is sampled at every clk_core edge. The ``dac_i`` and ``dac_q`` values launched at edge *e* + 1 are
zero if ``dac_blank`` was high at edge *e* or at edge *e* - 1. The output is therefore zero two edges after blank
is asserted, counting the sampling edge (the limit is 3), and it stays zero for one more sample after the last
edge that samples blank high. A blank of *n* cycles zeroes *n* + 1 consecutive samples, and a gap of one cycle
between two blanks stays zero. The output returns three edges after blank is sampled low, counting that edge.
``dac_valid`` keeps running during blank, and blank changes no other state.

The extra zero sample is the release guard, which release 1.2 added. The PA's protection switch closes one sample
late after a blank, so the first sample after blank is released must be zero too. Releases 1.0 and 1.1 counted
only edge *e*: a blank of *n* cycles zeroed *n* samples and the output returned two edges after blank was sampled
low.

The blank registers have no reset, so blank acts in the same way during and after either reset. They are
defined from the third edge after ``dac_blank`` is first driven, well inside the minimum core reset.

Capture tap
~~~~~~~~~~~

The tap shows each output sample together with the input sample that produced it, one cycle after the DAC
port. The pair launched on ``dac_*`` at edge *e* appears on ``tap_*`` at edge *e* + 1:

.. list-table::
   :header-rows: 1

   * - Port
     - Value at edge *e* + 1
   * - ``tap_valid``
     - ``dac_valid`` at edge *e*, and low if that sample was zeroed by blank or by the guard
   * - ``tap_in_i``, ``tap_in_q``
     - the input sample, or zero when ``tap_valid`` is low because the sample is not valid
   * - ``tap_out_i``, ``tap_out_q``
     - ``dac_i``, ``dac_q`` as sent at edge *e* (zero when blanked or guarded)

From edge *R0* + 2 of a core reset the tap is zero (see *Resets*), so the pair launched on the DAC port at
*R0* + 1 is not shown.

A sample zeroed by blank or by the guard still shows its input on ``tap_in_*`` and zero on ``tap_out_*``, with
``tap_valid`` low, so that the capture path does not train on a pair that the PA never saw. In releases 1.0 and
1.1 ``tap_valid`` was low only for a sample zeroed by blank itself.

Resets
------

Each reset acts on its own clock domain alone. Both are synchronous and active low, and the clock must run
while the reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First edge that accepts a transfer
   * - ``rst_core_n``
     - 16 clk_core cycles and at least two clk_fab cycles
     - *R* + 2, where *R* is the first edge that samples ``rst_core_n`` high
   * - ``rst_fab_n``
     - 4 clk_fab cycles
     - *F* + 2, where *F* is the first edge that samples ``rst_fab_n`` high

The reset passes through a port register and one level of replica registers, which is why the first transfer
is accepted two edges after release. ``cfr_valid`` sampled at *R* or *R* + 1 is ignored, and the first valid
sample at edge *R* + 2 or later has index 0. The two clk_fab cycles let the clk_fab side see every core reset
through its synchronizer at any ratio of the two clock periods.

A core reset:

* clears every valid bit in the pipeline, so ``dac_valid`` and ``tap_valid`` are low and ``dac_*`` and
  ``tap_*`` are zero from edge *R0* + 2 until the first accepted sample leaves, where *R0* is the first edge that
  samples ``rst_core_n`` low, and the outputs launched at *R0* and *R0* + 1 are those of normal operation;
* clears the tap delay line, so the first sample after reset sees zero for both earlier samples and their power;
* cancels a pending swap, makes no bank active, and clears the set-loaded state, so that samples pass through
  unchanged (zero correction) until the first swap after the reset takes effect;
* resets the activation shadow registers to the identity (slope code 4, offset 0, breakpoints 0).

Weight registers and SRAM contents are not reset.

A clk_fab reset:

* ends any AHB transfer in progress without a response. From edge *F0* + 2, where *F0* is the first edge that
  samples ``rst_fab_n`` low, until edge *F* + 2, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and no transfer is
  taken. A transfer taken before *F0* may still reach the core and be done, without a response on the bus, and one
  taken at *F0* or *F0* + 1 has no effect;
* sets the ``CORE_RESET`` status bit to 1, so that swap commands are refused until software clears it (see
  *Swap*). A core reset that falls inside a clk_fab reset is therefore never missed;
* clears the low-half holding register's valid state only in the sense that its content becomes undefined;
  software must write the low half again before the next high half.

A clk_fab reset does not change any swap, bank, activation or SRAM state, which all live in the clk_core domain.
A request that the core has already seen is completed with the address and data that it was given, because
those holding registers have no reset. The request is then either done completely or not at all. Software that
was interrupted reads ``SWAP_STATUS`` to learn the outcome.

AHB-Lite slave
--------------

The slave follows AMBA AHB-Lite with a 32-bit data bus. It has no HBURST, HPROT or HMASTLOCK inputs and
serves a burst as single transfers. Only word transfers are supported.

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at a clk_fab edge. The
slave decodes the address phase from the pins at that edge, and ``ahb_hreadyout`` and ``ahb_hresp`` come straight
from registers. Accesses that need the core cross to clk_core through a four-phase handshake and add wait states
(``ahb_hreadyout`` low) until the core answers.

An ERROR response takes the usual two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then ``ahb_hresp``
high with ``ahb_hreadyout`` high. ``ahb_hrdata`` is zero except in the data phase of a read that completes with
OKAY.

Wait states
~~~~~~~~~~~

Counted from the address-phase edge *A*, a transfer with *n* wait states completes at edge *A* + 1 + *n*. For an
access that needs the core, *n* depends on the clk_core period *Tc*, the clk_fab period *Tf* and the phase of the
two clocks. The slave raises the request at edge *A* + 1. The core takes it through a two-flop synchronizer and
raises the acknowledge on its *k*-th edge after the request, where the first clk_core edge after the request is
the first. The slave takes the acknowledge through its own two-flop synchronizer and raises ``ahb_hreadyout`` at
the edge after that, so an access that completes with OKAY takes

    *n* = 4 + floor(((*k* - 1) *Tc* + *p*) / *Tf*)

wait states, where *p* is the time from edge *A* + 1 to the first clk_core edge after it (0 < *p* <= *Tc*). The
shortest count is therefore 4 + floor((*k* - 1) *Tc* / *Tf*) and the longest 4 + floor(*k* *Tc* / *Tf*). An
ERROR from the core comes on its fifth edge and takes one wait state more than an OKAY would, because of the
two-cycle response.

.. list-table::
   :header-rows: 1

   * - Access
     - *k*
     - Wait states
     - At 889 ps (1.125 GHz)
     - At 813.8 ps (1.2288 GHz)
   * - Reads of ``INFO``, ``STATUS``, ``SWAP_TARGET`` and ``SWAP_CMD``, writes of ``STATUS`` and ``SWAP_TARGET``,
       and SRAM window writes of the low half
     -
     - 0
     - 0
     - 0
   * - Any access that gets ERROR before the core is asked, including a ``SWAP_CMD`` write while ``CORE_RESET``
       is 1 and any core access while ``CORE_IN_RESET`` is 1
     -
     - 1
     - 1
     - 1
   * - Activation register write, OKAY
     - 5
     - 4 + floor(4 *Tc* / *Tf*) to 4 + floor(5 *Tc* / *Tf*)
     - 5
     - 5
   * - ``SWAP_STATUS``, ``SAMPLE_INDEX`` and activation register reads, accepted ``SWAP_CMD`` write, SRAM window
       write of the high half with OKAY
     - 6
     - 4 + floor(5 *Tc* / *Tf*) to 4 + floor(6 *Tc* / *Tf*)
     - 5 to 6
     - 5
   * - SRAM window read
     - 7
     - 4 + floor(6 *Tc* / *Tf*) to 4 + floor(7 *Tc* / *Tf*)
     - 6
     - 5 to 6
   * - ERROR from the core: ``SWAP_CMD`` refused, activation write while a swap is pending, high half to a
       refused bank
     - 5
     - 5 + floor(4 *Tc* / *Tf*) to 5 + floor(5 *Tc* / *Tf*)
     - 6
     - 6
   * - ERROR because the core reset is seen while the access waits
     -
     - 2 to one more than the longest OKAY count of the access
     - 2 to 7, activation write 2 to 6
     - 2 to 6, window read 2 to 7
   * - Any core access whose address phase is *g* edges after the request of the previous core access fell
     -
     - add max(0, 2 - *g* + floor(2 *Tc* / *Tf*)) to max(0, 2 - *g* + floor(3 *Tc* / *Tf*))
     - add 1 to 2 at *g* = 1, 0 to 1 at *g* = 2
     - add 1 at *g* = 1

The slave raises a request only after it has seen the acknowledge of the previous core access fall, and the
core drops that acknowledge on its third edge after the request falls. The request falls at the edge that raises
``ahb_hreadyout`` for OKAY or ``ahb_hresp`` for ERROR. An access whose address phase is in the cycle in which an
OKAY completes has *g* = 1, and one that follows an OKAY after one idle cycle, or follows an ERROR from the core
at once, has *g* = 2. At both grades no access waits for an earlier acknowledge from *g* = 3 on, and neither does
the first access after a clk_fab reset of at least the minimum length. A window read whose address phase is in
the cycle in which another core access completes OKAY thus takes 7 to 8 wait states at 889 ps and 6 to 7 at
813.8 ps.

A core reset that falls into an access ends it with ERROR as soon as the slave sees ``CORE_IN_RESET``, which can
be in the cycle after the address phase. It can also be at the edge at which the acknowledge would have been
seen, because the core sets ``CORE_IN_RESET`` at the edge at which its reset clears the acknowledge.

Each shortest and longest OKAY count and each count of an ERROR from the core is reached at some phase of the two
clocks. A synchronizer that samples its input as it changes moves an access between the shortest and longest
count but never outside them. The rules hold while 8 *Tc* < 5 *Tf*, which both grades meet, because a clk_fab
reset must let the core drop its acknowledge before the first transfer after it.

Errors
~~~~~~

A transfer gets ERROR and has no effect when any of these holds:

* ``ahb_hsize`` is not 3'b010 (word) or ``ahb_haddr[1:0]`` is not 0;
* the address is not in the register map, or is an SRAM window address with an SRAM number of 10 to 15;
* it writes a read-only register;
* it needs the core while the core is in reset, as the synchronized ``CORE_IN_RESET`` shows. A transfer already
  waiting for the core when the core reset is seen also ends with ERROR;
* it is refused by the rules of the register that it addresses (below).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x0000
     - ``INFO``
     - RO
     - clk_fab
     - constant
     - [7:0] latency in clk_core cycles (15), [11:8] neurons per hidden layer (H), [23:16] minimum swap lead (16)
   * - 0x0004
     - ``STATUS``
     - R, W1C
     - clk_fab
     - 0x1
     - [0] ``CORE_RESET``, sticky, set by every core reset and by the clk_fab reset, cleared by writing 1 while
       ``CORE_IN_RESET`` is 0 (setting wins over clearing);
       [1] ``CORE_IN_RESET``, read-only, the synchronized core reset state.
       ``CORE_IN_RESET`` rises at the second or third clk_fab edge after clk_core edge *R0* + 2, and
       ``CORE_RESET`` is set at the next clk_fab edge
   * - 0x0008
     - ``SWAP_TARGET``
     - RW
     - clk_fab
     - 0
     - [31:0] target sample index of the next swap command
   * - 0x000C
     - ``SWAP_CMD``
     - W (reads 0)
     - clk_core
     - none
     - [5:0] set, [8] bank. A write issues a swap command with the current ``SWAP_TARGET``. A read returns 0
       without the core
   * - 0x0010
     - ``SWAP_STATUS``
     - RO
     - clk_core
     - 0
     - [0] pending, [1] active valid, [2] active bank, [3] bank and [13:8] set of the last accepted command (kept after it completes),
       [17:16] result of the last swap command (0 accepted, 1 lead out of range, 2 swap already pending)
   * - 0x0014
     - ``SAMPLE_INDEX``
     - RO
     - clk_core
     - 0
     - [31:0] index that the next valid sample will get, read when the core serves the access
   * - 0x0020 to 0x002C
     - ``ACT1_BREAK``, ``ACT1_SLOPE``, ``ACT1_OFFSET_LO``, ``ACT1_OFFSET_HI``
     - RW
     - clk_core
     - identity
     - Layer-1 activation shadow registers, fields as below
   * - 0x0030 to 0x003C
     - ``ACT2_BREAK``, ``ACT2_SLOPE``, ``ACT2_OFFSET_LO``, ``ACT2_OFFSET_HI``
     - RW
     - clk_core
     - identity
     - Layer-2 activation shadow registers
   * - 0x4000 to 0x67FC
     - SRAM window
     - RW
     - clk_core
     - none
     - 64-bit SRAM words as two 32-bit halves, see below

Reserved fields read 0 and ignore writes. Activation shadow fields:

.. list-table::
   :header-rows: 1

   * - Register
     - Fields
     - Reset
   * - ``ACTn_BREAK``
     - [9:0] b0, [19:10] b1, [29:20] b2, each signed
     - 0
   * - ``ACTn_SLOPE``
     - [2:0] k0, [6:4] k1, [10:8] k2, [14:12] k3, slope codes of segments 0 to 3
     - 0x4444
   * - ``ACTn_OFFSET_LO``
     - [9:0] o0, [25:16] o1, signed
     - 0
   * - ``ACTn_OFFSET_HI``
     - [9:0] o2, [25:16] o3, signed
     - 0

Writes to the activation shadow registers get ERROR while a swap is pending, because the loader has already
captured them for that swap.

SRAM window
~~~~~~~~~~~

An address in the window selects a half of one 64-bit word of one SRAM:

.. list-table::
   :header-rows: 1

   * - Address bits
     - Meaning
   * - [15:14]
     - 2'b01
   * - [13:10]
     - SRAM number, 0 to 9 (10 to 15 get ERROR)
   * - [9]
     - bank
   * - [8:3]
     - set
   * - [2]
     - half: 0 for bits [31:0], 1 for bits [63:32]

The SRAM word address is {bank, set}. A write of the low half is held in a clk_fab register and touches no
SRAM, and gets OKAY unless one of the error rules above applies. It does not need the core. A write of the high half commits the word {high half, held low half} to the SRAM
and gets OKAY, unless the bank is refused, in which case nothing is written and it gets ERROR. The held low half
is the one most recently written, to any address, so software writes the low half and then the high half of
each word. A read of either half reads the SRAM word and returns that half. The bank rules never refuse a read.

Bank rules
~~~~~~~~~~

After a core reset no bank is active. A swap makes its bank the active bank when it completes.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - High-half write to the active bank
     - ERROR, nothing written
   * - High-half write to the bank of the pending swap
     - ERROR, nothing written
   * - High-half write to any other bank
     - OKAY, word written
   * - Read of any word
     - not refused

Swap
----

A write to ``SWAP_CMD`` issues a command to load set {bank, set} so that it takes effect at sample index
``SWAP_TARGET``. It gets ERROR at once, without reaching the core, while ``CORE_RESET`` is 1. Otherwise the core
decides on arrival, applying the rules below in order, using the index *N* that the next valid sample will get in the cycle in which it evaluates
the command, and the lead *d* = (``SWAP_TARGET`` - *N*) mod 2\ :sup:`32`:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - ``SWAP_STATUS`` [17:16]
   * - A swap is pending
     - ERROR, rejected
     - 2
   * - *d* < 16 (a short lead, or the target is the current index)
     - ERROR, rejected
     - 1
   * - *d* >= 2\ :sup:`31` (the target has passed, including across the 32-bit wrap)
     - ERROR, rejected
     - 1
   * - Otherwise
     - OKAY, accepted
     - 0

A rejected command changes nothing else: it reads no SRAM and captures no activation parameter. An accepted
command makes the swap pending, reads the addressed word from all ten SRAMs in one cycle into the staging
registers, and captures both layers' activation shadow registers. The acknowledge is returned after that read,
so no later AHB access can meet the loader at the SRAMs. The core also makes any access wait while the loader
reads, so the two never collide.

The swap takes effect exactly at the target sample: the sample with index ``SWAP_TARGET`` and every later sample
are computed entirely with the new set (weights, biases and activation parameters of every layer), and every
earlier sample entirely with the previous one. The swap stays pending until the target sample has loaded the
output layer, at most 16 clk_core cycles after the target sample is captured, and the bank then becomes the active
bank. A retry loop that sends the next command until it gets OKAY can therefore swap back to back, one swap per
target, when its targets are spaced as *Swap spacing* gives.

After a core reset the correction of every sample is zero until the first swap takes effect, so the block
passes samples unchanged. From the target sample on, the full correction applies.

A swap whose target sample never arrives stays pending until a core reset.

Swap spacing
~~~~~~~~~~~~

A retry loop gets its second swap accepted only if the second target still lies at least 16 samples ahead when
the core first evaluates a command after the first swap has completed. The smallest spacing of the two targets
that a loop reaches every time is

    *S* = 17 + *V*\ (13 + ceil(*R* / *Tc*))

samples, where *R* is the longest time from the address phase of one ``SWAP_CMD`` write of the loop to that of the
next, *Tc* is the clk_core period and *V*\ (*n*) is the largest number of valid samples that the input can send
in *n* consecutive clk_core cycles. At one sample per cycle *V*\ (*n*) = *n*. For samples evenly spread at a rate
*r* (no *n* cycles hold more than ceil(*r* *n*)), *V*\ (*n*) = ceil(*r* *n*). A bursty input must use its
largest count.

The rule follows from the timing of a command. Counting clk_core edges from the request as in *Wait states*, the
core compares the target with *N* at the fourth edge and reads the pending state at the fifth. Let the targets be
*T1* and *T2* = *T1* + *S*, and let sample *T1* be captured at edge *k*. The swap is no longer pending from edge
*k* + 16 at the latest, so the last command refused for it reaches its fourth edge no later than *k* + 15. The
first edge of a command comes *Tf* + *p* after its address phase with 0 < *p* <= *Tc*, so the fourth edges of two
commands whose address phases are at most *R* apart lie less than *R* + *Tc* apart, which is at most ceil(*R* /
*Tc*) edges. The next command therefore reaches its fourth edge by *k* + 15 + ceil(*R* / *Tc*). The index *N* that
it is compared with counts the samples captured up to two edges before that edge, which is at most *V*\ (13 +
ceil(*R* / *Tc*)) samples after the first target, so *N* <= *T1* + 1 + *V*\ (13 + ceil(*R* / *Tc*)). The command is
accepted when *T2* - *N* >= 16.

As an example, take a loop that writes ``SWAP_TARGET`` and ``SWAP_CMD`` back to back and, after an ERROR,
reads ``SWAP_STATUS`` before it writes both again, with one idle clk_fab cycle after each access that the core
answers. Each core access of the loop then starts three edges after the previous request fell and never waits
for an earlier acknowledge. The loop repeats in *R* = 5 + *n*\ :sub:`ERROR` + *n*\ :sub:`read` clk_fab cycles,
where *n*\ :sub:`ERROR` = 5 + floor(5 *Tc* / *Tf*) and *n*\ :sub:`read` = 4 + floor(6 *Tc* / *Tf*) are the
longest counts of *Wait states*.

.. list-table::
   :header-rows: 1

   * - Grade
     - *R*
     - ceil(*R* / *Tc*)
     - *S* at one sample per cycle
     - *S* at 70% input, evenly spread
   * - 889 ps (1.125 GHz)
     - 17 cycles, 42.5 ns
     - 48
     - 78
     - 60
   * - 813.8 ps (1.2288 GHz)
     - 16 cycles, 40 ns
     - 50
     - 80
     - 62

A faster loop, for example one that leaves out the ``SWAP_STATUS`` read, shortens *R* and with it *S*.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Loader read against an AHB SRAM access
     - Cannot meet: the access that follows a swap command crosses after the read, and the core makes it wait
       while the loader reads
   * - AHB write to the active bank, or to the pending swap's bank
     - ERROR, nothing written
   * - Second swap while one is pending
     - ERROR with result 2; the first swap completes intact
   * - Swap command during a core reset
     - ERROR (core in reset); ``CORE_RESET`` is then set, so commands keep getting ERROR until it is cleared
   * - Core reset with a swap pending
     - The swap is cancelled and no bank is active; ``CORE_RESET`` is set
   * - Activation shadow write while a swap is pending
     - ERROR, nothing written
   * - clk_fab reset in any cycle of a crossing
     - The core completes the request entirely or not at all; no response is given on the bus; the next request
       starts only after the core has dropped its acknowledge
   * - clk_fab reset with a swap pending
     - The swap is kept and completes at its target; ``SWAP_STATUS`` still shows it, and ``CORE_RESET`` is 1
   * - Core reset during a crossing
     - The waiting transfer ends with ERROR; a write may or may not have been done
   * - Two AHB transfers
     - Served one at a time, in order

Scan
----

In functional mode ``scan_en`` is held low. In shift mode it is high and both clocks run at 100 MHz. Chains 0 to
6 hold the clk_core flip-flops and chain 7 the clk_fab ones, each from ``scan_in[n]`` to ``scan_out[n]``. The
chains are inserted in the layout, so the RTL ties ``scan_out`` low and leaves ``scan_in`` unread.
