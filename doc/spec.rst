Jacamar-GEMM specification
==========================

Jacamar-GEMM multiplies a K x 32 block of signed INT8 weights by the K-long
activation vectors of two tokens and returns the 64 exact INT32 dot products.
K is 1 to 1,024 per pass. Every K position at which both tokens are zero is
skipped, so a pass over ReLU-sparse activations takes fewer cycles than a
dense one. The engine is one L-shaped macro for ASAP7 at 1.0 GHz. Its top
level holds the feeder, the crossbar, the result collector, the register file,
six SRAM macros and eight copies of the hardened tile ``jg_tile``.

Ports and registers, as seen from outside, are given in the interface
description. This document gives the behaviour behind them and the
implementation plan.

Sizes
-----

The tile count, slots and banks are fixed. ``CHANNELS_PER_TILE`` (C) in
``jg_pkg`` sets the output channels of a tile. It was planned as 4 and may
be 3 after trial synthesis; the banks stay 256 bits wide either way.

=============================  =====================  ==========
quantity                       formula                at C = 4
=============================  =====================  ==========
tiles                          8                      8
output channels                8 C                    32
dot-product lanes per tile     2 C                    8
multipliers per tile           8 C                    32
INT32 accumulators per tile    2 C                    8
weight bits per slot per tile  8 C                    32
weight bits per window, tile   32 C                   128
gathered weight bits, all      256 C                  1,024
peak MACs per cycle            64 C                   256
=============================  =====================  ==========

Sizing at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We set C to the value whose tile cell count is nearest 24,000. The first
synthesis of the tile gave 15,710 cells at C = 4 (1,450 flops) and 11,579
at C = 3, so C stays 4. Both counts are below the plan's estimate, because
the Booth rows are reduced to four carry-save rows and no reduction logic is
duplicated. The runs table records both syntheses.

The measured sizes replace the estimates as the planned sizes: 15,710 cells
a tile at C = 4 and 22,868 for the top's own logic, about 150,000 in all
before placement buffering. The sign-off's cell ceilings (48,000 a tile and
32,000 for the top) stand well above both.

Data formats
------------

A weight row holds one K position for all output channels. Channel ``c`` is
byte ``c`` of the row (bits ``8c+7:8c``), so a row's channel bytes are packed
from bit 0 and tile ``t`` owns channels ``tC`` to ``tC+C-1``. With C = 3 the
top 64 bits of a row are unused.

An activation word holds one group of 16 K positions for both tokens. At
position ``p`` of group ``g`` (``k = 16g + p``) byte ``2p`` is token 0 and
byte ``2p+1`` is token 1.

Weight row ``k`` is stored in bank ``k mod 4`` at address ``k div 4``.
Position ``p`` of group ``g`` is therefore in bank ``p mod 4`` at address
``4g + p div 4``, and each group touches every bank at four addresses.

A result beat carries one channel: token 0's sum in ``r_data[31:0]`` and
token 1's in ``r_data[63:32]``. The beats of a pass leave in channel order,
channel 0 first, and the last one has ``r_last`` set. A pass returns 8 C
beats.

Every sum is exact. Products and sums are signed two's complement, and
with K at most 1,024 no INT32 sum can overflow, so there is no rounding or
saturation.

Passes
------

Normal operation
~~~~~~~~~~~~~~~~

Software loads the weights, writes ``K_LEN`` and writes ``START`` to
``COMMAND``. The command queues a pass, which captures ``K_LEN`` at that
moment. The pass owns one of the two activation buffers. The activation port
then accepts exactly ``ceil(K/16)`` beats for it, group 0 first. Once the
last of those beats has been written, the feeder reads the groups, skips
empty positions and issues windows to the tiles. The results leave on the
result port, and the pass counts as done when its last beat is taken.

Ping-pong
~~~~~~~~~

The two activation buffers serve passes alternately. A pass holds its
buffer from its command until the feeder has read its last group, so the
next pass can be loaded while the previous one computes. A command is
accepted while fewer than two passes hold a buffer, and is refused with an
error otherwise. Passes run in command order. The activation beats always go
to the oldest pass whose buffer is not complete, and ``a_ready`` is low while
no such pass exists.

Weights
~~~~~~~

The weight port writes rows at a row pointer, which starts at 0 after a
core reset and advances by one with every beat, wrapping from 1,023 to 0.
Every accepted command returns the pointer to 0, so the rows for the next
pass are always loaded from row 0. ``w_ready`` is low from the edge that
queues a pass until the last window of every queued pass has read the banks.
Weight writes and compute reads therefore never meet on a bank, and a weight
block stays in place for any number of passes that follow it.

Rows beyond the last one written since power-up hold unknown values, and a
pass that uses them returns unknown sums. Positions at ``k >= K`` in the
last group of a pass are treated as zero whatever the activation beat holds
there.

Credit and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~

The tile pipeline never stalls. Each tile copies its accumulators into
result registers with the last window of a pass, and the collector drains
them. The feeder holds one result credit. It may issue the last window of a
pass only while it holds the credit, gives it up with that window, and gets
it back when the last beat of that pass has been taken. Back-pressure on the
result port therefore stops the feeder at the next pass's last window, and
never the multipliers. The first window of a pass may follow the last
window of the previous pass in the next cycle.

Zero detection and window pick
------------------------------

Zero detection
~~~~~~~~~~~~~~

The feeder reads one group a cycle from the buffer of the oldest pass whose
buffer is complete, while the group queue has room. The zero detector forms
a 16-bit mask with bit ``p`` set when ``16g + p < K`` and either token is
nonzero at position ``p``. It writes the word, the mask, the group index and
the pass flags into the group queue. A group with an empty mask is dropped,
except the last group of a pass, which is always queued. The first flag of a
pass stays pending in the zero detector until a group of that pass is
actually queued. So a pass whose leading groups are empty still loads its
accumulators, and a pass with no nonzero position queues only its last
group, with both flags and an empty mask.

Window pick
~~~~~~~~~~~

The window pick works on the pending mask of the current group, one window
a cycle:

1. Select the first four pending positions in position order. Selected
   position number ``j`` (0 to 3) goes to slot ``j``.
2. Defer every selected position whose bank (``p mod 4``) equals the bank of
   an earlier selected position. Its slot is a hole in this window.
3. Issue the rest as one window and clear them from the pending mask.
4. When the mask becomes empty, load the next queued group's mask in the
   same cycle.

A group whose mask is empty issues exactly one window with no valid slot.
Because all pending positions of the lowest pending row of four are selected
and lie in distinct banks, each window clears that row, so a group takes at
most four windows and a dense group exactly four. Four nonzero positions in
distinct banks among the first four take one window.

Worked examples, with the pending positions in brackets:

=====================  =========================  =========
pending                windows (slots 0 to 3)     count
=====================  =========================  =========
{0..15}, dense         {0,1,2,3} {4,5,6,7} ...    4
{0, 5, 10, 15}         {0,5,10,15}                1
{0, 4, 8, 12}          {0,-,-,-} {4,-,-,-} ...    4
{0, 4, 5, 9}           {0,-,5,-} {4,9,-,-}        2
{1, 2, 6, 7, 8}        {1,2,-,7} {6,8,-,-}        2
{} (last group only)   {-,-,-,-}                  1
=====================  =========================  =========

A window carries its own valid bit, four slot positions with their valid
bits, the pass flags, the group index and a pointer to its group-queue
entry. The pointer is needed because the next group's mask may already be
loaded when the window's activations and bank addresses are taken. A queue
entry is freed only after its last window has passed the slot select.

The window's first flag is that of the group's first window, and its last
flag that of the group's final window. The first window of a pass loads the
accumulators instead of adding to them, and the last one also copies the new
sums into the result registers.

Pipeline
--------

Cycle ``n`` ends with edge ``n``. The table follows one window of a
one-group pass, from the buffer read of its group to the accumulator update.

=====  =====  =========================================================
cycle  level  work, registered at the end of the cycle
=====  =====  =========================================================
0      top    activation buffer read address captured by the SRAM
1      top    SRAM data, zero detect, group queue write and mask load
2      top    window pick
3      top    slot activation select, bank addresses captured by the banks
4      top    bank rows through the crossbar into the slot registers
5      top    distribution register at the bend
6      top    distribution register beside each tile pair
7      tile   input registers
8      tile   four signed products of each lane, in partial form
9      tile   lane sum, 18 bits signed
10     tile   accumulator update, and result registers for a last window
=====  =====  =========================================================

The latency from the activation read to the accumulator update is 10 cycles,
within the 12 that the requirements allow, with two distribution registers.
Two stages have logic straight behind an SRAM output, the zero detector in
cycle 1 and the crossbar in cycle 4. Each is budgeted as the derated
clock-to-output of 240 ps, the logic and under 100 um of wire within the
period less setup and uncertainty.

Stages 8 and 9 split the four products of a lane over two cycles. Stage 8
registers each product as a carry-save pair or its Booth rows reduced, and
stage 9 adds the rows of the four products into the 18-bit lane sum. The
whole reduction in one cycle would not close in RVT at the slow corner.

The stall reaches only the top's feeder (buffer read, group queue, pick).
Every stage from the slot select on advances each cycle, with its valid bit,
so the stall net never reaches a multiplier.

Latency seen at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Let the last activation beat of a pass be taken at edge ``t0``, with the
pass's command already accepted, the feeder idle and the credit held. The
beat is written at ``t0+1``, the read address of group 0 is captured at
``t0+2`` (the end of cycle 0), and the first window is registered at
``t0+4``. For a one-group pass of ``W`` windows the accumulators are updated
at ``t0+11+W`` and ``r_valid`` is high from edge ``t0+13+W`` with channel 0.
With ``r_ready`` held high the beats then leave one a cycle, so the pass's
last beat is taken at edge ``t0+13+W+8C``.

Result collector
~~~~~~~~~~~~~~~~

The collector fetches the beats of a pass tile by tile from tile 0, and in
channel order within each tile. Its tile select drives ``res_shift`` and also selects the
head entry from ``res_data``, since the head leaves the tile at the edge that
captures it. Each arm's four tiles are merged into a register of that arm
(east arm tiles 0 to 3, north arm tiles 4 to 7), and at the next edge the OR
of the two arm registers is written into the beat buffer that drives
``r_data``. The arm registers are there because the wire from the north arm
leaves no room for the final merge in the same cycle. Only one tile is
selected in a cycle and an arm register without a selected tile holds zero,
so the OR is exact.

The beat buffer has four places, the one at the port and three more. A
fetch is decided from the beats held and the two still on their way from
the tiles, never from ``r_ready``, so four places are needed to keep one
beat a cycle flowing while ``r_ready`` is high. ``r_ready`` reaches only
flops inside the collector.

Tile
----

A tile holds one dot-product lane for each of its channels and each token.
Lane ``(c, t)`` multiplies the four slot activations of token ``t`` by the
four slot weights of channel ``c``, adds the four products exactly and adds
the sum to its INT32 accumulator. The top zeroes the activation bytes of a
hole, so a hole adds nothing whatever its weight.

The activation bytes fan out from the tile's input registers, one copy a
channel, so a broadcast net drives at most C lanes. Inside the tile a clock
gate serves each pipeline stage, the accumulators and the result registers,
each enabled by its valid bit or strobe.

The result registers form a queue of C channel entries. ``res_data`` shows
the head entry, and ``res_shift`` advances the queue by one channel. A last
window loads all entries at once. The credit rule keeps a load and a shift
apart.

The tile's core reset is registered once inside the tile and clears only
the valid bits of its pipeline. Accumulators and result registers are not
reset.

Clocks
------

``clk`` clocks everything but the configuration registers. ``cfg_clk`` is
``clk`` through an integrated clock gate, whose enable is the input
``cfg_phase`` registered once on ``clk``. So ``cfg_clk`` rises at clk edge
``n`` exactly when ``cfg_phase`` was sampled high at edge ``n-1``. The NPU
toggles ``cfg_phase`` every cycle from the divider of its own AXI4-Lite
clock, so ``cfg_clk`` runs at 500 MHz with that clock's phase. The phase
register is not reset, so ``cfg_clk`` keeps running through both resets.

The two clocks are synchronous, and every path between them is timed. No
synchronizer stands between them. Events cross by toggles:

- A ``cfg_clk`` event flips a toggle register in the configuration domain.
  The core compares it with its own copy at every ``clk`` edge and sees the
  event once, in the first ``clk`` cycle after the ``cfg_clk`` edge.
- A ``clk`` event flips a toggle register in the core domain, which holds its
  level until the next ``cfg_clk`` edge samples it. The configuration domain
  sees the event once, at that edge.

While either domain is in reset, the receiving copy of every toggle follows
the sending toggle, so a reset of one side alone creates no event.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Both are active low. Each passes through a two-flop synchronizer on its own
clock, on assertion and on release alike, so the internal reset changes only
at an edge of that clock and every register of the domain sees it in the
same cycle. The internal reset is asserted two cycles of its clock after the
port falls and released two cycles after the port rises. Registers use
synchronous resets, since no ASAP7 scan flop has an asynchronous one. Only
control state is reset, and datapath registers are qualified by valid bits.
Every clock gate whose registers carry a reset has that reset in its enable.

A port accepts no transfer while the logic behind it is in reset. Counting
edges of the port's clock from the first that samples the reset port low
(edge 0), a transfer can still be taken at edges 0, 1 and 2, while the
synchronizer asserts the internal reset and the port's own registers take
it. Such a transfer belongs to the aborted state and is lost, except that a
weight row taken at edge 0 or 1 of a core reset is still written, and a pass
whose last result beat is taken at edge 0 may still set
``IRQ_STATUS.PASS_DONE``. From edge 3 the port takes no transfer until the
internal reset is released.

A START taken at edge 0 of a configuration reset flips its toggle before
the internal reset falls, and the core would see it in the next ``clk``
cycle. The core therefore masks the START event with the first stage of the
configuration reset synchronizer as well, which has sampled the port low at
edge 0. That stage feeds logic of its own only there, and its output has
the rest of the ``clk`` cycle to settle. The sign-off's structural check of
a synchronizer allows no such fan-out, so the crossing of ``cfg_rst_n`` is
listed there with this reason and is not verified by it.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset aborts every queued pass and the pass in flight, drops the rest
of its result beats, empties both buffers and the group queue, returns the
credit and the weight row pointer to their reset values, and clears
``PASS_COUNT`` and ``WINDOW_COUNT``. The result port stops between beats, so
``r_valid`` falls and no further beat of the aborted pass is offered. The
configuration registers keep their values. ``COMMAND`` writes get an error
response and have no effect while ``STATUS.CORE_RESET`` is set. A command
accepted in the cycle before the core reset takes effect is aborted with the
rest. Weight rows already in the banks are kept.

Configuration reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration reset returns every register but ``STATUS`` and
``WEIGHT_ROW``, which show the core's state, to its reset value, clears
``PASS_COUNT`` and ``WINDOW_COUNT`` and drops ``irq``. The AXI4-Lite port
takes no address and gives no response while the domain is in reset. A pass
already queued runs to its end with the K it captured, and its beats leave
on the result port. Its done event is not seen by the registers if it falls
inside the reset.

Both together
~~~~~~~~~~~~~

Both resets together give the union of the above. They may be released in
any order.

Minimum length
~~~~~~~~~~~~~~

Each reset port must stay low for at least 8 cycles of ``clk``. The budget
for ``rst_n``: 2 cycles for the synchronizer to assert, 1 for the tile's own
reset register, 1 for the registers to take the reset, and up to 2 more for
a ``cfg_clk`` edge to see the core in reset and realign the toggles, which
makes 6, rounded up to 8. For ``cfg_rst_n``: 2 ``cfg_clk`` cycles for its
synchronizer and 1 for the registers, which is 6 ``clk`` cycles, and 1 more
``clk`` cycle for the core to realign its copies, rounded up to 8. Shorter
pulses are not supported.

After a reset is released, the first AXI4-Lite access or load beat that is
offered is accepted two cycles of the port's clock after the release at the
earliest, and completes normally.

Test
----

Every register but the reset synchronizers' flops is on a scan chain. The
flow maps flops to ``DFFHQN``, with ``DFFHQx4`` banned, and an odb stage of
ours swaps them for ``SDFH`` cells, since ``scan_replace`` fails on ASAP7.
The chains invert at each flop because ``SDFH`` has only QN. Each tile has
four chains, stitched by location at its own level. The top has 32 chains on
``scan_in[31:0]`` and ``scan_out[31:0]``, each made of one tile chain and a
share of the top's own flops. Within a chain's share, the flops of one clock
gate follow one another, so that few scan hops cross between gated
subtrees, which would need hold cells. A lock-up latch stands wherever a
chain passes from the ``cfg_clk`` branch to the ``clk`` branch.

``scan_en`` drives the test enable of every clock gate, so every gated clock
runs during shift. ``test_mode`` bypasses the reset synchronizers, so the
resets come straight from their ports during test. The scan outputs are tied
low in the RTL and stitched in layout.

Floorplan
---------

Utilization is the area of standard cells, taps and macros over the core
area, measured on the scan-replaced netlist before placement buffering. It
is 58% in the tile and 52% at the top, where the SRAMs and tiles count as
macros and the core is the L. Our own script measures it, because the
sign-off figures use the bounding box. The outlines below follow from the
first synthesis and are fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit f2e410c. It changed after the freeze once, at
commit 7a21b66 (configuration reset entry), in the top's RTL only. The
outlines and the utilization below are unchanged by it; each level's
floorplan stage measures them.

=======  ==========================  ===============  ================  ============
level    outline (die)               bounding box     core              utilization
=======  ==========================  ===============  ================  ============
tile     63.126 x 63.180 um          3,988.3 um2      60.966 x 61.020   57.94%
top      363.960 x 363.960 um, L     132,466.9 um2    L of 96,224.2     51.96%
=======  ==========================  ===============  ================  ============

The tile's figures come from run T3 (commit f68b012) and the top's from run
P8 (commit 962b0e5). The top's notch is the quadrant of 181.98 x 181.98 um
at the north-east corner. A core margin of 1.08 um (tile) and 2.16 um (top)
lies between die and core.

Tile
~~~~

The tile's issue and result pins lie on its south edge in slot and channel
order, with clock, reset and scan beside them. It routes on M1 to M5 and has
M1 and M2 followpin rails and M5 straps, which are its supply pins.

Top
~~~

The outline is an L whose notch, the north-east quarter of the bounding box,
is left to the NPU's shared DMA engine and holds no cell, wire, pin or strap.

- The bend (south-west quadrant). The four banks stand as a column of two
  mirrored pairs at the quadrant's north-east corner, their pin edges facing
  a central channel that holds the bank address registers and the crossbar.
  The activation buffers sit by the ``a_`` pins near the south edge, with the
  zero detector and the window pick between them and the banks. The register
  file sits by the west edge.
- The arms. The east and the north arm each hold four tiles in two rows,
  with a horizontal channel of at most 10 um between the rows. The lower
  row is mirrored about the x axis (MX), so every tile's pins face the
  channel that carries its issue bus. Tiles stand only in R0 and MX, so
  their layer directions match the top's.
- The collector sits under the east arm beside the ``r_`` pins.
- The load and result ports lie on the south edge in the order ``a_``,
  ``w_``, ``r_`` from the west, each bus in ascending bit order. Clock,
  resets, AXI4-Lite, ``irq``, ``cfg_phase`` and the test ports lie on the
  west edge.
- Halos and macro pins leave room for about five hold buffers at each SRAM
  input.

The top routes signals up to M7, over the tiles on M6 and M7, and carries
its power on M8 and M9.

Power
-----

The tile has followpin rails on M1 and M2 and M5 straps. The top has
followpin rails in its own rows, M5 straps over all its rows and over the
SRAMs (which reach their M4 rails), and an M8 and M9 mesh over the whole L,
joined to the M5 straps and to the tile straps by via stacks. Rows in the
narrow channel between the banks are strapped like every other row.

The static IR-drop limit of 3% per rail is shared as 0.5% inside a tile and
2.5% at the top, because the drops add. The top's analysis feeds each rail
over the footprint of each bump at the NPU's bump pitch, and counts 5 mW for
each 256x256 macro, 2 mW for each 64x256 macro, and each tile at its own
power from the dense workload, drawn along its M5 straps. The M8 and M9
strap widths come from that total.

Timing
------

Setup is closed at SS, 0.63 V, 100 C with 5% derates and 30 ps of
uncertainty, and hold at SS and FF with 8 ps. The SRAMs have only a typical
view and take a 10% derate. The shift mode times ``clk`` at 10 ns with
``scan_en`` and ``test_mode`` held at 1, and ``cfg_clk`` as the gate output
divided by one.

The flow's own SDC leaves ``scan_en`` and ``test_mode`` free, so that
shift paths get hold repair, and declares no path from either port,
because neither port may change while ``clk`` runs (see the port table of
the interface description). The bench asserts that both stay 0 in every
functional run. The sign-off modes hold them by case analysis and carry no
such exception. The flow's SDC gives ten cycles for setup, with hold at the
launching edge, to paths through a lock-up latch, which opens half a cycle after its
``cfg_clk`` flop launches and feeds only the SI pin of a ``clk`` flop. SI is
sampled only with ``scan_en`` at 1, so those paths count only under the
10 ns shift clock, at which the sign-off shift mode times them.

Top port budgets
~~~~~~~~~~~~~~~~

Port budgets are those of the requirements, counted from the mean clock
arrival at the port registers. Every port is registered at the block's edge.

=================================  ===========  ============  ========
ports                              clock        outside       inside
=================================  ===========  ============  ========
``a_*``, ``w_*``, ``r_ready``      ``clk``      450 ps in     550 ps
``a_ready``, ``w_ready``, ``r_*``  ``clk``      500 ps out    500 ps
``cfg_phase``                      ``clk``      450 ps in     550 ps
``s_axil_*`` in and out, ``irq``   ``cfg_clk``  800 ps        1,200 ps
=================================  ===========  ============  ========

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's ports are driven and read by top registers placed beside the
tile pair, so each budget splits one period between the two levels. A top
register drives ``iss_*`` over at most about 80 um. We give the outside 450 ps
(clock-to-output of about 60 ps, the wire with its repeaters and margin for
clock skew between the levels) and leave 550 ps inside, where the input
register stands at the pin. ``res_shift`` comes from the collector, which can
be 300 um away, and also gets 450 ps outside, because the tile only gates its
result registers with it. ``res_data`` leaves a register at the pin and gets
650 ps outside for the long wire to the collector, 350 ps inside.
``rst_n`` is registered at the pin and gets 450 ps outside. Hold uses a
minimum of 0 ps outside on every port.
