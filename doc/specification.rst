================================
Agnomen-FPA force pipeline array
================================

The Agnomen-FPA array computes the gravitational interaction between a group
of targets and the interaction list that the group shares. Tree walkers to the
west send a group as its targets followed by its list entries. Result
writeback to the east receives one result per target: the three acceleration
components and the potential. The chip carries sixteen of these arrays.

Twelve identical tiles (``fpa_tile``) each hold T targets in a register file
beside one interaction pipeline. A list entry dwells T cycles in every tile,
one cycle per target, and then moves to the next tile. The array therefore
completes 12 interactions per cycle while a list streams, whatever the value of
T. The top (``fpa_top``) holds the west link, a list buffer of four SRAMs, the
group controller, the east link and the register block. The array is built in
ASAP7 for 850 MHz.

The rounding of every arithmetic step is defined in the Arithmetic section.
What you see at the ports and registers, including every malformed input and
every case in which two requests meet, is defined in the Interface section.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Name
     - Value
   * - Tile, hard macro placed 12 times
     - ``fpa_tile``
     - 33,406 cells after synthesis at T = 6
   * - Top level
     - ``fpa_top``
     - about 6,000 cells of its own after synthesis, 12 tiles, 4
       ``fakeram_256x128``
   * - Compute clock
     - ``clk``
     - 850 MHz (1.176 ns)
   * - Register clock
     - ``reg_clk``
     - 200 MHz (5.0 ns), asynchronous to ``clk``
   * - Compute reset
     - ``rst_n``
     - active low, asynchronous at the block pin
   * - Register reset
     - ``reg_rst_n``
     - active low, asynchronous at the block pin
   * - Functional mode
     - ``func``
     - both clocks at speed, ``scan_en`` = 0
   * - Scan shift mode
     - ``shift``
     - both clocks at 100 MHz (10 ns), ``scan_en`` = 1

The sizes are constants of the package ``fpa_pkg``. Every other figure in this
document follows from them.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Constant
     - Value
     - Meaning
   * - ``TILES``
     - 12
     - tiles in the chains
   * - ``TARGETS_PER_TILE`` (T)
     - 6
     - targets per tile, accepted from 6 to 10
   * - ``GROUP_TARGETS``
     - 72
     - largest group, 12T
   * - ``PIPE_DEPTH`` (P)
     - 16
     - cycles from read A to read B of one interaction
   * - ``ACC_LATENCY`` (A)
     - 4
     - cycles from read B until the sum can be read again
   * - ``TILE_DRAIN`` (D)
     - 18
     - drain rule, P + 2
   * - ``BANK_RECORDS``
     - 512
     - records in one list buffer bank
   * - ``SCAN_TILE``
     - 4
     - scan chains of a tile
   * - ``SCAN_TOP``
     - 26
     - scan chains at the block pins

T is 6 because of the tile's size. The first synthesis at T = 8 gave 39,853
cells against the 27,000 planned, and each target slot adds about 900 cells.
The low end of the accepted range therefore comes nearest the plan, and the
throughput does not depend on T.

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF (0.77 V,
0 C) for hold, with 5% OCV, 35 ps of setup and 8 ps of hold uncertainty. SLVT
cells are at most 25% of the cells of each level. LVT is unrestricted and is
the first choice, so flip-flops and clock buffers are LVT.

Resets
======

Synchronization and timing
--------------------------

Each reset pin passes through a two-stage synchronizer (``fpa_sync``) and one
distribution register of its own domain. The result is an active-high
synchronous reset. Cycle n after ``rst_n`` rises is the ``clk`` cycle that ends
with the n-th rising edge of ``clk`` after ``rst_n`` goes high. The top's
compute flip-flops are out of reset for edge 4 (synchronizer edges 1 and 2,
distribution register edge 3). The tile's ``rst_n`` pin is driven by the top's
distribution register and registered once more in the tile, so the tile
flip-flops are out of reset one edge later, for edge 5. The register domain
counts the same way on ``reg_clk``.

Assertion passes through the same registers, and the rest of a domain takes
its reset values at the fourth edge after the pin falls. The handshake outputs
are reset one edge earlier, from the synchronizer output directly.
``west_ready``, ``east_valid`` and ``reg_ack`` are low in every cycle from the
third rising edge of their clock after the pin falls. A low pulse of at least
two periods of the domain's clock always resets the domain. A shorter pulse
either resets the whole domain for at least one cycle or is not seen at all.
When a pin changes inside the sampling window of an edge, every count above
can move one cycle later. At power-up the two resets should be low together
for at least 4 ``reg_clk`` cycles.

While a domain is in reset, every clock gate of that domain is open, so gated
flip-flops see the edges that reset them.

Registers without reset
-----------------------

Every flip-flop resets synchronously, except the registers below. The
synchronizers and the tile's pin registers take their input on every edge.
Every other register in the table is qualified by a valid bit that does reset,
and nothing reads it while that bit is low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Registers without reset
   * - Both
     - both stages of every synchronizer
   * - Tile
     - the chain input registers, valid bits included, which the tile ignores
       as described under Chains. The ``cfg_eps2`` and ``rst_n`` pin
       registers. The chain output data fields, the dwell data and last flag,
       and the pipeline data and slot registers, including the registers
       inside the BF16 and FP32 adders.
   * - Top
     - the west pin data, the skid buffer contents, the SRAM addresses and
       write data, the SRAM read data and its select, ``east_data``, the
       transfer registers and the status snapshot

The transfer registers and the snapshot are kept out of reset on purpose. A
reset of one domain must not change them while the other domain samples them.

Reset of one domain alone
-------------------------

The two domains can be reset separately. A reset of one domain leaves the
other running.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Affected state
     - Compute reset alone (``rst_n``)
     - Register reset alone (``reg_rst_n``)
   * - Groups in flight
     - dropped, results not yet sent are lost
     - continue with the active softening value
   * - List buffer
     - both banks empty
     - unchanged
   * - Credits and slots in flight
     - zero, counted again from cycle 4
     - unchanged
   * - Softening value
     - active and held values cleared, "configuration needed" set
     - ``EPS2`` returns to 0x3F80 and its pending flag is set
   * - ``west_ready``
     - low in reset and until a configuration has crossed
     - unchanged
   * - ``east_valid``
     - low
     - unchanged
   * - Register port
     - answers normally
     - ``reg_ack`` low
   * - Status and counters
     - compute side cleared, register side cleared while it sees
       "configuration needed"
     - register side cleared, refreshed by the next snapshot

The compute reset is shared with both link neighbours, which abut in the same
clock domain, so the whole link restarts together.

Configuration needed
--------------------

A compute reset clears the softening value inside the array, and a group that
started before the register value crossed again would use the cleared value.
To avoid this, the compute reset sets a "configuration needed" level. The
register side synchronizes the level and sets its pending flag, so the current
``EPS2`` value crosses as soon as both domains are out of reset. The level
clears only when the compute side copies a value from a crossing that the
register side started while it saw the level, after the compute domain was
out of reset. While it is set, ``west_ready`` stays low. The first group after
a compute reset therefore uses the value that ``EPS2`` reads back, and the
register side always sees the level, however short the reset.

Four-state behaviour
--------------------

A simulation with four-state logic must show no unknown value on a control
output once a reset has taken hold, with every input driven to a known value.
The control outputs are ``west_ready``, ``east_valid`` and ``reg_ack`` at the
top, known from the third edge after their reset pin falls, and
``list_out_valid``, ``tgt_out_valid`` and ``res_out_valid`` at the tile, known
from the second edge after the tile's ``rst_n`` pin falls. A data output, and a
qualifier such as ``east_last`` or ``res_out_full``, can be unknown while its
valid output is low.

Tile
====

The tile has no index and no group control, and it has no ``ctl_*`` pins.
Every group event travels on the three chains, and the chains route themselves
by a hop count, so all twelve copies are identical. ``cfg_eps2`` and ``rst_n``
are registered at the tile pin.

Chains
------

Every chain input and output port connects straight to a flip-flop, with no
logic between pin and flip-flop. The row turns in the top connect one tile's
output flip-flops to the next tile's input flip-flops with no register in
between, so the twelve hops are equal and the controller can count them.
Chains never stall.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Chain
     - Pin to pin
     - Behaviour of a record presented at the input in cycle i
   * - Target
     - 2 cycles
     - The input register holds it in cycle i + 1. With hop = 0, Write 1 loads
       slot ``slot`` at the end of cycle i + 1 (position from the data,
       accumulators +0) and nothing leaves. Otherwise ``tgt_out`` shows the
       record with hop - 1 in cycle i + 2.
   * - Result
     - 2 cycles
     - The input register holds it in cycle i + 1. A record that is valid, not
       full and has hop = 0 reads slot ``slot`` through read C in cycle i + 1,
       and ``res_out`` shows it in cycle i + 2 with full = 1, hop 0, the same
       slot and the accumulators as data. A record that is not full with
       hop != 0 passes with hop - 1. A full record passes unchanged.
   * - List
     - T + 2 cycles
     - The input register holds the entry in cycle i + 1 and the dwell
       register in cycles i + 2 to i + T + 1. Dwell cycle k (0 to T - 1)
       reads slot k through read A. ``list_out`` shows the entry with the same
       last flag in cycle i + T + 2.

The chain input registers have no reset. The tile ignores every record in
them while it is in reset and in the first cycle after. A record presented in
cycle 1 after the tile's ``rst_n`` rises is dropped, and records are taken
from cycle 2 on.

Beyond the dwell, every chain crosses a tile in at most three cycles, as the
controller's count requires. List entries must arrive at least T cycles apart.
The controller guarantees this, and the tile need not handle closer entries.

The controller addresses target t of a group with hop t / T and slot t mod T.
The hop runs from 0 to 11 and the slot from 0 to T - 1, so 4-bit fields carry
both for every T from 6 to 10. A slot number of T or above reads zero through
read C and is ignored by Write 1.

Target slots that were not loaded in a group still take part. They compute on
stale data, and their results are never read.

Register file
-------------

The register file has T entries of 224 bits: the position (x, y, z, 96 bits)
and four FP32 accumulators (ax, ay, az, pot, 128 bits). It is built of scan
flip-flops by synthesis and is cleared to zero in reset. Every port path is
single cycle, with no timing exception.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Port
     - Width
     - Use
   * - Read A
     - 96
     - position of slot k to the subtractors, in dwell cycle k
   * - Read B
     - 128
     - accumulators of slot k to the FP32 adders
   * - Read C
     - 128
     - accumulators to the result chain
   * - Write 0
     - 128
     - accumulator write-back from the adders
   * - Write 1
     - 224
     - target load, position and zeroed accumulators

Each entry has two clock gates. The position gate opens on Write 1 to the
entry. The accumulator gate opens on Write 0 or Write 1 to the entry, and a
2:1 multiplexer in front of the accumulator field selects zero on Write 1. The
file instances are kept in their own placement region at a peak density of at
most 80%.

Read A is driven by a one-hot slot select that the list chain keeps beside
its slot counter, so no decoder sits between the counter and the 96 read
multiplexers.

Two assertions in the RTL, disabled in reset, guard the file. Write 0 and
Write 1 never address one entry in the same cycle. Read B never reads an entry
whose write-back is still pending.

Pipeline
--------

The interaction of dwell cycle k (list entry j, slot k) reads A in cycle c,
reads B in cycle c + P and writes back through Write 0 at the edge that ends
cycle c + P + 3. Each stage holds at most one BF16 multiply, one half of a
BF16 add, a 32-bit subtract or a conversion. A BF16 add aligns and adds in
its first stage and normalizes, rounds and handles special values in its
second. The steps and their rounding are in the Arithmetic section.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Work
   * - c
     - read A, 32-bit subtracts both ways and magnitude select, mass from
       FP32 to BF16
   * - c + 1
     - differences from int32 to BF16
   * - c + 2
     - squares q1, q2, q3
   * - c + 3, c + 4
     - a = q1 + q2 and b = q3 + e, with the softening value e from the pin
       register in c + 3
   * - c + 5, c + 6
     - r2 = a + b
   * - c + 7
     - seed y0, h = r2 x 0.5, flags for a zero, infinite or NaN r2
   * - c + 8
     - g = y0 x y0
   * - c + 9
     - t = h x g
   * - c + 10, c + 11
     - u = 1.5 - t
   * - c + 12
     - y1 = y0 x u, forced to +0 for a zero or infinite r2 and to NaN for a
       NaN r2. A zero r2 also zeroes bm, bdx, bdy and bdz.
   * - c + 13
     - y2 = y1 x y1 and p = bm x y1
   * - c + 14
     - y3 = y2 x y1
   * - c + 15
     - s = bm x y3
   * - c + 16 (c + P)
     - fx, fy, fz and read B
   * - c + 17 to c + 19
     - the three FP32 add stages, Write 0 at the end of c + 19

Stage c + 3 takes the softening value from the tile's pin register, so an
interaction that reads A in cycle c uses the value on ``cfg_eps2`` in cycle
c + 2. Zeroing the mass and the differences together with y1 makes every
later product of a zero r2 equal to +0. The interaction then adds +0 to the
forces and -0 to the potential, and the accumulators need no mask.

Slot k is revisited by the next list entry T cycles later, with read B in
cycle c + T + P. Its write-back is visible from cycle c + P + 4, so the
accumulate loop has T - A = 2 spare cycles and needs no forwarding.

**Drain rule.** Let ``list_out`` show a group's last entry in cycle L. The
last dwell cycle reads A in cycle L - 1, so the tile's last write-back is
visible from cycle L + P + 3. A result record at ``res_in`` in cycle j reads C
in cycle j + 1. A result slot that reaches ``res_in`` in cycle L + D or later,
with D = P + 2, therefore reads final accumulators.

Clock gates
-----------

Clock gates are instances of ``fpa_clock_gate``, whose test enable is driven
by ``scan_en``. The chain registers, the dwell register, the target counter and
the pin registers run on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Gate
     - Instances
     - Enable
   * - Position
     - one per entry
     - Write 1 to the entry, or reset
   * - Accumulator
     - one per entry
     - Write 0 or Write 1 to the entry, or reset
   * - Pipeline
     - one, or copies with the same enable
     - reset, a dwell cycle, or a hold counter that is not zero

The hold counter is reloaded with P + 4 = 20 on every dwell cycle and counts
down to zero. The last write-back of a dwell cycle c happens at the edge that
ends cycle c + P + 3, one cycle inside the window, so no interaction is frozen
in the pipeline when the gate closes.

Top
===

West link and groups
--------------------

A group is 1 to 12T targets followed by one or more list entries, the last
flagged with ``west_last``. A group opens with its first target and ends with
its last list entry. The west link registers its inputs at the pins and moves
each accepted record into a skid buffer of four entries, from which the list
buffer takes it. ``west_ready`` comes from a flip-flop. For the next cycle it
is set when the records in the skid buffer, the record moving in from the pin
register in this cycle and the current ``west_ready`` add up to 3 or less, and
no configuration is needed. Malformed records are dropped as they leave the
skid buffer, and their outcomes are in the Interface section.

List buffer
-----------

The list buffer has two banks, each of two ``fakeram_256x128`` macros holding
512 records of 128 bits. SRAM k belongs to bank k / 2, and address bit 8
selects SRAM k mod 2 of the bank. A bank holds one segment of one group. The
first segment of a group holds its targets and then its first list entries.
Later segments hold list entries only. A bank closes when it is full or when it
takes the group's last entry, and the other bank then fills as soon as it is
free. Header registers of each bank hold its target count, its entry count and
whether the segment ends the group.

A full group of 72 targets leaves 440 list entries in its first segment, so
every group fits its targets and at least one list entry into one bank.

One bank fills from the link at up to one record per cycle while the other
streams one list entry every T cycles. A list longer than one bank therefore
streams without a gap when the walker keeps up. Because the next group's first
segment waits in a bank, the link keeps accepting records while the current
group drains.

The clock of each SRAM is gated through ``fpa_clock_gate``, and the gate
opens on an access or in reset.

Controller
----------

The controller decides at most one target, list entry or result slot per
cycle. The decision reaches tile 0's pins three registers later (decision,
SRAM access and read data), and that cycle is the one in which the record is
issued. Result slots pass through the same three registers. The controller
takes each group through four phases.

.. list-table::
   :header-rows: 1
   :widths: 12 43 45

   * - Phase
     - Starts
     - Action
   * - LOAD
     - when the bank holding the group's first segment has closed, the
       previous group's last result slot has been decided, and SETTLE
       cycles have passed since the previous group's last list entry was
       decided
     - makes the held softening value active on ``cfg_eps2``, then issues the
       N targets one per cycle, target t with hop t / T and slot t mod T
   * - STREAM
     - in the cycle after the last target is decided
     - issues the list entries exactly T cycles apart while the next entry
       stands in a closed bank, the last with ``list_in_last`` (a bank swap
       costs no cycle)
   * - DRAIN
     - after the last entry, issued in cycle I
     - waits for the drain described below
   * - RESULTS
     - when the drain ends
     - issues N empty result slots in target order (hop t / T, slot t mod T,
       full = 0), at most one per cycle and only while the credits exceed the
       slots in flight

When no group has run since the compute reset, the conditions on the previous
group hold at once.

The drain is timed so that the first result slot reaches tile 0 in cycle I + T
+ 2 + D = I + 26 when a credit is free, and later when none is. The drain rule
then holds in every tile, not only in tile 0. Tile k shows the last entry on
``list_out`` in cycle I + (k + 1)(T + 2). Its first result slot is issued no
earlier than kT cycles after the first slot and needs 2k cycles to reach it.
Both sides of the drain rule grow by k(T + 2), so the rule holds in tile k
when it holds in tile 0.

The next group cannot disturb the current one. Target and result chains both
take two cycles per tile, so a target issued after the last result slot never
overwrites a result that has not been read. A target load also reaches its
slot at least SETTLE - P - 2 = 104 cycles after the slot's last write-back of
the previous group, even for a slot that was not loaded.

Softening at a group boundary
-----------------------------

The held softening value becomes active when a group's LOAD starts, and the
tiles of the previous group must have finished with the old value by then.
SETTLE covers the slowest case, the previous group's last entry in tile 11:

   SETTLE = TILES(T + 2) + T + P + 4 = 122 cycles

The count starts with the decision of the previous group's last entry, three
cycles before it is issued in cycle I. The new value therefore reaches
``cfg_eps2`` no earlier than cycle I + SETTLE - 1 = I + 121. The last
interaction of that entry in tile 11 reads A in cycle I + 11(T + 2) + T + 1
and uses ``cfg_eps2`` of cycle I + 12(T + 2) + 1 = I + 97, 24 cycles before
the change. The next group's first interaction reads A in tile 0 at least N +
5 cycles after the change and always sees the new value.

East link and credits
---------------------

Results leave tile 11's ``res_out``, are registered once and are sent on
``east_*``. Tile 11's ``list_out_*`` and ``tgt_out_*`` are left unconnected. A
result slot issued in cycle x leaves on ``east_valid`` in cycle x + 25. The
east link counts the results that leave against the group's size and raises
``east_last`` with the N-th. A small group's RESULTS phase can start while the
previous group's last results are still in the chain, so the next group's size
waits in a second register until the previous group's last result has left.

The east neighbour returns one credit for every cycle in which it holds
``east_credit`` high. The block counts credits from cycle 4 after ``rst_n``
rises and ignores earlier pulses and pulses during reset. The neighbour grants
no credit before cycle 8, which leaves a margin for a late synchronizer. The
count falls by one when a result leaves (``east_valid``). A slot counts as in
flight from the cycle in which the controller decides it until its result
leaves. A slot is decided only while the count exceeds the slots in flight, so
the block never sends without a credit.

The credit count is 8 bits wide, so the neighbour can have at most 255 credits
outstanding. A neighbour that grants all 255 credits and returns each one
within about 225 cycles of its result therefore receives one result per cycle.
The slots-in-flight count never exceeds the credit count and has the same
width.

Register block and crossings
----------------------------

The register block runs on ``reg_clk`` and holds ``EPS2``, ``STATUS`` and the
register side's copies of the status bits and counters. The map is in the
Interface section.

A configuration crossing moves ``EPS2`` into the compute domain. Both the
request and the acknowledge pass through ``fpa_sync``. A multi-bit value
cannot cross as independently synchronized bits, so the transfer register is
held still from the request until the acknowledge (Clocking, propagation delay
and the meaning of time, Metastability and clock-domain crossings).

#. A write to ``EPS2`` updates the register and sets the pending flag.
#. When the flag is set, no crossing is in flight and no write is acknowledged
   in the cycle, the register side copies ``EPS2`` into the transfer register,
   clears the flag and raises the request. With the value goes a bit that
   tells whether the register side saw "configuration needed". A crossing is
   in flight while the request or the synchronized acknowledge is high. A
   write during a crossing sets the flag again.
#. On the synchronized request the compute side copies the transfer register
   into its holding register and raises the acknowledge. If the bit is set, it
   also clears "configuration needed".
#. The request and the acknowledge return to low in turn.
#. The held value becomes active on every tile's ``cfg_eps2`` at the next
   LOAD.

The reset of either domain sets the pending flag again. The register side's
flag resets to 1. While the register side sees "configuration needed", it sets
the flag whenever no crossing is in flight.

A status crossing returns status and counters. It is a free-running four-phase
loop. On each synchronized request the compute side copies its status and
counters into a snapshot and clears its sticky event bits, which move into the
register side's sticky bits when the synchronized acknowledge returns. Reads
return the register side's copies, which lag the compute side by a few
``reg_clk`` cycles. While the register side sees "configuration needed", it
clears its copies, completes a request in flight without copying, and raises
no new one. Every snapshot taken after the level has fallen is therefore
copied, with the events of the first records after a compute reset.

Both handshakes must stay in step through a reset of either domain, so that a
transfer register or snapshot never changes while the other side samples it.

* After a compute reset, the compute side takes a request only once it has
  seen it low. A configuration request that is already high is acknowledged
  without a take, and the register side sends its value again. A status
  request that is already high waits until the register side lowers it.
  The snapshot loads only on a take, never in reset, and the status
  acknowledge rises only with a take.
* After a register reset, the register side raises no request for three
  ``reg_clk`` cycles. An acknowledge raised just before the reset may still be
  in its synchronizer, and it falls within that time once the compute side
  sees the request low, with ``clk`` at 850 MHz and ``reg_clk`` at 200 MHz or
  slower.

The bounds on both crossings are in the Interface section.

Throughput
==========

While a list streams, every tile performs one interaction per cycle, so the
array performs 12 interactions per cycle at any T. You measure this at the
west link. In steady state, with both banks full and the walker always valid,
the link accepts records in bursts as banks become free, up to one per cycle,
and then waits. On average it accepts one list record every T cycles, and
every record gives 12T interactions. The throughput is

   interactions per cycle = 12T x (list records accepted) / cycles = 12.

The sustained workload measures from the 16th record of bank segment a to the
16th record of segment a + 2, where both segments belong to one group's list.
It prints the figure as ``FIGURE interactions_per_cycle``, and it must be at
least 12.0.

Between two full groups SETTLE sets the gap. The next group's first entry is
issued in cycle I + SETTLE + 12T + 2 = I + 196, 190 cycles later than the next
entry of a streaming list. A group of 1,536 list entries loses about 2% to
this gap.

Floorplan
=========

Tile outline
------------

The tile is a rectangle of width W and height 2W, with its west and east edges
the long ones. The synthesized cells take 4,160 um², and swapping the 4,542
flip-flops for ``SDFHx1`` adds 331 um². With 2% for the clock tree and 3.3% for
timing repair, 4,729 um² is planned, and at 58% utilization the core needs
8,154 um². The core is the die less a 1.08 um margin on every side, so
(W - 2.16)(2W - 2.16) = 8,154 um² gives W = 65.47 um. W is rounded to a whole
number of rows (0.27 um), which keeps both sides on the row and site grids and
the aspect at exactly 2. The tile is 65.34 by 130.68 um (242 by 484 rows), at
58.2% planned core utilization. Placed, before the clock tree and repair, its
cells fill 55.69% of the core, and the final cells 57.76% (run x2).

The repair allowance follows the hold repair that remains once the scan chains
follow the clock leaves and the hold repair uses delay cells. In run r11a, with
``BUFx2`` hold buffers, the cells grew 6.3% from the synthesized and scan cells
to global route. The 540 ``HB4xp67`` cells of run x2 take 55 um² against the
135 um² of r11a's 1,846 buffers.

The register file sits across the middle of the tile. The pipeline head
(subtractors, rounding, squares and sums) lies above it on the west side. The
reciprocal square root and the products fill the north part, and the pipeline
comes back down the east side to the FP32 adders, which lie directly below the
register file. The write-back therefore spans only the height of the file.

The list and target chains cross at the height of the register file, and the
result chain runs along the south band. Each chain has its input pins on the
west edge and its output pins on the east edge at the same height. The 373
pins of each side edge stand on every third M4 track (0.144 um) and take 54 um
of the edge. ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` and
``cfg_eps2`` (27 pins) enter on the north edge. The tile routes on M1 to M6.

Top arrangement
---------------

The tiles form a snake of three rows of four, in orientations R0 and MY only.

.. code-block:: text

          north: reg_*, clocks, resets, scan_*       (register block, crossings)
     +--------+------+---+------+---+------+---+------+------+
     |        | T8 > |   | T9 > |   | T10> |   | T11> | east | -> east_*
     | SRAM   |------ row channel -------------------|      |
     | column | <T7  |   | <T6  |   | <T5  |   | <T4  | turn |
     | and    |  MY  |   |  MY  |   |  MY  |   |  MY  | 0->1 |
     | ctrl,  |------ row channel -------------------|      |
     | turn   | T0 > |   | T1 > |   | T2 > |   | T3 > |      |
     | 1->2   |      |   |      |   |      |   |      |      |
     +--------+------+---+------+---+------+---+------+------+
     west_* enter at the height of T0

Row 0 (T0 to T3, R0) lies to the south, row 1 (T4 to T7, MY) in the middle
and row 2 (T8 to T11, R0) to the north. The flipped middle row brings its west
pins to the east side. The turn from row 0 to row 1 runs in the east strip and
the turn from row 1 to row 2 in the west strip. Because each chain's pins are
at the same height on both edges, a hop inside a row is a straight wire across
its channel.

The channels between tiles are at most 10 um wide and carry the broadcast of
``cfg_eps2``, ``rst_n`` and ``scan_en`` besides the chain hops. The tiles stand
on a grid of 0.432 um by 2.16 um that the rows, the sites and the M4 and M5
tracks share. Each pitch is the largest grid step that keeps its channel at
or below 9.6 um, which makes the channels 9.396 um between columns and
7.56 um between rows. A turn carries the 373 chain wires one row pitch north.
In the
14 um east strip the M3, M5 and M7 tracks number 388, 291 and 218, so the turn
uses 42% of them. Repeaters in the strip drive it within one cycle.

The four SRAMs (16.72 by 84.0 um each) stand in a column along the west edge,
with their pins facing the controller. ``west_*`` enter on the west edge at
the height of T0, ``east_*`` leave on the east edge at the height of T11, and
the register port, clocks, resets and scan use the north edge. The top routes
on M1 to M7 and keeps M8 and M9 for power.

The tile array takes 4 x 65.34 + 3 x 9.396 = 289.5 um by 3 x 130.68 + 2 x
7.56 = 407.2 um. With the west strip for the SRAM column, the controller and
the turn, the east strip, the strip above row 2 and the core margin, the top
is 348.516 by 421.200 um.

Clock and power
===============

Clock
-----

The top's ``clk`` tree enters at the north edge and reaches the twelve tile
clock pins together. The top's own registers are balanced to the tile pins'
arrival plus the tile's internal insertion delay, so port registers at both
levels see one mean arrival. The SRAM clock pins hang on that register tree
behind their clock gates and have no tree of their own.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item at SS
     - Limit
   * - Insertion delay inside the tile
     - 250 ps
   * - Insertion from the top's root to the tile clock pins
     - 250 ps
   * - Spread of arrival at the twelve tile clock pins
     - 15 ps
   * - Skew in the compute domain, across the hierarchy
     - 100 ps

Port budgets count from the mean clock arrival at the registers, so the
insertion itself cancels. Its 5% derate and the unshared part of the tree
remain, and they set the hold of every hop (see Timing budget). A flat timing
run across the hierarchy measures the skew.

``reg_clk`` has its own tree from the north edge to the register block.

Power
-----

The tile grid uses M1 and M2 rails with straps on M5 and M6, and the tile's
supply pins are on M6. The top joins them from M7 and carries a mesh on M8
and M9. M5 straps over each SRAM reach its M4 supply pins.

The static IR-drop limit of 2% per rail is shared between the levels, because
their drops add. The tile's share is 0.5% and the top's 1.5%. The top is fed
at the chip's bump sites only, never over all its straps. Each rail has sites
on a 100 um pitch, the two rails are offset by 50 um, and each site is a point
on an M9 strap.

In the top's IR run the tiles are abstracts and draw no current of their own.
To avoid an optimistic result, each tile's supply pins are loaded with the
tile power of the sustained workload, taken from the tile's power run, and the
top grid is sized from that estimate. Each SRAM counts 1.5 mW.

An SRAM clocked at every edge would draw about 2.4 mW at 850 MHz (1.345 pJ
per clock edge). With its clock gated by its access enable, a macro is clocked
only when it is read or written. In steady streaming that is on average one
cycle in T for each bank, well inside the 1.5 mW counted.

Timing budget
=============

The budget of one pipeline stage at SS is derived below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item (SS, 0.63 V, 100 C)
     - ps
   * - Period
     - 1,176
   * - Setup uncertainty
     - -35
   * - 5% derate on about 1,000 ps of data
     - -50
   * - 5% derate on the unshared launch and capture clock paths (about
       300 ps)
     - -15
   * - Clock-to-output of ``SDFHx1`` (68 to 85) and its setup (25 to 33), at
       the high end
     - -118
   * - Skew inside a tile
     - -20
   * - Logic and wire in one stage
     - about 940

Stages are sized to about 940 ps of logic and wire, which gives the stage map
of the Pipeline section. A whole BF16 add did not fit in one stage once the
clock tree and global routing were in (Design review, R9), so every BF16 add
takes two stages. The accumulate loop stays at A = 4 cycles.

A hop from tile to tile is a wire between two flip-flops, so its hold check
compares two events of one clock edge and no change of period repairs it
(Clocking, propagation delay and the meaning of time, Deriving the hold
inequality). The minimum input delay of a tile's chain inputs is the
neighbour's earliest chain output at FF, from the tile's own timing at the
lightest hop load, less 15 ps of pin skew and less the derate of the clock
branches that the two tiles do not share. From release 1.0's tile that is 9 ps
after the reference register's clock (38.0 ps at the 4 fF load, 9.0 ps less at
0.72 fF, less 15 and 5 ps). Each hop's hold is then repaired inside the
receiving tile, and no hold buffer falls into the channels. A flat hold run at
FF, in both modes, checks every hop and row turn.

Hold is repaired with the LVT delay cells ``HB1xp67`` to ``HB4xp67``, which the
flow frees only while it repairs timing. At FF an ``HB4xp67`` adds about 34 ps
against 14 ps for a ``BUFx2``, at 1.4 times the area, so a chain input needs
one cell where it needed four or five.

The port budgets of both levels are in the Interface section.

Scan
====

Scan flip-flops are swapped in and the chains stitched by the project's own
OpenDB script, because the flow's scan commands fail on ASAP7. In ``shift``
mode both clocks run at 100 MHz and ``scan_en`` opens every clock gate through
its test enable. The two clock domains never share a chain, so no lockup latch
is needed. No chain ends on a synchronizer's first stage. The chains are
stitched by location after global placement and restitched once the clock tree
is built: each chain keeps its flip-flops and its ends, and goes through the
flip-flops of one clock leaf before it moves to the nearest next leaf, so that
few hops join two leaves and need hold repair.

A tile has four chains (``scan_in[3:0]``, ``scan_out[3:0]``) that begin and end
on its north edge. The top joins them in pairs.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Top chain
     - Clock
     - Path
   * - 2k + c (k = 0 to 11, c = 0, 1)
     - ``clk``
     - ``scan_in[2k+c]``, tile k chain 2c, tile k chain 2c + 1,
       ``scan_out[2k+c]``
   * - 24
     - ``clk``
     - the top's own compute flip-flops
   * - 25
     - ``reg_clk``
     - the top's own register flip-flops

In the RTL the tile's ``scan_out[2c]`` drives its ``scan_in[2c + 1]``. The
tile's ``scan_out`` and the top's ``scan_out[25:24]`` are tied to 0 in the RTL
and stitched in layout.

No chain may hold more than 2,500 flip-flops, and a tile chain must stay at
or below 1,250. Split over four chains, the tile's 4,542 flip-flops come to
1,135 or 1,136 per chain, so a joined top chain holds 2,271. Chain 24 holds
every flip-flop of the top's own compute logic, so that logic must also stay
at or below 2,500 flip-flops.

Verification
============

Two self-checking benches, ``fpa_tile_tb`` and ``fpa_top_tb``, share the
reading of the case records (``tb/fpa_records.svh``). Their runs are the
``plusargs`` of ``designs/fpa_tile.json`` and ``designs/fpa_top.json``, and
sign-off runs each one on the RTL and on both netlists. A run compares every
result with the model's vectors in ``tests/cases/``. The requirement on resets
is to test each reset alone, in mid-traffic, and an access in the first cycle
after each reset ends. Cycles are counted as in the Resets section.

The bench may not look inside the design, and it cannot show a copy that
samples a changing snapshot in a simulation without delays. The crossing bench
(``tb/top_crossing_tb.sv``, ``make check-crossings``) does. It joins
``top_status``, ``top_config`` and ``top_registers`` with wire delays of 200 to
820 ps on the crossing bits, and applies 1,164 compute resets of 2.5 ns over 12
clock phases and 310 register pulses of 4 and 7 ns. Every copy must pair with
its own take, copy that take's values, and come at least 1,176 ps after the
snapshot last changed, and the same holds for the transfer registers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bench run
     - What it covers
   * - ``fpa_tile_tb +test=basic``, ``one_entry``, ``back_to_back``,
       ``specials``, ``list_lengths``, ``workload``
     - the tile's chains, drain rule and arithmetic against the model. Each
       run starts from ``rst_n`` alone with the tile idle. In cycle 1 after
       ``rst_n`` rises it offers a list entry, a passing target and a
       read-back, and none of them may leave the tile. The read-backs of every
       slot in cycles 2 to T + 1 must be taken and read zero.
   * - ``fpa_tile_tb +test=reset_mid``
     - ``rst_n`` in mid-traffic, twice: 0 to T - 1 cycles after a list entry,
       while it dwells, and after the write-backs of the last entry have
       landed. The outputs are low from the second edge after the fall, every
       slot reads zero afterwards, the cycle 1 records are dropped, the cycle 2
       read-backs are taken, and the whole case then runs again.
   * - ``fpa_top_tb +test=basic``, ``full_group``, ``bank_boundary``,
       ``malformed``, ``credits``, ``config``, ``workload``
     - the west link, the list buffer, the group controller, the credits, the
       register map and the softening crossing against the model, after both
       resets low together at power-up
   * - ``fpa_top_tb +test=config``, after its case
     - 34 compute resets of 30 ``reg_clk`` cycles with ``EPS2`` written during
       each, once at each of cycles 1 to 27 after the fall, twice in four and
       three times in three resets. The first group after each reset (one
       target and one list entry sent as soon as ``west_ready`` rises) must use
       the last value written, and ``EPS2`` must read it back
   * - ``fpa_top_tb +test=compute_reset``
     - ``rst_n`` alone (``reg_rst_n`` stays high), twice while results are in
       flight: a long pulse, during which the register port answers and
       ``STATUS.COMPUTE_RESET``, ``GROUPS`` and ``INTERACTIONS`` read 1, 0
       and 0, and a pulse of two cycles. ``west_ready`` and ``east_valid`` are
       low from the third edge after the fall to cycle 4 after the rise, credits
       sent in that time are ignored, and the dropped groups send no result.
       The next group's first target is offered from the third edge after the
       fall and held. It is not taken while the domain is in reset or in cycle
       4 after ``rst_n`` rises, the first cycle that the release reaches, and
       its group uses the value that ``EPS2`` reads back. Then 300 compute
       resets of 2 to 40 cycles, each after ``STATUS`` is written 0x7C and
       followed by an orphan with a NaN mass in the first cycle that
       ``west_ready`` allows. ``STATUS`` must read 0x44 twenty ``reg_clk``
       cycles after its transfer, and the counters 0 after every eighth reset.
   * - ``fpa_top_tb +test=reg_reset``
     - ``reg_rst_n`` alone (``rst_n`` stays high), twice while the last group
       streams, whose results must still match. An ``EPS2`` write is in flight
       when the first reset falls, and ``reg_ack`` is low from the third edge.
       A list entry sent during the reset must be taken, because this reset
       does not lower ``west_ready``. A read raised during the first reset and
       held, and a read raised in cycle 1 after the second reset rises, each
       see ``reg_ack`` by the fourth edge after the domain is out of reset,
       with ``ID`` and ``EPS2`` = 0x3F80. Later groups use 0x3F80. Then 200
       rounds of compute resets and register pulses of 4 and 7 ns under
       traffic. Each read of ``GROUPS`` and ``INTERACTIONS`` must be a value the
       counters had: a multiple of 72 within the bench's own count, never
       falling within a compute-reset epoch except to 0 after a register
       pulse.
   * - ``fpa_top_tb +test=mass_flag``
     - +Inf, -Inf, quiet, signalling and negative NaN masses in stored entries
       and in orphans (``ORPHAN`` and ``NONFINITE_MASS`` both set), no flag
       from 0x7F7F_FFFF (whose results set ``NONFINITE``), from the eight
       exponents one bit short of all ones, from all-ones coordinates or from
       a target whose top word is all ones, write 1 to clear and write 0 to
       keep, a register reset, and ``REVISION`` read and written
   * - ``fpa_top_tb +test=mass_flag_compute``
     - two flagged entries accepted while both list banks are full, with the
       bit read at the 12th ``reg_clk`` edge after the transfer, offers
       withdrawn while ``west_ready`` is low, the flag lost across a compute
       reset, and a flagged orphan in the first cycle that ``west_ready``
       allows after each of six compute resets. Then 300 more resets as in
       ``compute_reset``, every second one with a target flagged last as the
       first record, which must set ``LAST_ON_TARGET``
   * - ``fpa_top_tb +test=mass_flag_register``
     - 16 register resets of 2 or 3 cycles at random points of the status
       loop, each followed by a flagged orphan in cycle 4 after
       ``reg_rst_n`` rises, the first cycle after the register domain's
       reset, read at the 12th edge

RTL freeze
==========

The RTL of releases 1.0 and 1.1 is frozen at commit ``eb7bac7``. Release 1.2
left it unchanged and carried its change as a patch (see Release 1.2 ECO).

Release 1.3 takes that patch into ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` at commit ``8a4882a``, for two reasons. Integration asked for
``STATUS`` bit 6 and ``REVISION`` in the next implementation of the block, and
the bench run ``mass_flag_compute`` of release 1.2 found a read fault of 1.0
and 1.1 (``COMPUTE_RESET`` = 1 with the old bits 2 to 5 in the first
``reg_clk`` cycle of a compute reset), which only the patched read
multiplexer corrects. The sources then differ from release 1.2's patched
copies only in ``REVISION``, which reads 0x0000_0103. Every layout and
sign-off run of release 1.3 is built from that RTL. A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
and its commit message must name it.

Release 1.4 changes the two crossings in ``top_registers``, ``top_config`` and
``top_status`` (see Register block and crossings), at commit ``5b63493``, and
``REVISION`` reads 0x0000_0104. The bench runs ``config``, ``compute_reset``
and ``mass_flag_compute`` and the crossing bench fail on release 1.3's RTL and
pass on release 1.4's.

Release 1.2 ECO
===============

This section records how release 1.2 was built. Release 1.3 and later hold
the change in their sources and no longer build the ECO. Its patch, ECO and
picture scripts, ``make`` file, sign-off configuration and design file are kept
in ``eco/release_1_2/``, outside the build and CI. They run from a checkout of
commit ``d2b5d87``, from which release 1.2 is rebuilt, where they stand in
``eco/``, ``flow/``, ``signoff/`` and ``designs/``.

Release 1.2 adds two register features to the top. ``STATUS`` bit 6
(``NONFINITE_MASS``) is a sticky flag that is set when a list entry with an
Inf or NaN mass is accepted on the west link, and ``REVISION`` at 0x014 reads
0x0000_0102. Both are defined under Register map in the Interface section. The
ports, the pins, the tile, the results and the throughput are those of release
1.1.

Why an ECO
----------

Release 1.1's top was signed off and routed when integration asked for the
change. A new run of the top's flow would place, build the clock tree and
route the whole top again, and every figure of its sign-off would have to be
met again for three flip-flops and their logic. Release 1.2 is therefore an
ECO on release 1.1's routed top database. Every start cell keeps its place,
the clock tree stays, and only the nets that the change touches are routed
again.

The frozen design's RTL and scripts are not changed, and ``make`` still
rebuilds release 1.1. The changes to the RTL, the model, the testbench and the
bench vectors are held in the patch ``eco/release_1_2.patch``, which the build
applies to a copy of the sources in ``build/fpa_top_eco/source``. A hunk that
does not apply exactly fails the build.

New logic
---------

The event is detected in the west link (``top_west``) from the pin registers.
It is a record that is accepted, is a list entry and has all ones in bits
126:119, the exponent of its FP32 mass. An entry can wait in the skid buffer
for thousands of cycles under backpressure, so the flag is raised where the
record is accepted and not where the bank writer stores or drops it (Design
review, E3). The event then follows bits 2 to 5 through the status crossing
described under Register block and crossings.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Flip-flop
     - Clock
     - Use
   * - ``u_status.events[4]``
     - ``clk``
     - collects the event until the next snapshot
   * - ``u_status.snapshot_events[4]``
     - ``clk``
     - carries the event in the snapshot, kept out of reset like the rest of
       the snapshot
   * - ``u_registers.sticky[4]``
     - ``reg_clk``
     - ``STATUS`` bit 6, cleared by a write of 1 or by either reset

``REVISION`` is a constant on the read multiplexer of the register block and
adds no flip-flop.

The release also corrects one read of ``STATUS``. In releases 1.0 and 1.1 the
sticky copies are cleared one ``reg_clk`` cycle after the synchronized compute
reset rises, so a read in that cycle returns ``COMPUTE_RESET`` = 1 together
with the old bits 2 to 5. The interface holds them at 0 while
``COMPUTE_RESET`` reads 1, so the read multiplexer now masks bits 2 to 6 with
the synchronized compute reset. The new bench run ``mass_flag_compute`` found
the miss.

The bench runs ``mass_flag``, ``mass_flag_compute`` and ``mass_flag_register``
cover the flag and the read (see Verification).

Build
-----

The patched RTL is synthesized with the top's committed synthesis settings.
That netlist is the reference against which equivalence proves the ECO'd
layout.

The ECO stage (``eco/release_1_2.tcl``) starts from release 1.1's final top
database as ``make`` rebuilds it, and adds the new logic cell by cell from the
patched synthesis. Each new cell is placed in free sites next to the logic it
joins, and every start cell stays fixed. Each new flip-flop is a scan
flip-flop. It is stitched into a chain of its own clock, on a leaf of its own
clock's tree, the nearest first, because a hop between the two clocks misses
hold in ``shift`` mode (Design review, E1). Each ECO round runs these steps in
order:

#. remove the fill and decap cells where the new cells go,
#. make the edits with the start cells fixed,
#. legalize the new cells only,
#. fill again,
#. destroy the wires of the touched nets,
#. end the incremental global route,
#. route the touched nets with the detailed router,
#. write the database,
#. extract.

Decap cells placed after detailed routing would sit on the new M1 and V1 pin
access and fail DRC late, and an extraction before the database is written
drops the router's patches (Design review, E2). Any repair after the
extraction is limited to the ECO's own nets and cells, so no start cell is
moved or resized (Design review, E4).

Sign-off
--------

The ECO'd top has its own sign-off configuration,
``signoff/fpa_top_eco.toml``, with the top's locked limits. Its frozen start
is release 1.1's final top database, and it keeps the ports, the pins, the pin
order, the outline, the placement and the clock tree. Only what the change
adds or removes is listed as an exception. Its goals are ceilings that catch a
re-place or a re-route of the top, not estimates of the change.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Goal
   * - ``cells_moved``
     - 0
   * - ``cells_added``
     - at most 200
   * - ``nets_rerouted``
     - at most 1,000

``make signoff`` also builds the ECO, and it signs off
``fpa_tile``, ``fpa_top`` and ``fpa_top_eco``. ``make eco-views`` writes the
hand-off views of the ECO'd top. The requirement on the new bit is to test a
list entry with an Inf mass that is accepted while both banks are full, whose
bit must read 1 within 12 ``reg_clk`` cycles, and a mass of 0x7F7F_FFFF, which
must leave it at 0 (Design review, E5). The figures of the ECO are in the run
record of release 1.2.
