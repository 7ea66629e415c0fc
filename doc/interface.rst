=====================
Agnomen-FPA interface
=====================

The array has three interfaces at its block pins. The west link takes groups
of targets and list entries from the tree walker, the east link sends one
result per target to result writeback under credit control, and the register
port gives access to the softening value, the status, the counters and the
revision. The links run on ``clk`` and abut their neighbours. The register
port runs on ``reg_clk``. Inside the block the twelve tiles are joined by
three chains. Their ports are listed at the end, for the tile testbench.

T stands for ``TARGETS_PER_TILE`` (6), and a group holds at most 12T targets.
Cycle n after ``rst_n`` rises is the ``clk`` cycle that ends with the n-th
rising edge of ``clk`` after ``rst_n`` goes high. The reset timing itself is in
the Resets section of the specification. Bounds in ``reg_clk`` cycles hold with
``clk`` at 850 MHz and ``reg_clk`` at 200 MHz or slower.

Block ports
===========

A budget is the input or output delay outside the block, against the named
clock, counted from the mean clock arrival at the port registers. The west
inputs and ``east_credit`` are registered at the pins, and ``west_ready``,
``east_valid``, ``east_last`` and ``east_data`` come straight from
flip-flops.

.. list-table:: ``fpa_top``
   :header-rows: 1
   :widths: 18 8 8 8 18 40

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
   * - ``clk``
     - in
     - 1
     - north
     -
     - 850 MHz compute clock
   * - ``reg_clk``
     - in
     - 1
     - north
     -
     - 200 MHz register clock
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous
     - 50% of the ``clk`` period to the synchronizer
   * - ``reg_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - 50% of the ``reg_clk`` period to the synchronizer
   * - ``scan_en``
     - in
     - 1
     - north
     - ``clk``, ``reg_clk``
     - 50% of the period in ``func``, 5 ns in ``shift``
   * - ``scan_in``
     - in
     - 26
     - north
     - ``clk`` (bits 0 to 24), ``reg_clk`` (bit 25)
     - 5 ns in ``shift``, 50% of the period in ``func``
   * - ``scan_out``
     - out
     - 26
     - north
     - ``clk`` (bits 0 to 24), ``reg_clk`` (bit 25)
     - 5 ns in ``shift``, 50% of the period in ``func``
   * - ``west_valid``
     - in
     - 1
     - west
     - ``clk``
     - 530 ps input delay
   * - ``west_kind``
     - in
     - 1
     - west
     - ``clk``
     - 530 ps input delay
   * - ``west_last``
     - in
     - 1
     - west
     - ``clk``
     - 530 ps input delay
   * - ``west_data``
     - in
     - 128
     - west
     - ``clk``
     - 530 ps input delay
   * - ``west_ready``
     - out
     - 1
     - west
     - ``clk``
     - 530 ps output delay
   * - ``east_valid``
     - out
     - 1
     - east
     - ``clk``
     - 470 ps output delay
   * - ``east_last``
     - out
     - 1
     - east
     - ``clk``
     - 470 ps output delay
   * - ``east_data``
     - out
     - 128
     - east
     - ``clk``
     - 470 ps output delay
   * - ``east_credit``
     - in
     - 1
     - east
     - ``clk``
     - 470 ps input delay
   * - ``reg_req``
     - in
     - 1
     - north
     - ``reg_clk``
     - 2.5 ns input delay
   * - ``reg_we``
     - in
     - 1
     - north
     - ``reg_clk``
     - 2.5 ns input delay
   * - ``reg_addr``
     - in
     - 12
     - north
     - ``reg_clk``
     - 2.5 ns input delay
   * - ``reg_wdata``
     - in
     - 32
     - north
     - ``reg_clk``
     - 2.5 ns input delay
   * - ``reg_ack``
     - out
     - 1
     - north
     - ``reg_clk``
     - 2.5 ns output delay
   * - ``reg_rdata``
     - out
     - 32
     - north
     - ``reg_clk``
     - 2.5 ns output delay

The scan chains behind ``scan_in`` and ``scan_out`` are described in the Scan
section of the specification.

West link
=========

A record is transferred in every cycle in which ``west_valid`` and
``west_ready`` are both high. The block ignores ``west_kind``, ``west_last``
and ``west_data`` in every other cycle. The sender drives its outputs from
flip-flops and can raise, hold or drop ``west_valid`` and change the record
while ``west_ready`` is low, because only transfers count. ``west_ready`` can
fall in any cycle.

``west_kind`` is 0 for a target and 1 for a list entry. ``west_last`` marks
the last list entry of a group. A group is 1 to 12T targets followed by one or
more list entries, the last one flagged. A group is open from its first target
until its last list entry. Groups are processed in the order received, and the
results of a group leave in the order in which its targets arrived.

``west_ready`` is low in these cases:

* while the compute domain is in reset,
* after a compute reset, until a configuration has crossed (at most 32
  ``reg_clk`` cycles after ``rst_n`` rises, when the register domain is out of
  reset),
* while the skid buffer behind the pins fills, because neither bank of the
  list buffer can take a record.

The register domain's reset alone does not lower ``west_ready``.

Records
=======

Coordinates are unsigned 32-bit fixed-point values in a periodic box. The
difference of two coordinates wraps modulo 2^32, which gives the nearest
image. Masses and results are FP32.

.. list-table:: Target record (``west_kind`` = 0)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - x
   * - 63:32
     - y
   * - 95:64
     - z
   * - 127:96
     - ignored

.. list-table:: List record (``west_kind`` = 1)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - x
   * - 63:32
     - y
   * - 95:64
     - z
   * - 127:96
     - mass m, FP32

.. list-table:: Result record (``east_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - ax, acceleration along x, FP32
   * - 63:32
     - ay, FP32
   * - 95:64
     - az, FP32
   * - 127:96
     - pot, potential, FP32

East link and credits
=====================

``east_valid`` is high for one cycle per result, and ``east_data`` holds the
result in that cycle. ``east_last`` is high with the group's last result. A
group of N targets gives exactly N results, in target order, and the groups
follow each other in the order received. There is no ready signal. The
neighbour must take every result it receives.

The neighbour returns credits on ``east_credit``. Every cycle in which
``east_credit`` is high returns one credit, so a high level for n cycles
returns n credits. The block counts credits from cycle 4 after ``rst_n`` rises.
A credit in an earlier cycle or while the compute domain is in reset is
ignored. The neighbour must grant its first credit no earlier than cycle 8 and
must never have more than 255 credits outstanding, where outstanding credits
are those granted and not yet used by a result.

The block sends a result only against a credit. At every cycle, the results
sent since the last compute reset never exceed the credits counted in that
time. A credit and a result in the same cycle leave the count unchanged.

Register port
=============

The register port is a four-phase request and acknowledge on ``reg_clk``. The
master drives ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` from
flip-flops on ``reg_clk``, and the block samples them at the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - Master
     - Block
   * - 1
     - raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
       stable
     -
   * - 2
     - holds all four until it samples ``reg_ack`` high
     - performs the access and raises ``reg_ack`` no later than the fourth
       edge after the first edge that samples ``reg_req`` high
   * - 3
     - drops ``reg_req``
     -
   * - 4
     - raises the next request only after it samples ``reg_ack`` low
     - drops ``reg_ack`` no later than the fourth edge after the first edge
       that samples ``reg_req`` low

While ``reg_ack`` is high, ``reg_rdata`` holds the read data, or 0 for a
write. It returns to 0 when ``reg_ack`` falls. A write has taken effect when
``reg_ack`` rises. ``reg_ack`` stays low while the register domain is in
reset. A request that is raised during the reset, or in the first cycle after
it, is served once the domain is out of reset. Its ``reg_ack`` rises no later
than the fourth edge after the first edge at which the domain is out of
reset.

The address is a byte address. Bits 1:0 are ignored, and every access moves
32 bits. An unmapped address reads 0 and ignores writes, and a write to a
read-only register is ignored. Each access is acknowledged in the normal way.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 18 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4650_4106
     - 0x4650_41TT, TT = T in hex
   * - 0x004
     - ``EPS2``
     - RW
     - 0x0000_3F80
     - bits 15:0 softening squared, BF16 (1.0 at reset). Bits 31:16 read 0
       and ignore writes.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x0000_0002 with the compute domain running
     - status bits below
   * - 0x00C
     - ``GROUPS``
     - RO
     - 0
     - groups whose last result has left, modulo 2^32
   * - 0x010
     - ``INTERACTIONS``
     - RO
     - 0
     - 12T for each list entry issued into tile 0, modulo 2^32
   * - 0x014
     - ``REVISION``
     - RO
     - 0x0000_0104
     - release, major number in bits 15:8 (1) and minor number in bits 7:0
       (4)

``REVISION`` and ``STATUS`` bit 6 (``NONFINITE_MASS``) come with release 1.2.
In releases 1.0 and 1.1 bit 6 reads 0, and address 0x014 is unmapped and
reads 0, so software can tell the releases apart by reading ``REVISION``.
Release 1.2 reads 0x0000_0102, release 1.3 reads 0x0000_0103 and release 1.4
reads 0x0000_0104. The three releases have the same registers. Releases 1.2 and
1.3 have the same function. In them the first group after a compute reset can
use the ``EPS2`` value from before the reset when ``EPS2`` was written during
the reset, and a status event on the first records after a compute reset can
be lost.
Releases 1.0 and 1.1 can also return ``COMPUTE_RESET`` = 1 with the old bits 2
to 5 in a read during the first ``reg_clk`` cycle in which the compute reset is
seen. From release 1.2 on, those bits read 0 in that cycle too.

.. list-table:: ``STATUS`` bits (31:7 read 0)
   :header-rows: 1
   :widths: 8 22 12 58

   * - Bit
     - Name
     - Access
     - Set when
   * - 0
     - ``COMPUTE_RESET``
     - RO
     - the synchronized "configuration needed" level is high (from a compute
       reset until a configuration has crossed)
   * - 1
     - ``CONFIG_PENDING``
     - RO
     - the pending flag, the request or the synchronized acknowledge of the
       configuration crossing is high
   * - 2
     - ``ORPHAN``
     - W1C, sticky
     - a list entry was dropped because no group was open
   * - 3
     - ``OVERFLOW``
     - W1C, sticky
     - a target was dropped
   * - 4
     - ``LAST_ON_TARGET``
     - W1C, sticky
     - a target arrived with ``west_last`` high, whether taken or dropped
   * - 5
     - ``NONFINITE``
     - W1C, sticky
     - a result left with a field whose exponent is all ones (Inf or NaN)
   * - 6
     - ``NONFINITE_MASS``
     - W1C, sticky
     - a list entry whose FP32 mass has an all-ones exponent (Inf or NaN)
       was accepted on the west link, whether the entry is later stored or
       dropped

Writing 1 to a sticky bit clears it, and writing 0 leaves it. ``STATUS`` bits
2 to 6, ``GROUPS`` and ``INTERACTIONS`` are copies taken from the compute
domain, all in the same snapshot. A copy reflects the compute side at most
12 ``reg_clk`` cycles after the event. For ``ORPHAN``, ``OVERFLOW`` and
``LAST_ON_TARGET`` the event is the record leaving the skid buffer, which can be
long after its transfer while neither bank can take a record. While
``COMPUTE_RESET`` reads 1, these
copies are held at 0, so events from before a compute reset are lost.
``GROUPS`` and ``INTERACTIONS`` restart from 0 on a compute reset and keep
counting through a register reset. Every copy of a counter is taken whole, so
a read never mixes two values.

``NONFINITE_MASS`` is set by the transfer of a list record whose bits 126:119
(the exponent of the mass) are all ones. The event is the transfer on the
link, and the 12-cycle bound counts from it, even when the entry then waits
behind the pins for a free bank. The flag judges the FP32 value as sent. A
mass of 0x7F7F_FFFF is finite and does not set it, although it rounds to BF16
Inf and its results can set ``NONFINITE``.

``COMPUTE_RESET`` follows the compute side through a synchronizer and clears
as soon as a configuration has crossed. After a short compute reset it may
already read 0, so do not rely on seeing it. The register side always sees it
high for at least one cycle, so sticky bits set before a compute reset are
always cleared.

Softening value in use
======================

A group uses the softening value that is held in the compute domain when its
LOAD starts. After a write to ``EPS2``, ``CONFIG_PENDING`` reads 1 until the
value is held on the compute side, at most 32 ``reg_clk`` cycles later when the
compute domain is out of reset. The outcome for a group then depends on when
its first record is sent.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Group
     - Softening value
   * - LOAD started before the write
     - the earlier value
   * - first record sent after ``CONFIG_PENDING`` has read 0 following the
       write, with no later write
     - the written value
   * - first record sent between the write and ``CONFIG_PENDING`` reading 0,
       for a write made after the compute domain is out of reset
     - either value, never a mix of their bits
   * - first group after a compute reset, every write acknowledged before the
       reset ended
     - the value that ``EPS2`` reads back

Within a group every interaction uses one value. The tiles use bits 14:0 and
ignore the sign bit.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or state
     - Compute reset alone
     - Register reset alone
   * - ``west_ready``
     - low, and stays low until a configuration has crossed
     - unchanged
   * - Records sent before the reset
     - every group whose results have not all left is dropped, and no result
       of it is sent after the reset
     - unaffected
   * - ``east_valid``
     - low
     - unaffected
   * - Credits
     - zero, counted again from cycle 4 after ``rst_n`` rises
     - unaffected
   * - ``reg_ack``
     - answers normally
     - low, a pending request waits
   * - ``EPS2``
     - keeps its value, crosses again and is used by the first group after
       the reset
     - 0x3F80, crosses after the reset and is used by groups whose LOAD starts
       after the crossing
   * - ``STATUS``
     - ``COMPUTE_RESET`` reads 1 until a configuration has crossed, and bits
       2 to 6 are cleared (see Register map)
     - bits 2 to 6 cleared, then refreshed from the compute side
   * - ``GROUPS``, ``INTERACTIONS``
     - read 0, restart from 0
     - read 0 until the next copy, then the compute side's running count

A reset of either domain ends when the domain is out of reset, which is for
the fourth rising edge of its clock after the reset pin rises (see Resets in
the specification). Cycle 4 after the rise is therefore the first cycle after
the reset. An event from the pin's fall up to that cycle may be lost from
``STATUS`` bits 2 to 6.

A reset of the register domain ends an access in flight, and ``reg_ack``
falls. A write whose ``reg_ack`` was seen high has taken effect, and any other
write may or may not have. ``EPS2`` takes its reset value in either case.

When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - ``EPS2`` written while a group is in flight
     - the group keeps its value, and the next group whose LOAD starts after
       the crossing takes the new one
   * - ``EPS2`` written while the previous value is crossing
     - the later value wins and crosses next
   * - several ``EPS2`` writes before a crossing starts
     - only the last value crosses, and the earlier ones are never used
   * - ``EPS2`` written while the compute domain is in reset
     - the value is kept and crosses after the reset
   * - ``STATUS`` read in the cycle in which a sticky bit sets
     - the read returns 0 or 1 for that bit, and the bit reads 1 afterwards
   * - write 1 to clear a sticky bit in the cycle in which the same event
       sets it
     - the new event wins and the bit stays 1
   * - ``GROUPS`` or ``INTERACTIONS`` read while the count changes
     - the earlier or the later value, never a mix
   * - ``east_credit`` high while the compute domain is in reset, or before
       cycle 4 after ``rst_n`` rises
     - ignored
   * - ``east_credit`` high in the cycle of a result
     - both count, and the credit count is unchanged
   * - west record while the compute domain is in reset
     - not accepted, ``west_ready`` is low
   * - west record after a compute reset, before a configuration has crossed
     - not accepted, ``west_ready`` is low
   * - register request while the register domain is in reset
     - not acknowledged until the reset has ended, then served
   * - next group's records while the current group drains or sends results
     - accepted into the free bank, and the next group's LOAD waits as the
       Controller section of the specification describes

Malformed west sequences
========================

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Sequence
     - Outcome
     - ``STATUS`` bit
   * - list entry while no group is open (after a reset, or after a group's
       last entry)
     - dropped together with its last flag, so it neither opens nor ends a
       group
     - ``ORPHAN``, and ``NONFINITE_MASS`` if its mass is Inf or NaN
   * - target beyond the 12T-th of a group
     - dropped, and the group continues with 12T targets and gives 12T
       results
     - ``OVERFLOW``
   * - target after the group's first list entry, before its last
     - dropped, and the group continues with the targets it had
     - ``OVERFLOW``
   * - target with ``west_last`` high, within the first 12T and before the
       first list entry
     - taken as a target, the flag is ignored and the group stays open
     - ``LAST_ON_TARGET``
   * - target with ``west_last`` high that is dropped for one of the reasons
       above
     - dropped, and the group stays open
     - ``OVERFLOW`` and ``LAST_ON_TARGET``

A group that is never closed by a last entry stays open. The block has no
time-out.

Arithmetic special cases
========================

The Arithmetic section defines every case bit for bit. In summary:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - r2 = +0 (a coincident pair with zero softening)
     - the pair adds +0 to ax, ay and az and -0 to pot, so it leaves the
       sums unchanged
   * - a product or sum beyond the range after rounding
     - Inf of the result's sign
   * - a result below the normal range after rounding
     - zero of the result's sign
   * - subnormal input
     - zero of its sign
   * - NaN input, Inf x 0, Inf + (-Inf)
     - canonical NaN (0x7FC0 in BF16, 0x7FC0_0000 in FP32)
   * - softening of +Inf, so r2 = +Inf
     - y1 = +0
   * - softening or r2 NaN
     - y1 is the canonical NaN, and the contributions are NaN
   * - Inf or NaN in a result field
     - sent as computed, and ``STATUS.NONFINITE`` is set

Once an accumulator holds Inf or NaN it keeps a non-finite value for the rest
of the group. Coordinates are integers and never overflow, because their
difference wraps.

Tile ports
==========

All tile ports are on ``clk``. Each signal port has 50% of the period as its
external budget (588 ps in ``func``, 5 ns in ``shift``). The minimum input
delay of the chain inputs follows the Timing budget section of the
specification. In the MY orientation of the middle row the west and east edges
are mirrored.

.. list-table:: ``fpa_tile``
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - north
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset from the top, active low, registered at the pin
   * - ``scan_en``
     - in
     - 1
     - north
     - scan enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - north
     - scan chain outputs, tied 0 in the RTL and stitched in layout
   * - ``cfg_eps2``
     - in
     - 16
     - north
     - softening squared, BF16, registered at the pin
   * - ``list_in_valid``
     - in
     - 1
     - west
     - list entry valid
   * - ``list_in_last``
     - in
     - 1
     - west
     - last list entry of the group
   * - ``list_in_data``
     - in
     - 128
     - west
     - list record
   * - ``list_out_valid``
     - out
     - 1
     - east
     - list entry valid
   * - ``list_out_last``
     - out
     - 1
     - east
     - last list entry of the group
   * - ``list_out_data``
     - out
     - 128
     - east
     - list record
   * - ``tgt_in_valid``
     - in
     - 1
     - west
     - target record valid
   * - ``tgt_in_hop``
     - in
     - 4
     - west
     - tiles still to pass, taken at 0
   * - ``tgt_in_slot``
     - in
     - 4
     - west
     - register file entry to load
   * - ``tgt_in_data``
     - in
     - 96
     - west
     - position x, y, z
   * - ``tgt_out_valid``
     - out
     - 1
     - east
     - target record valid
   * - ``tgt_out_hop``
     - out
     - 4
     - east
     - hop decremented
   * - ``tgt_out_slot``
     - out
     - 4
     - east
     - slot, unchanged
   * - ``tgt_out_data``
     - out
     - 96
     - east
     - position, unchanged
   * - ``res_in_valid``
     - in
     - 1
     - west
     - result slot valid
   * - ``res_in_full``
     - in
     - 1
     - west
     - slot already filled
   * - ``res_in_hop``
     - in
     - 4
     - west
     - tiles still to pass, filled at 0
   * - ``res_in_slot``
     - in
     - 4
     - west
     - register file entry to read
   * - ``res_in_data``
     - in
     - 128
     - west
     - result record
   * - ``res_out_valid``
     - out
     - 1
     - east
     - result slot valid
   * - ``res_out_full``
     - out
     - 1
     - east
     - slot filled
   * - ``res_out_hop``
     - out
     - 4
     - east
     - hop, decremented unless filled or full
   * - ``res_out_slot``
     - out
     - 4
     - east
     - slot, unchanged
   * - ``res_out_data``
     - out
     - 128
     - east
     - result record, the accumulators when filled here

The list and result data use the record layouts above. The target data holds
x, y and z in bits 31:0, 63:32 and 95:64. The cycle timing of every chain and
the drain rule are in the Tile section of the specification.

The tile testbench changes ``cfg_eps2`` only between groups. In the array the
top changes it only after the previous group's last entry has passed the
softening stage of every tile (Softening at a group boundary, in the
specification). List entries must arrive at least T cycles apart.
