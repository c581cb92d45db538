Interface of the vector issue cluster
=====================================

The cluster takes vector micro-ops from rename, holds them in eight issue
queue tiles until their source registers are ready, and issues one segment a
cycle from each tile to that tile's execution pipe. This page gives what can
be seen at the ports of ``viq_cluster`` and of the hardened ``viq_tile``, and
the register ring's map. Everything here is in ``core_clk`` cycles unless a
ring cycle is named.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``disp_valid``
     - in
     - 4
     - core
     - slot valid, a prefix (slot 0 is the oldest)
   * - ``disp_uop``
     - in
     - 4 x 148
     - core
     - slot ``i`` is ``disp_uop[148*i +: 148]``, a ``uop_t``
   * - ``disp_ready``
     - out
     - 4
     - core
     - slot ready, a prefix, from a register
   * - ``ld_valid``, ``ld_preg``
     - in
     - 2, 2 x 7
     - core
     - load return tags
   * - ``wb_valid``, ``wb_preg``
     - in
     - 8, 8 x 7
     - core
     - writeback tag of pipe ``i`` (``wb_preg[7*i +: 7]``)
   * - ``flush_valid``, ``flush_rob``
     - in
     - 1, 9
     - core
     - flush every micro-op strictly younger than ``flush_rob``
   * - ``iss_valid``, ``iss_payload``
     - out
     - 8, 8 x 143
     - core
     - segment issued by tile ``i`` (``iss_payload[143*i +: 143]``, a ``payload_t``)
   * - ``iss_credit``
     - in
     - 8
     - core
     - pipe ``i`` returns one issue credit
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 42
     - ring
     - ring request
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 42
     - ring
     - ring response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     -
     - scan chains; chains ``4*i`` to ``4*i+3`` run through tile ``i``

Every core-domain input is sampled on the rising edge of ``core_clk`` and
every core-domain output changes only after it, except that ``disp_ready``
and ``iss_valid`` fall as soon as ``core_rst_n`` is asserted (and
``ring_out_valid`` as soon as ``ring_rst_n`` is).

Micro-op
--------

A micro-op names an aligned block of ``2**lmul`` registers for its largest
operand and walks through it one segment at a time, ``2**lmul`` segments in
all. Each operand has its own block size, at most ``lmul``. The micro-op is
148 bits, and the table lists its fields from the most significant down.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``op``
     - 12
     - operation, carried to the pipe
   * - ``chain``
     - 1
     - the pipe can forward the result: the tile broadcasts each completed destination register at issue
   * - ``whole``
     - 1
     - any segment reads any register of its source blocks (slides, gathers, compress)
   * - ``sew``
     - 2
     - element width, carried
   * - ``lmul``
     - 2
     - log2 of the segment count
   * - ``vl``
     - 9
     - vector length, carried
   * - ``src_en``
     - 3
     - bit 0 enables ``vs1``, bit 1 ``vs2``, bit 2 ``vs3``
   * - ``vs1``, ``vs2``, ``vs3``
     - 7 each
     - base register of each source block, aligned to its size
   * - ``vs1_size``, ``vs2_size``, ``vs3_size``, ``vd_size``
     - 2 each
     - log2 of each block's register count
   * - ``vm``
     - 1
     - 1: unmasked; 0: the mask register ``vmask`` is read
   * - ``vmask``
     - 7
     - mask register, always one register
   * - ``vd_en``
     - 1
     - the micro-op writes ``vd``
   * - ``vd``
     - 7
     - base register of the destination block
   * - ``scalar``
     - 64
     - scalar operand, carried
   * - ``rob``
     - 9
     - ROB tag, a wrap bit over an 8-bit index. Age is exact only within one
       lap of the index, so every micro-op held in the cluster and every
       ``flush_rob`` must lie within 255 places of each other in program
       order, as they do with a ROB of at most 256 entries.

In segment ``s`` an operand of base ``b`` and size ``z`` uses register
``b | (s >> (lmul - z))``. For example ``vwadd.vv`` at ``lmul`` 2 with
``vs1_size`` 1 and ``vd_size`` 2 reads ``vs1+0``, ``vs1+0``, ``vs1+1``,
``vs1+1`` and writes ``vd+0`` to ``vd+3`` in segments 0 to 3. A segment
*completes* its destination register when the low ``lmul - vd_size`` bits of
``s`` are all ones (every segment when the sizes are equal, only the last one
when ``vd_size`` is 0).

Rename must keep ``size <= lmul`` for every operand and align each base to its
size. A block that breaks this rule gives undefined registers, but never
stops the queue.

Issue payload
-------------

Each issued segment carries a payload of 143 bits. The table lists its fields
from the most significant down.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``op``
     - 12
     - operation
   * - ``sew``
     - 2
     - element width
   * - ``lmul``
     - 2
     - log2 of the segment count
   * - ``vl``
     - 9
     - vector length
   * - ``seg``
     - 3
     - segment number
   * - ``last``
     - 1
     - the final segment of the micro-op
   * - ``vd_done``
     - 1
     - the segment completes its destination register
   * - ``src_en``
     - 3
     - bit 0 enables ``vs1``, bit 1 ``vs2``, bit 2 ``vs3``
   * - ``vs1``, ``vs2``, ``vs3``, ``vd``
     - 7 each
     - register of each block in this segment
   * - ``vm``
     - 1
     - 1 when unmasked, 0 when ``vmask`` is read
   * - ``vmask``
     - 7
     - mask register
   * - ``vd_en``
     - 1
     - the micro-op writes ``vd``
   * - ``scalar``
     - 64
     - scalar operand
   * - ``rob``
     - 9
     - ROB tag

Registers of disabled operands are still computed from their fields.

Dispatch
--------

Slot ``i`` transfers in a cycle in which ``disp_valid[i]`` and
``disp_ready[i]`` are both 1. Both are prefixes, so the transfers of one cycle
are always slots 0 to ``n-1``. ``disp_ready`` comes from a register and is a
promise: every micro-op it lets in is placed in a tile in the next cycle.
Rename may change ``disp_uop`` and ``disp_valid`` freely in a cycle without a
transfer.

Each accepted micro-op goes to exactly one enabled tile that has a free entry
for it, at most two micro-ops to a tile in one cycle, and never more a cycle
than the dispatch limit. Which tile takes a micro-op is free within these
rules; the implementation spreads them round the enabled tiles. Micro-ops in
one tile issue in age order among those that are ready, so two micro-ops of
one cycle that go to one tile keep their slot order.

Readiness
---------

A segment is *ready* when every register that it reads is ready: for each
enabled source its register in that segment, and ``vmask`` if ``vm`` is 0.
For a micro-op with ``whole`` set, every register of every enabled source
block (and the mask, if read) must be ready before any segment is.

A register becomes ready when its tag arrives on ``wb_*`` or ``ld_*`` or, for
a micro-op in the same tile, when an issued segment of a ``chain`` micro-op
completes it (the local tag). It becomes not ready when a micro-op with
``vd_en`` set is steered, for every register of that micro-op's destination
block. After a core reset every register is ready.

The order of events on one register is settled as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a tag arrives in the cycle a micro-op reading it is accepted, or any later cycle
     - the micro-op sees the register ready; no tag is missed
   * - a tag and the steering of a micro-op that writes the register, in one cycle
     - the register ends not ready (the new producer wins)
   * - a younger slot reads the destination of an older slot of the same cycle
     - the younger sees it not ready
   * - a local tag and a dependent written into the tile in the same cycle
     - the dependent misses the local tag and waits for the pipe's ``wb_*`` tag, which costs latency only

Issue
-----

Each tile issues at most one segment a cycle: the oldest micro-op whose
current segment is ready, provided the issue link has a credit. Segments of a
micro-op issue in order 0, 1, ... without gaps in numbering. The entry is
freed after its ``last`` segment. A pipe starts with the configured number of
credits for its link (register ``ISSUE_CREDITS``), each issued segment takes
one, and each cycle with ``iss_credit[i]`` at 1 returns one. A credit returned
in cycle ``c`` can be used by the segment selected in cycle ``c+1``, which
appears on ``iss_*`` in ``c+2``. A credit return in the cycle of an issue
counts both. A later change of the configured credits is applied as a
difference: segments already outstanding stay counted, and a tile whose
outstanding count is at or above the new value issues nothing until enough
credits return. A credit return with no segment outstanding is ignored.

``iss_payload[i]`` keeps the payload of tile ``i``'s last issued segment while
``iss_valid[i]`` is 0. Before a tile's first issue after power-up its value is
undefined; a core reset does not clear it.

Latency without contention:

.. list-table::
   :header-rows: 1

   * - event
     - cycles
     - limit
   * - a ready micro-op accepted in cycle ``c``, first segment on ``iss_*``
     - ``c + 5``
     - 7
   * - a tag at ``wb_*`` of tile ``i`` in cycle ``t``, dependent in tile ``j`` selected
     - ``t + 3`` (on ``iss_*`` in ``t + 4``)
     - eligible within 5
   * - a ``chain`` segment selected in cycle ``c``, dependent in the same tile selected
     - ``c + 1``
     - 1
   * - a ready micro-op of ``lmul`` 3 with credits: its eight segments
     - 8 consecutive cycles
     - 8

Flush
-----

A flush in cycle ``F`` removes every micro-op that was accepted in cycle
``F`` or earlier and whose ``rob`` is strictly younger than ``flush_rob``.
Age compares the 8-bit indexes when the wrap bits are equal, and reverses the
comparison when they differ. Micro-ops accepted in cycle ``F+1`` or later are
never compared against this flush, whatever their ``rob``.

Segments of removed micro-ops can still appear on ``iss_*`` in cycles ``F+1``
and ``F+2``; none appears from ``F+3`` on. The pipes drop such segments by
ROB tag and send no ``wb_*`` tag and no ``iss_credit`` return beyond their
normal one for the slot. Every removed micro-op gives its entry credit back
to dispatch. Older micro-ops are not affected. Two flushes in consecutive
cycles are both applied.

A flush and dispatch in one cycle: the micro-ops accepted in that cycle are
compared. A flush and the issue of a younger segment in one cycle: the
segment issues (it is inside the window above).

Register ring
-------------

The ring carries one request at a time. A request is one ``ring_clk`` cycle
with ``ring_in_valid`` at 1, and a response is one cycle with
``ring_out_valid`` at 1. The master may send the next request from the cycle
in which the response to the previous one is on ``ring_out_*``. A request
that arrives before that cycle is dropped without a response.

.. list-table::
   :header-rows: 1

   * - bits
     - request (``ring_in_data``)
     - response (``ring_out_data``)
   * - 41:40
     - 01 read, 10 write, others ignored
     - 01 read data, 10 write done
   * - 39:32
     - register address
     - the request's address
   * - 31:0
     - write data
     - read data, or the write's data as sent

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
     - access
   * - 0x00
     - ``TILE_ENABLE``
     - 7:0, a bit a tile
     - 0xFF
     - read, write
   * - 0x01
     - ``ISSUE_CREDITS``
     - four bits a tile, tile ``i`` at ``4*i+3:4*i``
     - 0x44444444
     - read, write
   * - 0x02
     - ``DISPATCH_LIMIT``
     - 2:0, micro-ops a cycle (0 to 4; 5 to 7 act as 4)
     - 4
     - read, write
   * - 0x10
     - ``OCCUPANCY_LO``
     - tiles 0 to 3, eight bits each
     - 0
     - read
   * - 0x11
     - ``OCCUPANCY_HI``
     - tiles 4 to 7, eight bits each
     - 0
     - read
   * - 0x12
     - ``ISSUED_SEGMENTS``
     - 31:0, segments issued since the core reset, wrapping
     - 0
     - read

Other addresses read as 0 and ignore writes; both are answered. Unused bits
read as 0, but the response to a write returns all 32 data bits of the
request. For example, 0xFFFFFF00 written to ``TILE_ENABLE`` is answered with
0xFFFFFF00 and then reads back as 0x00. Occupancy counts the entries that a
tile holds or that dispatch has steered to it and not yet written. A freed
entry is still counted for up to three cycles after its last segment issues,
because the tile reports frees through registers.

A write to a configuration register changes the ring node's copy at once and
then transfers the whole configuration to the core side. The response
follows when the core side has taken the transfer. The core side applies a
new configuration only between dispatch groups: it holds ``disp_ready`` low
for one cycle, lets steering place every micro-op it accepted under the old
configuration, and computes ``disp_ready`` from the new one afterwards. A
tile that is disabled takes no new micro-ops and goes on issuing the ones it
holds.

A read of a configuration register answers from the ring node's copy. A read
of a status register asks the core side for a snapshot and answers when it
arrives, so the value is that of a core cycle after the request and before
the response. While the readback after a ring reset is in progress, a request
is held and answered once the readback has completed. A status read made
while the core domain is in reset is answered after the core leaves reset.
A configuration read, a write to a status register and an access to an
unused address are answered two ring cycles after the request, also while a
transfer to or from the core side is under way or the core domain is in
reset.

Resets
------

Both resets are asserted asynchronously and released synchronously, each to
its own clock. While a domain is in reset none of its ports takes a transfer:
``disp_ready`` and ``iss_valid`` are 0, and ``disp_valid``, ``wb_valid``,
``ld_valid``, ``flush_valid`` and ``iss_credit`` are ignored in the core
domain, ``ring_in_valid`` in the ring domain, where ``ring_out_valid`` is 0.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n`` alone
     - 32 ``core_clk`` cycles
     - every queue empties, every register is ready, issue credits start from the configuration, ``ISSUED_SEGMENTS`` clears. The core side asks the ring node for the configuration, and ``disp_ready`` stays 0 until that transfer has completed. The ring node's registers are unchanged.
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles
     - the ring node's registers return to their reset values, and the core side keeps running on its configuration. After the reset the ring node reads the configuration back from the core side and takes every field that has not been written since the reset. No transfer to the core side starts before that readback is complete; a write made meanwhile is then transferred with the rest.
   * - both
     - both lengths
     - every register takes its reset value, and dispatch starts once the configuration has reached the core side.

The core domain takes its first transfer on the fourth rising edge of
``core_clk`` after ``core_rst_n`` rises: two synchronizer stages and one reset
register at the west end and in each column.
The ring domain leaves reset on the second rising edge of ``ring_clk`` after
``ring_rst_n`` rises, and takes a request from the next cycle on. A request in
an earlier cycle is dropped without a response. The node holds a request
until its readback is complete.

Each reset may start in any cycle, including any cycle of a transfer between
the clocks. A transfer that a reset cuts off is started again by the readback
or the request that follows the reset. The first transfer at a port is
allowed in the first cycle after its reset ends: in the core domain
``disp_ready`` is still 0 then, and tags, flushes and credits are taken.

Scan
----

Scan is for production test. In shift mode (``scan_en`` and ``test_mode`` at
1) both clocks run at 100 MHz and chain ``k`` shifts from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 31 run through the tiles, 32 to 35 through the
top's ``core_clk`` registers, and 36 through its ``ring_clk`` registers.
Chain lengths and order are given by the layout. ``test_mode`` bypasses the
reset synchronizers, whose own registers are not on a chain. In functional
operation ``scan_en`` and ``test_mode`` are 0.

While ``scan_en`` is 1 the cluster presents no transfer: ``iss_valid`` of
every tile, every ``disp_ready`` bit and ``ring_out_valid`` are 0, whatever
the registers behind them hold as the chains shift. The pipes, rename and the
ring master therefore see no micro-op, no acceptance and no response during
shift. The gating is combinational, so the outputs follow ``scan_en`` in the
same cycle. With ``scan_en`` at 0 nothing changes. After shift, a core reset
(and a ring reset for the ring side) must follow before traffic resumes, as
after any test. This gating came with release 1.2 as an ECO: ``rtl/`` holds
the frozen RTL, and that RTL with ``eco/scan_quiet/rtl.patch`` applied is what
the releases since 1.2 implement (specification, *Metal-only change of
release 1.2*).

Speed grades
------------

The cluster comes in two speed grades, 0.8 GHz and 1.0 GHz. Both implement
the function of release 1.2 described above, with the same ports, the same
behaviour in every cycle, the same reset lengths and latencies in cycles, the
same scan chains and shift rate, and the same outline and pins. An integrator
sees only the port timing differ. Every core-clock port keeps its share of the
period, so its budget outside the cluster scales with it:

.. list-table::
   :header-rows: 1

   * - ports
     - share of the period
     - 0.8 GHz (1.25 ns)
     - 1.0 GHz (1.0 ns)
   * - ``disp_*`` in and out, ``scan_*``, ``test_mode``
     - 40%
     - 500 ps
     - 400 ps
   * - ``iss_*`` in and out, ``wb_*``, ``ld_*`` in
     - 50%
     - 625 ps
     - 500 ps
   * - ``flush_*`` in
     - 44.8%
     - 560 ps
     - 448 ps
   * - ``ring_*``
     - 40% of the ring period
     - 4 ns
     - 4 ns

Minimum delays are 0 at every port in both grades, and shift mode runs at
10 ns in both. The timing models and constraints of each grade are written
from its own layouts (``doc/integration.rst``).

Tile ports
----------

The tile is hardened once and placed eight times. All its inputs are sampled
and its outputs are driven on the rising edge of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from a top register
   * - ``wr0_valid``, ``wr0_uop``, ``wr0_ready``
     - in
     - 1, 148, 25
     - first write port: a micro-op and its seeded ready bits (``ready_t``)
   * - ``wr1_valid``, ``wr1_uop``, ``wr1_ready``
     - in
     - 1, 148, 25
     - second write port, younger than ``wr0`` when both are valid
   * - ``tag_valid``, ``tag_preg``
     - in
     - 10, 10 x 7
     - the ten broadcast tags: pipe writebacks 0 to 7, then load returns 0 and 1
   * - ``flush_valid``, ``flush_rob``
     - in
     - 1, 9
     - flush, driven by the cluster's flush capture register; the tile registers it and compares one cycle later
   * - ``free_count``
     - out
     - 5
     - entries freed in the previous cycle, registered
   * - ``cfg_credits``
     - in
     - 4
     - configured issue credits of this tile's link
   * - ``iss_valid``, ``iss_payload``
     - out
     - 1, 143
     - issued segment, from the issue register
   * - ``iss_credit``
     - in
     - 1
     - credit return from the pipe
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the tile's scan chains

``wr*_ready`` holds, for each source, one bit a register of its block (bit
``k`` for register ``base + k``, 1 above the block's size and for a disabled
source) and the mask bit (1 when ``vm`` is 1). The tile takes the tags in the
cycle after they are on ``tag_*``, compares them with its entries and its
write ports in that cycle, and the ready bits they set count from the next.
A write port takes a micro-op only when a free entry exists; dispatch
guarantees one. ``free_count`` counts entries freed by their last segment,
entries removed by a flush and flushed write-port micro-ops.
