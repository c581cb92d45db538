Specification of the vector issue cluster
=========================================

The vector issue cluster holds the issue queues for the vector unit of one
out-of-order RISC-V core. Rename sends up to four vector micro-ops a cycle.
Each micro-op names an aligned block of one, two, four or eight physical
registers and stays whole in one queue entry, where a segment counter walks
through the block. Eight identical tiles each hold a queue of ``ENTRIES``
micro-ops and issue one segment a cycle to their own execution pipe, so the
cluster peaks at eight segments a cycle.

The cluster is built in ASAP7 at 0.8 GHz as two levels. The tile ``viq_tile``
is hardened once and placed eight times. The top ``viq_cluster`` holds
dispatch, the register scoreboard, tag distribution and the register ring node
in a spine between two rows of four tiles. What is seen at the ports, the
micro-op and payload formats, the ring's register map and the reset rules are
given in *Interface of the vector issue cluster*. Here we describe how the
cluster meets them, and we derive the sizes and margins of the layout.
Figures called estimates come from cell counts and Liberty tables, not from a
run. Measured figures name the run they come from.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what was run
   * - trial synthesis
     - SS corner, 1.25 ns clock, the tile on its own and the top with the tile
       as a black box (``runs/trial_synthesis.rst``)
   * - tile layout
     - the flow at commit d43987f, and sign-off of the tile at commit cd82d72
   * - cluster layout
     - the flow at commit 02dbf0d, and sign-off of the cluster at commit
       cd82d72
   * - flat timing
     - ``tests/flat_timing.tcl`` over both levels' layouts of commit 02dbf0d
   * - sign-off bench
     - the cluster testbench as sign-off runs it
   * - spare cells run
     - both levels built by the flow at commit baf461b, the layouts of
       release 1.1, with sign-off and the project's checks
       (``runs/spare_cells.rst``)

Where a run restates an estimate, its table has a column for the measured
value. That cell is left empty where the runs give no figure for the row.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - target
     - value
     - checked by
   * - core clock
     - 0.8 GHz (1.25 ns) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
       (0.77 V, 0 C)
     - sign-off timing
   * - register ring clock
     - 100 MHz, asynchronous to ``core_clk``
     - sign-off timing and crossings
   * - scan shift
     - 100 MHz on both clocks
     - sign-off timing, mode ``shift``
   * - clock uncertainty
     - 38 ps setup, 8 ps hold
     - sign-off timing
   * - core port budgets (outside the cluster)
     - ``disp_*`` 500 ps in and out, ``iss_*`` 625 ps in and out, ``wb_*``
       and ``ld_*`` 625 ps in, ``flush_*`` 560 ps in
     - sign-off timing
   * - ring port budgets
     - 40% of the ring period (4 ns)
     - sign-off timing
   * - clock insertion
     - at most 595 ps from the ``core_clk`` port, root at the southwest corner
     - flat timing script
   * - clock skew
     - at most 100 ps over both levels
     - flat timing script
   * - threshold voltage mix
     - SLVT at most 25% of instances, LVT unrestricted
     - own script on the placed design
   * - tile utilization
     - 52%
     - own script on the placed design
   * - plain channels
     - at most 12 um wide
     - own script on the floorplan
   * - routing layers
     - tiles M1 to M6, top up to M7, M8 and M9 power only
     - sign-off routing
   * - bumps
     - 50 um array, VDD and VSS alternating
     - power grid
   * - static IR drop
     - 3% per rail at 1.25 times power-virus power, split as 0.6% in the tile
       and 1.8% at the top at virus power
     - sign-off drop, each level
   * - dispatch to issue
     - at most 7 cycles
     - bench figure ``dispatch_to_issue_cycles``
   * - wakeup across tiles
     - a dependent in another tile eligible within 5 cycles
     - bench figure ``cross_tile_wakeup_cycles``
   * - wakeup-select loop
     - 1 cycle
     - bench figure ``wakeup_select_cycles``
   * - peak rate
     - eight segments a cycle, sustained
     - bench figure ``sustained_segments_per_cycle``
   * - group drain
     - a ready eight-register group in 8 cycles
     - bench figure ``group_drain_cycles``
   * - queue size
     - ``ENTRIES`` 16, and 12 to 20 accepted after the trial synthesis with
       no change to the peak rates
     - ``viq_pkg``
   * - size
     - about 207,000 placed instances, no macros
     - placement

Structure
---------

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - unit
     - module
     - job and place
   * - dispatch steering
     - ``viq_dispatch``, with one ``viq_column`` a tile
     - Captures the four dispatch slots at the west end and places each
       accepted micro-op in a tile, at most two a tile and at most
       ``DISPATCH_LIMIT`` a cycle. It keeps an entry credit counter for every
       tile, drives ``disp_ready`` from a register and keeps steering's own
       copy of the tile enables. Each column sits in the spine at its tile's
       inner edge, selects the tile's two write ports from the four broadcast
       slots and holds the tile's reset register.
   * - readiness scoreboard
     - ``viq_scoreboard``
     - One ready bit for each of the 128 physical registers, at the west end.
       It seeds the 25 ready bits of each slot, clears the destination block
       of every steered micro-op that has ``vd_en`` set, and sets bits from
       the ten tags.
   * - wakeup tag distribution
     - ``viq_wakeup_dist``
     - Captures the eight writeback tags, the two load tags and the flush in
       one register stage, updates the scoreboard and drives the tags and the
       flush to every tile.
   * - register ring node
     - ``viq_ring``
     - Runs on ``ring_clk`` at the west end. It holds the ring's copy of the
       configuration, answers ring requests and exchanges configuration and
       status with its core side over one four-phase handshake. The core side
       holds the copy that dispatch and the tiles use.

Tile units
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - unit
     - module
     - job
   * - entry array
     - ``viq_entry_array``
     - ``ENTRIES`` entries of 182 flops: the micro-op (148), segment counter
       (3), ready bits (8 for each source block and 1 for the mask), a valid
       bit, the ready flag of the current segment, and the local tag of the
       current segment (the low three bits of its destination register and a
       valid bit). Port 0 writes the lowest free entry and port 1 the highest.
       The array frees an entry after its last segment issues and removes
       every entry strictly younger than a flush.
   * - wakeup compare
     - ``viq_wakeup_compare``
     - Compares the ten registered tags with every source block and mask of
       the array and of both write ports. A registered tag is split into its
       group of eight registers (bits 6:3) and a one-hot position in that
       group, so a block compares four bits a tag and ORs the positions of
       the tags in its group. The local tag has a direct compare of its own
       and wakes only the array.
   * - age-ordered select
     - ``viq_select``
     - Picks the oldest requesting entry with an age matrix of
       ``ENTRIES*(ENTRIES-1)/2`` bits, loads the issue register and advances
       the counter. The flush and issue credit checks act on that winner
       only. A micro-op with ``whole`` set requests only when every register
       of every source block is ready. A micro-op with ``chain`` and
       ``vd_en`` set sends the destination register as the local tag when the
       segment that completes it is selected.

Every clock gate and synchronizer in the RTL is one of three wrappers.
``viq_clock_gate`` is an ICGx1 whose test enable is ``scan_en``. ``viq_sync``
is two flops on the receiving clock. ``viq_reset_sync`` asserts its output
asynchronously, releases it after two flops of its own clock and is bypassed
by ``test_mode``. Behind the core synchronizer sit nine reset registers, one
at the west end and one in each column. They are cleared asynchronously with
the synchronizer and released together one edge after it, so the spine and
every tile are in reset from the first edge after the assertion. Apart from
the synchronizers and these nine registers, every reset in the cluster is
synchronous.

Pipeline
--------

The table follows one micro-op, one tag and one flush from their ports. Cycle
0 is the cycle in which each is at its port.

.. list-table::
   :header-rows: 1
   :widths: 6 32 31 31

   * - cycle
     - dispatch
     - wakeup (tag at ``wb_*`` or ``ld_*``)
     - flush
   * - 0
     - accepted, captured at the west end
     - captured
     - captured
   * - 1
     - D1: steering, scoreboard read with bypass of the tags captured in
       cycle 0, same-group check, destination blocks cleared, broadcast
       register loaded
     - scoreboard set, tag on ``tag_*`` of every tile and loaded into the
       tile's tag register
     - micro-ops in D1 (accepted in cycle 0) compared and the younger ones
       dropped, flush on ``flush_*`` of every tile and registered there
   * - 2
     - D2: broadcast along the spine, column register loaded
     - tile compares the tag with its array and write ports, sets ready bits
       and ready flags
     - tile compares its array and write ports, removes the younger entries
       and blocks a younger select winner
   * - 3
     - D3: tile writes the entry with its ready bits and ready flag, after
       comparing its tag register with the write ports
     - dependent selected (eligible, limit 5)
     - no younger segment on ``iss_*`` from here on
   * - 4
     - D4: select, issue register loaded
     - dependent on ``iss_*``
     -
   * - 5
     - first segment on ``iss_*`` (limit 7)
     -
     -

A chained segment selected in cycle ``c`` lets a dependent in the same tile be
selected in ``c + 1``, which is the one-cycle loop. A ready micro-op of
``lmul`` 3 with enough credits issues its eight segments in eight consecutive
cycles, and with every tile doing so the cluster issues eight segments a
cycle.

No wakeup tag is missed
~~~~~~~~~~~~~~~~~~~~~~~

Take a micro-op M accepted in cycle ``a`` that reads register ``r``, and the
tag of ``r`` at its port in cycle ``t``. The tag meets M at exactly one of
four places.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - tag cycle
     - where the tag meets M
   * - ``t <= a - 1``
     - The scoreboard bit is set at the end of ``t + 1``, no later than the
       end of ``a`` and before M's scoreboard read in D1 (``a + 1``).
   * - ``t = a``
     - The tag sits in its capture register during ``a + 1``, which is M's
       D1, and the scoreboard read bypasses it into M's ready bits.
   * - ``t = a + 1``
     - The tile's tag register holds the tag during ``a + 3``, while M is on
       ``wr0`` or ``wr1``, and the write-port compare sets M's bit.
   * - ``t >= a + 2``
     - The tile compares the tag during ``t + 2 >= a + 4``, after M was
       written into the array at the end of ``a + 3``.

Two cases are settled by order rather than by these points. A tag and the
steering of a new producer of ``r`` in the same D1 both reach the scoreboard,
and the clear wins. A younger slot that reads the destination of an older slot
of the same group sees it not ready, and the bypass is suppressed for it.

The argument rests on the distances between the capture register, D1 and the
tile's write. If a stage is ever added to the spine between D1 and the write,
the tile must also compare its tags with that stage, or a tag in ``a + 1``
falls through. The local tag reaches only entries already in its tile's array.
A dependent on the write ports in that cycle waits for the pipe's writeback
tag, which costs latency and never correctness.

The wakeup-select loop
~~~~~~~~~~~~~~~~~~~~~~

Inside the tile one cycle holds the whole loop, and it starts and ends at
flops. An entry requests when its valid bit and its ready flag are both set.
The requests go through the age matrix, and the oldest requester's local tag
is selected (bits 6:3 of its ``vd`` with the low bits that the entry keeps for
its current segment). That tag is compared with every source block in the
array, and the bits it sets join the ready bits. Each entry then computes its
ready flag for the next cycle from the updated bits: for its current segment,
for the next segment if it was granted, or over every bit if ``whole`` is set.
The flag and the ready bits are in their flops at the end of the same cycle.
The flush and credit checks only gate the grant of the winner, which keeps
them beside the loop. The budget of this path is in `Loop timing and SLVT`_.

The ready flag and the local tag are kept in registers because finding a
segment's register takes a shift by ``lmul - size``, which is too slow for the
loop. Each entry works out both one cycle ahead, for the segment that will be
current.

Flush
~~~~~

Every micro-op accepted at or before the flush cycle ``F`` is compared exactly
once, and none accepted later is compared. Take a micro-op M accepted in cycle
``a``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - accepted in
     - compared by
   * - ``a = F``
     - the top, in D1 during ``F + 1``
   * - ``a = F - 1``
     - the tile's write-port compare in ``F + 2``, when M is on ``wr0`` or
       ``wr1``
   * - ``a <= F - 2``
     - the tile's array compare in ``F + 2``, since M was written by the end
       of ``F + 1``
   * - ``a >= F + 1``
     - nobody, because M reaches D1 after the top's compare and the tile
       after ``F + 2``

The top compares in D1, and the tile compares one cycle later. In ``F + 2``
the tile removes the younger entries and write-port micro-ops, and it blocks
the select winner if that one is younger. Blocking the winner alone is exact
because a tile's entries arrive in program order: when the oldest requester
is younger than the flush, so is every other requester. The last younger
segment can therefore be selected in ``F + 1`` and leave on ``iss_*`` in
``F + 2``. A micro-op dropped in D1 is not steered, takes no entry credit and
does not clear its destination. Entries and write-port micro-ops removed in
the tile are counted in ``free_count``. Two flushes in consecutive cycles are
both applied, since each stage holds its own flush.

Credits
~~~~~~~

Entry credits stay inside the cluster. Dispatch keeps one counter a tile,
``ENTRIES`` after a core reset. Steering takes one from the tile it picks for
each micro-op that survives the D1 flush, and ``free_count`` gives them back.
``free_count`` is registered in the tile and again in the column, so the
counter has an entry back at the end of the second cycle after the tile freed
it. ``OCCUPANCY_LO`` and ``OCCUPANCY_HI`` read ``ENTRIES`` less the counter,
which lags the tile by the same two cycles, or three after the last segment
was selected.

``disp_ready`` for cycle ``c + 1`` is loaded at the end of ``c``. The group it
admits is steered in ``c + 2``, after the group in D1 during ``c`` and the
group accepted in ``c``. Each enabled tile counts ``min(2, credit + frees)``
places, where ``credit`` is its counter at the start of ``c``, before D1's
steering, and ``frees`` are the entries that ``free_count`` returns in ``c``.
Slot ``i`` is offered when these places exceed the micro-ops in D1 during
``c`` (whether or not the flush drops them), plus the micro-ops accepted in
``c``, plus ``i``, and when ``i`` is below ``DISPATCH_LIMIT`` clamped to 4.
The places are summed in thermometer code and one offer is worked out for
each size of the group at the port. The accepted size selects among them, so
``disp_valid`` only drives a multiplexer.

The promise is safe because each micro-op takes one credit and with it at
most one place of its tile, wherever steering puts it. Frees that arrive later
only add places, and a flush only drops micro-ops. With every tile enabled and
holding two credits or more there are 16 places, more than the 11 that four
micro-ops in D1, four accepted and slot 3 call for, so all four slots are
offered and the peak rates hold. Because the rule charges a place for every
micro-op, even one that goes to a tile with credits to spare, it offers less
than the queues could take when places are few. A lone enabled tile with free
entries, for instance, takes two micro-ops in every third cycle.

For example, take only tiles 0 and 1 enabled, with 3 and 1 credits and no
frees, nothing in D1 and a group of two being accepted. There are 2 + 1 = 3
places. Slot 0 needs more than 0 + 2 + 0 places and slot 1 more than
0 + 2 + 1, so the next cycle offers one slot.

Issue credits belong to the pipe links. Each tile counts the segments
outstanding on its link, one up for each selected segment and one down for
each ``iss_credit``. At the end of every cycle it registers whether the count
is below ``cfg_credits``, and it selects a segment only while that registered
check holds. A credit returned in cycle ``c`` therefore serves the segment
selected in ``c + 1``, and a new ``cfg_credits`` value counts from the cycle
after it reaches the tile. The count is compared and never reloaded, so a
changed configuration acts as a difference, as the interface requires. A
return while the count is 0 is dropped, which keeps the count from wrapping.
If a pipe returns a credit ``r`` cycles after the segment appears on
``iss_*``, the tile issues every cycle once ``ISSUE_CREDITS`` is at least
``r + 2``. The reset value of 4 covers pipes with ``r`` up to 2.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

The core side of the ring node holds the configuration that the cluster runs
on (``cfg_enable``, ``cfg_credits`` and ``cfg_limit``). It takes a push in a
cycle ``T`` in which the synchronized request is up and its acknowledge is
still down (``cfg_load``), and it raises the acknowledge at the end of ``T``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - what happens
   * - ``T``
     - The push is taken. The promise register loads 0, and the core copy
       loads the new configuration at the end of the cycle.
   * - ``T + 1``
     - ``disp_ready`` is 0, so nothing is accepted. D1 steers the group
       accepted in ``T`` with steering's copy of the tile enables, which still
       holds the old value. ``disp_ready`` for ``T + 2`` is worked out from
       the new configuration. The tiles see the new ``cfg_credits``.
   * - ``T + 2``
     - Steering's copy holds the new tile enables, and the tiles' credit
       check uses the new ``cfg_credits``.

Steering's copy of the tile enables is a register loaded from the core copy
every cycle. A group's promise is worked out two cycles before D1 steers it,
from the core copy of that cycle, while steering reads the core copy of the
cycle in between. The two differ only when a push landed in the promise cycle,
and then the promise is 0. Every group is therefore steered under the
configuration that it was promised under. ``DISPATCH_LIMIT`` only affects the
promise and needs no second copy.

After a core reset the core copy holds the ring registers' reset values and
asks the ring node for a push (``config_wanted``). ``disp_ready`` stays 0 until
that push has landed.

Clock gating
~~~~~~~~~~~~

Registers that load rarely are clocked through ``viq_clock_gate``. The rest
run on the free clock because they change almost every cycle under load.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - registers
     - enable
     - gates
   * - micro-op fields of an entry (148 bits)
     - entry written
     - 16 a tile
   * - issue payload register
     - segment selected and tile out of reset
     - 1 a tile
   * - capture registers of a dispatch slot
     - slot accepted
     - 4
   * - broadcast registers of a slot
     - slot kept after the D1 flush
     - 4
   * - column register of a write port
     - port loaded
     - 16

That is 17 gates in a tile and 24 at the top. Valid bits, segment counters,
ready bits and flags, local tags, the age matrix, tag and flush registers,
credit counters, the scoreboard and the whole ring node run on the free clock.
The issue register keeps its payload through a core reset because its gate
stays closed while the tile is in reset. In shift mode ``scan_en`` opens every
gate.

Register ring and clock crossings
---------------------------------

The ring node decodes one request at a time and keeps its own copy of the
configuration. A read of a configuration register, a write to a status
register and any access to an unused address are answered from the ring side
alone. Every exchange with the core side goes over one four-phase handshake.
The ring side raises ``xfer_req`` over held data, the core side answers with
``core_ack``, the ring side drops its request and the core side its
acknowledge. A new exchange starts only once the ring side sees the
acknowledge low.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - exchange
     - started by
     - data
   * - push
     - a ring write to a configuration register, or the core side's request
       for its configuration after a core reset (``config_wanted``)
     - the whole configuration (43 bits), ring to core
   * - readback
     - the ring node after a ring reset
     - the core side's configuration (43 bits), core to ring
   * - status fetch
     - a ring read of 0x10, 0x11 or 0x12
     - the addressed word, core to ring

A write changes the ring node's copy when its push starts and is answered
when the acknowledge comes back. A status read is answered from the core
side's snapshot, which the core side loads in the cycle in which it takes the
fetch and holds until the next fetch. ``OCCUPANCY_LO`` and ``OCCUPANCY_HI``
come from the entry credit counters and lag the tiles as given in Credits.
``ISSUED_SEGMENTS`` counts a registered copy of ``iss_valid``, so a segment
on ``iss_*`` in cycle ``x`` is in the count from cycle ``x + 2``.

The readback owed after a ring reset goes first, and requests wait for it. A
write made meanwhile therefore lands on top of the fields read back and is
pushed after them. A push for ``config_wanted`` starts only when no request is
waiting, and a write's push serves the same purpose. The core side takes
nothing while it is in reset or while its synchronized copy of the ring reset
is low. Since a new exchange also needs the acknowledge low, a reset of
either side can cut an exchange short but cannot make one appear.

.. list-table::
   :header-rows: 1
   :widths: 42 14 14 30

   * - crossing
     - from
     - to
     - handling
   * - ``xfer_req``
     - ``ring_clk``
     - ``core_clk``
     - ``viq_sync``
   * - ``core_ack``, ``config_wanted``
     - ``core_clk``
     - ``ring_clk``
     - ``viq_sync`` each
   * - output of the ring reset synchronizer
     - ``ring_clk``
     - ``core_clk``
     - ``viq_sync``
   * - ``send_config``, ``xfer_push``, ``xfer_word``
     - ``ring_clk``
     - ``core_clk``
     - loaded with the request, held until the acknowledge
   * - ``snapshot``
     - ``core_clk``
     - ``ring_clk``
     - loaded with the acknowledge, held until the next fetch

Every path between the clocks is bounded to one core period (1.25 ns) with
``set_max_delay -ignore_clock_latency`` and has no hold check. Held data
changes on the edge that raises the request or the acknowledge, and the
receiver samples it no earlier than two of its own edges later, so it has
settled by then. The held fields have no reset, so a ring reset in the middle
of a push still leaves the core side a whole configuration, whether or not it
takes it.

With the channel idle, number the ring cycles from the one in which a request
is on ``ring_in_*``. A request that the ring side answers alone is answered
in cycle 2, and it waits only for the readback after a ring reset, not for a
free channel, so an exchange under way or held by a core reset does not delay
it. A configuration write or a status read raises ``xfer_req`` at the
end of cycle 1. The core side acknowledges three or four core cycles later,
inside cycle 2, and the ring side's synchronizer shows the acknowledge in
cycle 4, so ``ring_out_valid`` is 1 in cycle 5. The core side drops its
acknowledge as quickly, and the channel is free for the next exchange from
cycle 7.

Resets
------

The rules at the ports are in *Interface of the vector issue cluster*,
section Resets. Inside, each reset does the following.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - state
     - ``core_rst_n`` alone
     - ``ring_rst_n`` alone
   * - entries, pipeline, broadcast and column registers
     - cleared
     - kept
   * - scoreboard
     - every register ready
     - kept
   * - entry credits, outstanding issue counts
     - ``ENTRIES``, 0
     - kept
   * - core side's configuration
     - the ring registers' reset values, and ``config_wanted`` set
     - kept
   * - ``ISSUED_SEGMENTS`` count
     - 0
     - kept
   * - core side's acknowledge
     - cleared, and nothing taken until the core domain is out of reset
     - dropped, and nothing taken while the synchronized ring reset is low
   * - snapshot and issue payload
     - kept
     - kept
   * - ring node's configuration
     - kept
     - reset values, then the readback
   * - ring request in progress
     - kept, and completed after the reset
     - dropped without a response
   * - after the release
     - a push (for ``config_wanted`` or a waiting write) lands, and then
       ``disp_ready`` opens
     - the readback completes, and then waiting requests are served

Both copies of the configuration reset to the same values, which makes a
combined reset consistent. The registers behind ``disp_ready``, ``iss_valid``
and ``ring_out_valid`` take the synchronous reset at a later edge. Each of
these outputs is therefore ANDed with its domain's synchronizer output, which
drops as soon as the reset is asserted, so none of them can offer a transfer
while its domain is in reset.

When ``core_rst_n`` rises, the core synchronizer releases on the second
``core_clk`` edge and the nine reset registers on the third. Every core
register, at the top and in the tiles, takes its first transfer at the fourth
edge. Inputs before that can only be tags, flushes and credit returns, since
``disp_ready`` is still 0, and all three are void after a core reset because
every register is ready, the queues are empty and nothing is outstanding.
Dropping them changes nothing that the ports can show.

The ring node leaves reset two ``ring_clk`` edges after ``ring_rst_n`` rises,
when its synchronizer releases, and takes a request from the next cycle on.
That is the first ring cycle after the reset ends, in the sense of the
interface. The request then waits for the readback. The raw reset port drives
only the synchronizer, so no register samples it as data.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A synchronizer holds its output for two edges after the release, which gives
the registers of its domain at least two reset edges whatever the reset's
length. What the length must cover is the other side of the handshake.

A core reset must outlast the ring side's use of the snapshot. The core side
can raise its acknowledge for a fetch on the edge before the reset, and it
clears it on the first edge of the reset. If the ring side catches that short
acknowledge, it reads the snapshot at the latest on its third edge after the
assertion. The snapshot is not cleared, and the core side loads it again no
earlier than the fourth ``core_clk`` edge after ``core_rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``core_rst_n`` must cover
     - time
   * - the ring side may read the snapshot up to its third edge after the
       assertion
     - 3 ring cycles, 30 ns, 24 core cycles
   * - less the release, during which the snapshot still holds
     - 3 core cycles
   * - needed
     - 21 core cycles
   * - specified
     - 32 core cycles (40 ns)

A ring reset must clear the ring node's registers through its synchronizer,
which holds them for two edges after the release whatever the reset's length.
The core side drops any acknowledge within three ``core_clk`` edges of the
assertion, once its copy of the ring reset is low. The ring side's
synchronizer shows it low from the third ring edge of the reset, which is no
later than the node's own release two edges after ``ring_rst_n`` rises, so the
readback never starts on an old acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``ring_rst_n`` must cover
     - time
   * - the synchronizer's asynchronous clear, with one edge for a late
       assertion
     - 2 ring cycles
   * - an old acknowledge leaving the ring side's synchronizer
     - within the release
   * - needed
     - 2 ring cycles
   * - specified
     - 8 ring cycles (80 ns)

The specified lengths are 1.5 and 4 times what the logic needs. The core reset
covers the ring side's three cycles while ``ring_clk`` runs at about 69 MHz or
faster, because 32 core cycles and the 3 of the release last 43.75 ns.
``+test=core_reset`` and ``+test=ring_reset`` apply each reset alone at these
lengths in mid-traffic. ``+test=reset_sweep`` starts the core reset in every
core cycle of a ring write's transfer, the ring reset in every third and both
together in every fourth, all at these lengths and under traffic.

Trial synthesis
---------------

The trial synthesis ran at SS with a 1.25 ns clock, the tile on its own and
the top with the tile as a black box. Synthesis maps the registers to the
kit's DFFHQN flops, which the layout later swaps for scan flops. Every flop of
that scan-capable family has only an inverted output, so about 3,200
inverters a tile come with the flops.

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 10 16

   * - build
     - cells
     - registers
     - area
     - SLVT
     - worst slack
   * - tile
     - 22,087
     - 3,276
     - 3,025 um2
     - 1.0%
     -
   * - tile at ``ENTRIES`` 12 and 14
     - 16,787 and 19,353
     -
     -
     -
     -
   * - tile at ``ENTRIES`` 18 and 20
     - 24,670 and 27,499
     -
     -
     -
     -
   * - top, tile as a black box (commit 02dbf0d)
     - 19,412
     - 4,694
     - 2,815 um2
     -
     -
   * - top after commit ac02d39
     - 19,400
     -
     -
     -
     - +58.6 ps

The tile's registers match the RTL's count exactly. The port buffers, about
2,000, come in the layout. Eight tiles and the top come to
8 x 22,087 + 19,412 = 196,108 cells before the layout's buffers.

Floorplan
---------

Two rows of four tiles lie on either side of a horizontal spine. ``u_tile0`` to
``u_tile3`` form the south row from west to east, and ``u_tile4`` to
``u_tile7`` the north row, mirrored about the x axis so that both rows face the
spine. The dispatch head, the scoreboard, the ring node and the load and flush
capture sit at the west end of the spine. Each column register sits in the
spine at its tile's inner edge. Port buffers for ``iss_*`` and ``wb_*`` sit in
the outer channels, and the writeback tags cross their tile to the spine on
M7.

Tile outline
~~~~~~~~~~~~

Before the RTL was written we counted the tile's cells by unit at
``ENTRIES`` 16 and priced them with ASAP7 cells that the flow may use (no
fractional drives). Flops are priced after the scan swap.

.. list-table::
   :header-rows: 1
   :widths: 46 12 24 18

   * - group
     - cells
     - area basis
     - um2
   * - flops (entries 2,832, age matrix 120, issue register 144, tag, flush,
       credit and reset registers 113)
     - 3,209
     - SDFHx1, 0.365 um2
     - 1,170
   * - tag compare XNORs (16 entries, 4 operands, 11 tags, 7 bits)
     - 4,928
     - XNOR2x2, 0.160 um2
     - 790
   * - size masks and reduction of the compares
     - 2,464
     - 0.11 um2 average
     - 271
   * - ready-bit set and update
     - 2,000
     - 0.11 um2 average
     - 220
   * - write-port select into the entries
     - 2,832
     - AO22x1, 0.131 um2
     - 372
   * - select (ready lookup, request, flush compare, age matrix, counters)
     - 1,600
     - 0.11 um2 average
     - 176
   * - issue payload multiplexer
     - 1,430
     - 0.11 um2 average
     - 157
   * - free-entry pick, credits, tag decode, local tag
     - 396
     - 0.11 um2 average
     - 44
   * - clock gates
     - 18
     - ICGx1, 0.262 um2
     - 5
   * - buffers, 10% of the above
     - 1,888
     - BUFx2, 0.073 um2
     - 138
   * - count
     - 20,765
     -
     - 3,342

The count leaves out hold buffers at the fast corner, repair on the loop and
whatever a first count misses. We size the tile for the estimate of 24,000
instances by scaling the logic (not the flops) by 1.18.

The RTL has 182 flops an entry rather than 177, because each entry also keeps
the ready flag and the local tag of its current segment, and the tile's other
registers come to 100. That makes 3,276 flops and 17 clock gates a tile. The
trial synthesis gives 22,087 cells. About 3,200 of them are inverters on the
flops' outputs, which the count did not include, and the remaining 18,900 are
9% under the count's 20,765. The tile layout places 24,709 instances and
finishes with 26,322 (release run). With its 101 spare cells it places 24,810
and finishes with 26,511 (spare cells run).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - tile at ``ENTRIES`` 16
     - estimate
     - measured
   * - instances after synthesis
     - 24,000
     - 22,087 (trial synthesis)
   * - cell area, flops priced as scan flops
     - 3,742 um2
     - 3,676 um2 routed, 8.7 um2 of it spare cells (spare cells run)
   * - tap cells (4 a row, 316 rows)
     - 37 um2
     - 32 um2, 1,095 cells (spare cells run)
   * - core area for 52%
     - 7,267 um2 (85.2 um square)
     - 7,078 um2, 84.024 by 84.24 um (tile layout)
   * - outline, width on the 0.432 um grid and height in 0.27 um rows
     - 85.54 by 85.32 um
     - 85.104 by 85.32 um (tile layout)
   * - utilization, cells and taps over the core
     - 51.8% placed
     - 50.0% placed, 52.39% routed (spare cells run)

The first cut follows from the estimated cell area as the square root of
area / 0.52, rounded up to the grids. The layout sizes the tile for 52%
utilization once the clock tree and hold buffers are in, which gives an
outline of 85.104 by 85.32 um (7,261 um2) around a core of 84.024 by 84.24 um.
The first placed tile reached 51.4%, 0.6 points short of the 52% target. The
routed tile of the release held 52.15%, and with the spare cells it holds
52.39%, within the half point that the floorplan check allows.
The 0.432 um grid is a multiple of
both the site width (0.054 um) and the M5 pitch (0.048 um), so the tile's M5
pins fall on the top's own tracks. Note that synthesis reports flops before
the scan swap, and SDFHx1 is 0.073 um2 larger than DFFHQNx1, which is 239 um2
a tile.

Size of the top
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - group
     - estimate
     - measured
   * - flops in the RTL: capture 596, broadcast 711, scoreboard 128, tag and
       flush capture 90, credits and steering 55, columns 2,832 (with their
       reset registers), reset synchronizers and the west-end reset register
       5, ring node 140 on ``ring_clk`` and 132 on its core side
     - 4,689
     - 4,694 (trial synthesis)
   * - scoreboard block reads, D1 bypass compares, same-group checks, set and
       clear
     - 7,400
     -
   * - column selects (16 write ports of 173 bits, one of four slots)
     - 7,000
     -
   * - steering, credits, ``disp_ready``, D1 flush compare
     - 600
     -
   * - ring node and handshake
     - 800
     -
   * - synthesized logic, the five rows above with the 24 clock gates
     - 20,500
     - 19,412 (trial synthesis), 19,396 routed
   * - port buffers, one for each of the 2,016 signal ports
     - 2,020
     - 1,967
   * - repeaters on about 970 spine wires and the broadcast fanout, and
       timing repair
     - 3,800
     - 5,226
   * - clock branches
     - 280
     - 503
   * - scan enable tree
     -
     - 431
   * - hold buffers, 5%
     - 1,300
     - 1,842
   * - spare cells (*Spare cells*)
     -
     - 338
   * - total
     - 28,000
     - 29,703 and the 8 tiles

Measured figures are those of the routed cluster of the spare cells run,
counted by kind with ``tests/instance_kinds.tcl``. The release layout of
commit 282f6d7 held 28,795 without spare cells (``runs/top_instances.rst``).

The top was estimated at about 28,000 instances, close to the ceiling of
30,000 in the specification's limits. The column selects and the scoreboard
make up half of it. The trial synthesis confirms the part that synthesis
builds, and the west end of the spine is sized for the whole count. The cluster
was then expected to hold about 8 x 24,000 + 28,000 = 220,000 instances.

The routed top holds 29,711 instances with its eight tiles, 289 under the
ceiling (28,988 in release 1.0.1). Most of the growth is hold buffers on paths
into the tiles, which the derated tile models ask for, and at the registers
behind input ports, which keep 5 ps of extra hold in the layout.
The repeaters take 1,400 more than estimated, since the dispatch and
scoreboard logic drives long wires along the spine, and the clock branches
hold the delay cells that bring the top's registers to the tiles' insertion.
Over both levels the layout holds 8 x 26,511 + 29,703 = 241,791 instances
(spare cells run), 17% more than the target of about 207,000. Release 1.0.1
held 239,556.

Die outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - first cut
     - measured
   * - tile outline
     - 85.54 by 85.32 um
     - 85.104 by 85.32 um (tile layout)
   * - channels between tiles and along the outer and west edges
     - 8.2 um (x) and 8.1 um (y), 8 um snapped to the grids
     - 8.208 um (x) and 8.1 um (y) (cluster layout)
   * - spine height
     - 48.06 um
     - 48.06 um (cluster layout)
   * - die width: 4 tiles and 5 channels
     - 383.2 um
     - 381.456 um (cluster layout)
   * - die height: 2 tiles, spine and 2 outer channels
     - 234.9 um
     - 234.9 um (cluster layout)

With the tile sized for 52% utilization at 85.104 by 85.32 um, the die comes
to 381.456 by 234.9 um (89,604 um2) around a core of 379.296 by 233.82 um.
That is 1.744 um narrower than the first cut and as tall. Every plain channel
stays under the 12 um limit. The spine is not a plain channel, because it
holds the top's logic.

Spine height
~~~~~~~~~~~~

The spine carries every long horizontal wire of the top, and all west-edge
pins but ``core_clk`` lie within its height. Horizontal layers in the spine
are M4 (48 nm pitch) and M6 (64 nm). M2 is left to the cells' own wiring. We
count 60% of M4 for long wires, since the spine's logic routes on it, and 85%
of M6, where the power straps take the rest.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - long wires across the west end of the spine
     - wires
     - height
   * - four broadcast slots, 148 micro-op bits and 25 ready bits each
     - 692
     -
   * - steering selects, valid and slot for 16 write ports
     - 48
     -
   * - ten tags, valid and 7 bits
     - 80
     -
   * - flush, ``cfg_credits``, tile reset, ``scan_en``
     - 44
     -
   * - ``free_count`` from the eight columns
     - 40
     -
   * - 32 tile scan chains in and out
     - 64
     -
   * - total at 25.8 usable tracks an um
     - 968
     - 37.5 um

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - west-edge pins in the spine's height
     - pins
     - height
   * - ``disp_valid``, ``disp_uop``, ``disp_ready``
     - 600
     -
   * - ``ld_*``, ``flush_*``
     - 26
     -
   * - ring ports
     - 86
     -
   * - ``ring_clk``, resets, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 79
     -
   * - total on M4 and M6 at every second track (18.2 an um)
     - 791
     - 43.5 um

The pins set the height. A 48 um spine leaves 4.5 um for the corner keep-outs
and for spreading the pins, and the long wires use 78% of their usable
tracks.

Pins by edge
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 20

   * - cluster edge
     - ports
     - pins
     - layers
   * - west
     - dispatch, load tags, flush, ring, clocks, resets, test
     - 792
     - M4, M6
   * - south
     - for each of tiles 0 to 3, along its outer edge: ``wb_valid``,
       ``wb_preg`` (8) and ``iss_valid``, ``iss_payload``, ``iss_credit``
       (145)
     - 612
     - M5
   * - north
     - the same for tiles 4 to 7
     - 612
     - M5
   * - east
     - none
     - 0
     -

``core_clk`` is on the west edge at its south end, beside the southwest
corner. On the north and south edges each tile's 153 pins take 9% of the M5
tracks along its 85.5 um.

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 20

   * - tile edge
     - ports
     - pins
     - layers
   * - inner, facing the spine
     - ``core_clk``, ``core_rst_n``, ``wr0_*``, ``wr1_*`` (348), ``tag_*``
       (80), ``flush_*``, ``free_count``, ``cfg_credits``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 458
     - M5
   * - outer
     - ``iss_valid``, ``iss_payload``, ``iss_credit``
     - 145
     - M5
   * - east and west
     - none
     - 0
     -

At every second M5 track an 85.5 um edge offers 891 places, and the inner
edge is 51% full. ``core_clk`` sits at the middle of the inner edge, under its
column tap. The tile's supply pins are its M6 straps.

Spare cells
-----------

Both levels carry spare cells, so that a fix found late can be made in the
metal layers alone. Release 1.1 adds them. The release after it uses them to
hold three outputs low while ``scan_en`` is asserted. Inside each tile
``iss_valid`` becomes ``iss_valid`` AND NOT ``scan_en``, and at the top every
bit of ``disp_ready`` and ``ring_out_valid`` is gated the same way. The set
serves that change and the small fixes that a late bug usually needs, such as
an inverted condition, a missing gate term or a signal to select.

Spare set
~~~~~~~~~

Spares come in groups of nine gates with a TIELOx1 and a TIEHIx1 of their
own, and some groups add an SDFHx1. Every cell is LVT at the smallest size
that the flow may use, since the xp and x1p cells are barred.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - cell
     - a group
     - um2 each
     - use
   * - INVx1
     - 2
     - 0.044
     - the most common fix; one of them also gives the mux its inverted select
   * - BUFx2
     - 1
     - 0.073
     - splits a load or delays a hold path
   * - NAND2x1
     - 1
     - 0.087
     - a gate term, or an inverter with its other input left high
   * - NOR2x1
     - 1
     - 0.087
     - the tile's change: the issue register keeps ``valid_q`` as QN, the
       only output of the scan flop, so ``iss_valid`` AND NOT ``scan_en`` is
       one NOR2 of that QN and ``scan_en``
   * - AND2x2
     - 1
     - 0.087
     - an output gated by an inverted ``scan_en``; the library has no AND2x1
   * - OR2x2
     - 1
     - 0.087
     - forces a signal high; the library has no OR2x1
   * - AO22x1
     - 1
     - 0.131
     - the two-input multiplexer, or an AND2 with its second pair left low
   * - XOR2x2
     - 1
     - 0.160
     - a polarity fix, or an inverter with the other input moved to the high
       net; it is smaller than XOR2x1 (0.175 um2)
   * - TIELOx1, TIEHIx1
     - 1 each
     - 0.044
     - the constant inputs of the group
   * - SDFHx1
     - 0 or 1
     - 0.365
     - a register for a fix that needs one, or a mux, since SE selects SI
       over D

A group of gates and ties takes 0.889 um2 in 11 instances.

The 7.5-track library has no two-input multiplexer. AO22x1 computes
A1·A2 + B1·B2, so with the select on A1, its inverse from the group's INVx1
on B1 and the data on A2 and B2 it serves as a multiplexer of one cell
(0.131 um2) and an inverter. A NAND-NAND multiplexer needs three NAND2x1
cells and the inverter, 0.306 um2 and four cells to wire. The entries'
write-port select is built from AO22x1 already, so a fix there looks like
what synthesis made.

The inputs of the NAND2 and the AND2 are tied high and all others low, which
is the value that lets the other input through. A fix can then take over one
input of a gate and leave the other where it is. For example, a NAND2 with
one input taken is an inverter, and an AO22 with one pair taken is an AND2.
The TIELO of a group serves 13 gate inputs and the D, SI and SE pins of its
flop, up to 16 inputs, and the TIEHI serves four. A group spans at most 3 um
by 1.4 um once legalized.

Budget
~~~~~~

A usual budget is 1% of a level's cell area, which the tile cannot take. Its
outline is locked at 85.104 by 85.32 um, and the routed tile must stay within
half a point of 52% utilization. The core of 84.024 by 84.24 um holds
7,078.2 um2, so the bound of 52.5% allows 3,716.0 um2 of cells and taps. The
release tile used 3,691.3 um2 (52.15%), which leaves 24.7 um2. The spares also
move the placement, and the repair after it added another 8 um2 of buffers in
the spare cells run. We keep about 8 um2 clear of the bound, which leaves the
spares about 9 um2, or 0.12 point.

The top has no such bound. It must stay under its ceiling of 30,000
instances, and it held 28,803 with its tiles. 1% of its 4,194 um2 of cells
would be about 47 groups and 520 instances. We take 0.7% and keep about 770
instances under the ceiling for the buffers that a later rebuild adds.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 16 16 28

   * - level
     - groups
     - flops
     - instances
     - area
     - share of cell area
   * - tile
     - 9
     - 2
     - 101
     - 8.73 um2
     - 0.24% of 3,676 um2
   * - top
     - 30
     - 8
     - 338
     - 29.60 um2
     - 0.71% of 4,194 um2

With them the tile routes at 52.39% and the top holds 29,711 instances with
its tiles (spare cells run).

Placement
~~~~~~~~~

Spares sit where fixes are likely. Each level's placement finds those places
by queries on its netlist, and only the tile adds a plain grid. The groups
are made after the timing-driven placement and its repair and ahead of
legalization, which places them and moves the cells around them. From then on
they are fixed (FIXED in the DEF), and every spare cell and tie net is
dont_touch, so no repair sizes, moves or removes them. A name gives the
site, ``spare_SITE_CELL``, for example ``spare_issue1_nor2``,
``spare_tile5_ao22`` or ``spare_spine04_flop0``, and the tie nets are
``spare_SITE_lo`` and ``spare_SITE_hi``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 9 9 48

   * - level
     - site
     - groups
     - flops
     - found as
   * - tile
     - core
     - 4
     -
     - centres of the core's quarters
   * - tile
     - port registers at the inner edge
     - 2
     -
     - the 79 registers that capture from ``wr*``, ``tag_*``, ``flush_*``,
       ``cfg_credits`` and ``iss_credit`` through at most two cells, in two
       halves by x
   * - tile
     - issue register
     - 2
     - 1 each
     - the 144 flops from which ``iss_valid`` and ``iss_payload`` start, in
       two halves by x
   * - tile
     - ``iss_valid``
     - 1
     -
     - its port buffer, a few um from ``u_select.valid_q``
   * - top
     - spine
     - 16
     - 4
     - sixteen equal shares by x of the spine's cells, on its middle line;
       every fourth group has a flop
   * - top
     - west-edge port registers
     - 4
     - 1 each
     - the 367 registers that capture from ``disp_*``, ``ld_*``, ``flush_*``
       and ``ring_in_*`` through at most two cells, in four shares by y
   * - top
     - ``disp_ready``
     - 1
     -
     - its four port buffers at the west edge
   * - top
     - ``ring_out_valid``
     - 1
     -
     - its port buffer
   * - top
     - each tile's issue link
     - 8
     -
     - the port buffer of the tile's ``iss_credit`` and the first cell on its
       ``iss_valid`` pin, in the outer channel's region

The spine groups lie 12 to 54 um apart, closer at the west end, where the
spine's logic is. For the next release's change, ``spare_valid`` in each tile
takes ``u_select.valid_q`` QN and the ``scan_en`` leaf net of that flop into
its NOR2, which then drives the ``iss_valid`` port buffer in place of the
inverter. At the top ``spare_ready`` can gate all four ``disp_ready`` bits.
One INVx1 gives NOT ``scan_en``, and the bits go through the AND2, through
the second INVx1 and the NOR2, through the AO22 with its second pair low, and
through the NAND2 followed by the XOR2 with one input on the high net.
``spare_ring`` takes ``ring_out_valid`` the same way.

Clock, scan and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spare flops hang on ``core_clk`` from their creation, so the tree builder
takes them as sinks on its leaf nets, for example ``clknet_leaf_5_core_clk``
in the tile and the register branches of columns 0 to 2 at the top. A
metal-only fix may not change the clock tree, and sign-off's frozen check
keeps its cells, places and sinks. A flop joined to the clock by the fix
would be a new sink. The tree builder stops on a dont_touch sink, so the
flops become dont_touch only once the tree is built. D, SI and SE are tied
low, and a spare flop holds 0 from its first clock edge. Each costs the load
of one clock pin on a leaf.

Spare flops stay off the scan chains, which keep their lengths. The tile's
floorplan check and the chain tracer of the scan shift test leave out flops
named ``spare_``. A fix that takes a spare flop as a register leaves it off
the chains unless it also restitches one.

Nothing reads a spare output, so the spare gates and ties lie in no compared
cone. The equivalence check takes registers as free rather than paired by
name. It counts the tile's two spare flops among 3,295 stores of the placed
netlist against 3,293 of the RTL, and no compared point depends on them.
Sign-off's ``equiv`` and ``rtl`` checks count 3,276 registers in the final
tile, so they leave the spare flops out and need no entry for them.

Spare list
~~~~~~~~~~

``tests/spare_list.tcl`` lists the spare cells of a final layout in
``build/LEVEL/final/spares.txt``, one a line.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - content
   * - name
     - instance, ``spare_SITE_CELL``
   * - kind
     - function, such as NOR2 or SDFH
   * - master
     - library cell
   * - x_um, y_um
     - placement origin
   * - orientation
     - R0 or MX, as the row gives
   * - used
     - yes once an output has a load or an input has left its tie net (a
       flop's clock pin is on the tree from the start), and for a tie cell
       once its net reaches a cell that is not a spare

``make checks`` compares the list with the committed one,
``flow/LEVEL/spares.txt`` from the spare cells run, and fails when a listed
cell is missing, has another master or has moved. A cell that has become
used is reported and passes. A fix picks its cells from the list, lifts
dont_touch from each and from the tie net that it leaves, and rewires them.
The ECO's folder then keeps the list of its own layout
(``eco/NAME/LEVEL_spares.txt``), which its checks compare with.

Metal-only change of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 holds ``iss_valid``, ``disp_ready`` and ``ring_out_valid`` at 0
while ``scan_en`` is 1 (*Test*). It is an ECO, made in metal, on the frozen
design of release 1.1. The testbench in ``tb/`` and the model are those of
release 1.1, and so is the RTL in ``rtl/`` but for the core reset mends of
release 1.5 in the top's files (*Structure*, *Register ring and clock
crossings*). The flow synthesizes that RTL and builds the frozen layout up to
its final stage, the tile's as in release 1.1 and the top's as laid out again
in release 1.5. The change itself lives
in ``eco/scan_quiet/``: ``rtl.patch`` and ``tb.patch``, which make applies to
a copy of the sources in ``build/eco/scan_quiet/``, a design file for that
copy, and one layout script a level. The frozen RTL with the patch applied is
what the releases since 1.2 implement, and the function described in this
document and in the interface is that of release 1.5.

The ECO's layout stage reads the frozen design's final database, rewires spare
cells and routes the nets that changed. It writes its own database, DEF, GDS,
netlist and parasitics, and for the tile its own views, to
``build/LEVEL/scan_quiet/``, beside the frozen design's. No instance is
added, removed, moved or resized, so the base layers, the pins and the clock
tree stay as they were. The cluster's frozen stages take the views of the
tile's frozen layout, and the cluster's ECO takes the tile's ECO views and GDS.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - level
     - spare cells
     - change
   * - tile
     - ``spare_valid_nor2``
     - NOR2 of the issue register's QN and the nearest net of the scan enable
       tree. It drives the ``iss_valid`` port buffer in place of the inverter
       from that QN, which keeps its place with its input on the group's
       tie-low net and its output open. The port's path keeps one stage.
   * - top
     - ``spare_ready_inv0``, ``spare_ring_inv0``
     - NOT ``scan_en`` for each group, from the nearest net of the scan
       enable tree
   * - top
     - ``spare_ready_and2``, ``_ao22``, ``_inv1`` with ``_nor2``, ``_nand2``
       with ``_xor2``
     - one ``disp_ready`` bit each, ahead of its port buffer. The AO22 keeps
       its second pair on the tie-low net, the NOR2 takes ``scan_en`` and
       the bit inverted, and the XOR2 with one input on the group's tie-high
       net inverts the NAND2. The two pairs go to the bits with the most
       setup slack.
   * - top
     - ``spare_ring_and2``
     - ``ring_out_valid`` ahead of its port buffer

The dispatch logic inside the top keeps reading ``disp_ready`` ahead of the
gate, so nothing else changes. The new nets are named ``eco_*``. The steps
are ``eco/scan_quiet/viq_tile.tcl`` and ``eco/scan_quiet/viq_cluster.tcl``,
and ``runs/eco_quiet.rst`` records the cells used, the nets routed again, the
frozen check and the slack of the gated outputs before and after. The
change uses one spare gate in each tile, whose group's tie-low net now also
holds the old inverter's input, and nine spare gates of two groups at the
top. The other 8 groups and 2 spare flops of the tile and 28 groups and 8
spare flops of the top are untouched.

The frozen design and the ECO are signed off apart. ``signoff/viq_tile.toml``
and ``signoff/viq_cluster.toml`` judge the frozen design's layouts.
``signoff/viq_tile_scan_quiet.toml`` and ``signoff/viq_cluster_scan_quiet.toml``
judge the ECO's, with the same limits and settings, a frozen table that starts
from the frozen design's final DEF, and the ECO's own targets: no cell added,
removed, resized or moved, no net routed again beyond those that the script
rewires (4 in the tile, 20 at the top), and the ``scan_quiet`` test checking
the outputs in at least 800 core cycles and 100 ring cycles of shift.

Clocking
--------

``core_clk`` enters at the southwest corner. A trunk runs up the west channel
on M7 to the spine, east along the spine on M6 to its midpoint, and from there
as an H-tree to four column taps at the middles of the tiles' inner edges.
Each tap drives the clock pins of its two tiles. Clock nets use double width
and double spacing. We estimate the tree at SS from BUFx12f stages about 100 um
apart on double-width wire, about 33 ps of cell and 8 ps of wire a stage, or
0.41 ps an um.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - segment
     - length
     - estimate
     - measured
   * - port buffer at the corner
     -
     - 25 ps
     -
   * - trunk up the west channel (M7)
     - 113 um
     - 46 ps
     -
   * - trunk along the spine to its midpoint (M6)
     - 188 um
     - 77 ps
     -
   * - H-tree to the four column taps
     - 141 um
     - 58 ps
     -
   * - tap to the two tiles' clock pins
     - 24 um
     - 20 ps
     -
   * - port to tile pin
     - 466 um
     - 226 ps
     -
   * - inside the tile (pin buffer, three levels, clock gate)
     -
     - 160 ps
     - 143 ps (tile layout)
   * - insertion at a tile register, limit 595 ps
     -
     - 386 ps
     - 580 ps at SS, 358 ps at FF (flat timing, release 1.0.1)

The estimate leaves 209 ps of the insertion limit for the derate and for what
it misses. Flat timing of release 1.0.1 measured 194 ps more than the estimate,
which leaves 15 ps. The tile's own tree takes 143 ps, less than its estimate, so the
excess lies in the top's tree.
Every top register, at the west end and in the columns, hangs
on a branch delayed to the tiles' internal insertion, with one arrival target
for all of them. A west-end register is about 120 um from the root and its
branch gets about 310 ps of delay buffers. A column register gets about 170
ps. The delay branches use the same buffers and layers as the trunk, so the
match holds at the fast corner too. Without it, top-to-tile transfers in D2
and D3 would see about 100 ps of systematic skew, and the port registers would
fall outside sign-off's window of 62.5 ps (5% of the period) around the mean
arrival. Sign-off of release 1.0.1 puts the mean arrival at the cluster's 694 port
registers at 521 ps (SS), and none of them lies more than 17 ps from it.

We take skew as the spread of clock arrival over every register of both
levels at one corner, without the OCV derate, which the slack already carries.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - skew contribution
     - budget
     - measured
   * - inside a tile
     - 35 ps
     - 16 ps (tile layout, release 1.0.1)
   * - between the four column taps
     - 10 ps
     -
   * - top registers against the tiles' mean arrival
     - 25 ps
     -
   * - total, limit 100 ps
     - 70 ps
     - 63 ps at SS, 40 ps at FF (flat timing, release 1.0.1)

The total skew of 63 ps at SS is within its budget of 70 ps and the limit of
100 ps.

Port budgets
------------

The cluster's budgets are the specification's limits. A budget counts from the
mean clock arrival at the port registers, and what is left inside is the period
less the budget and the 38 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 14 34

   * - ports
     - dir
     - outside
     - inside
     - path inside
   * - ``disp_valid``, ``disp_uop``
     - in
     - 500 ps
     - 712 ps
     - to the capture registers at the west end
   * - ``disp_ready``
     - out
     - 500 ps
     - 712 ps
     - from its register and the reset gate
   * - ``ld_*``
     - in
     - 625 ps
     - 587 ps
     - to the capture registers at the west end
   * - ``wb_*``
     - in
     - 625 ps
     - 587 ps
     - port buffer, about 95 um across the tile on M7, capture register in
       the spine
   * - ``flush_*``
     - in
     - 560 ps
     - 652 ps
     - to the capture register at the west end
   * - ``iss_valid``, ``iss_payload``
     - out
     - 625 ps
     - 587 ps
     - tile's issue register, tile pin, port buffer
   * - ``iss_credit``
     - in
     - 625 ps
     - 587 ps
     - port buffer, tile pin, tile's credit register
   * - ring ports
     - in, out
     - 4 ns
     - 5.96 ns
     - ring node at the west end

The tile's budgets follow from where each of its ports is driven or read at
the top. We estimate a top register's clock-to-output at 85 ps (SDFHx1 at SS)
and buffered spine wire at 0.75 ps an um. The margin covers the top's wire and
buffers beyond the estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 28 18 10 12 12

   * - tile ports
     - at the top
     - top's share
     - margin
     - tile delay
     - left inside
   * - ``wr0_*``, ``wr1_*``, ``core_rst_n``
     - column register, under 30 um away
     - 85 + 45 = 130 ps
     - 170 ps
     - in 300 ps
     - 912 ps
   * - ``tag_*``, ``flush_*``, ``cfg_credits``
     - capture registers and configuration copy, up to 360 um along the spine
     - 85 + 270 + 30 = 385 ps
     - 65 ps
     - in 450 ps
     - 762 ps
   * - ``free_count``, ``scan_out``
     - column register
     - 30 + 45 = 75 ps
     - 225 ps
     - out 300 ps
     - 912 ps
   * - ``iss_valid``, ``iss_payload``
     - port buffer, then 625 ps outside
     - 625 + 50 = 675 ps
     - 50 ps
     - out 725 ps
     - 487 ps
   * - ``iss_credit``
     - 625 ps outside, then port buffer
     - 625 + 75 = 700 ps
     - 50 ps
     - in 750 ps
     - 462 ps

The tile registers ``tag_*`` and ``flush_*`` at its pins and takes
``cfg_credits`` through one 4-bit compare into its credit check register, so
its own part of these paths is short whatever their budget. The flat timing
script holds the tile's issue and credit registers to the same window around
the mean arrival as the top's port registers. In shift mode every port of
either level gets 4 ns, 40% of the shift period. Minimum delays are 0 at both
levels.

In the release 1.0.1 run, sign-off of the cluster meets setup with +81, +224
and +309 ps at SS, TT and FF (``func``), and the flat timing gives +80.9 ps at
SS. Hold at FF meets with +8.1 ps at the cluster alone, where the layout keeps
3 ps more at the registers behind input ports, and with +5.9 ps in the flat
timing, inside a tile. The tile alone meets hold at FF with +6.0 ps and shift
setup with +5.19 ns.

Loop timing and SLVT
--------------------

We estimate the one-cycle loop at SS from the Liberty delays at 40 ps input
slew and 4 fF load, which is about 46 ps a level in LVT and 38 ps in SLVT
(18% faster). Wire on the array-wide nets is added as its own delay.

.. list-table::
   :header-rows: 1
   :widths: 52 10 13 13 12

   * - loop step
     - levels
     - LVT
     - SLVT
     - measured
   * - clock to output of a state flop (SDFHx1)
     - 1
     - 84 ps
     - 66 ps
     -
   * - request (valid bit and ready flag)
     - 1
     - 46 ps
     - 38 ps
     -
   * - age select over 16 requests
     - 4
     - 185 ps
     - 152 ps
     -
   * - local tag multiplexer over the 16 entries
     - 3
     - 138 ps
     - 114 ps
     -
   * - local tag across the array (85 um, 64 compares a bit)
     - 2
     - 100 ps
     - 88 ps
     -
   * - compare with each source block
     - 3
     - 140 ps
     - 115 ps
     -
   * - ready bits set, ready flag of the current or next segment, into the
       flop
     - 6
     - 276 ps
     - 228 ps
     -
   * - setup (SDFHx1)
     -
     - 30 ps
     - 25 ps
     -
   * - path
     - 20
     - 999 ps
     - 826 ps
     -
   * - with 5% derate, 38 ps uncertainty and 35 ps skew in the tile
     -
     - 1,122 ps
     - 940 ps
     -
   * - slack against 1,250 ps
     -
     - +128 ps
     - +310 ps
     - at least +83 ps (tile layout)

By this estimate the loop closes in LVT alone with about 128 ps to spare, and
in SLVT with about 310 ps. The registered ready flag and local tag keep the
segment's register lookup off the start of the loop and the local tag's shift
out of its middle. The tile layout's worst setup slack at SS is +119 ps, so the
loop has at least that much. The trial synthesis takes 1.0% SLVT in the tile,
since the synthesis prices SLVT above LVT and only the worst paths change. On
the routed designs of the release run the tile has 241 SLVT instances of
26,322 (0.92%), and both levels together have 2,224 of 239,371 (0.93%), far
below the 25% limit.

Power
-----

Static drop scales with current. The limit of 3% at 1.25 times the virus
power is therefore 2.4% at the virus power that sign-off computes. The drops
of the two levels add, since the top feeds the tiles' M6 pins and the tile's
drop counts from there.

.. list-table::
   :header-rows: 1
   :widths: 50 16 18 16

   * - limit
     - share
     - at 0.7 V (typical)
     - measured
   * - at 1.25 times virus power
     - 3.0%
     - 21.0 mV
     -
   * - at virus power
     - 2.4%
     - 16.8 mV
     -
   * - tile, from its M6 pins to the cells
     - 0.6%
     - 4.2 mV
     - 0.11% (0.78 mV) on VDD (tile layout)
   * - top, from the bumps to the tiles' pins
     - 1.8%
     - 12.6 mV
     - 0.43% (2.98 mV) on VDD, 0.38% (2.63 mV) on VSS (cluster layout)

The top takes three quarters because its path is long. Current runs from a
bump down the M9 and M8 mesh and the M7 straps to the tiles' M6 pins, up to
about 50 um from the nearest bump of the same net (a point over a bump of the
other net has four bumps of its own net at 50 um). The tile's path runs from
its M6 straps through M5 to the cell rails over a few um, with denser straps
over the compare array.

Bumps lie on a 50 um array centred on the die, VDD and VSS alternating in a
checkerboard. On the first-cut die that is 7 columns by 5 rows, 35 bumps, one
of them at the die's centre. Each bump is modelled as source points on the M9
straps inside a 16 um pad. The M8 and M9 straps repeat every 10 um from the
die centre, so every pad has straps of its own net under it.

The virus run (``+test=virus``) makes the activity for this analysis.
``ISSUE_CREDITS`` is 15 on every link and each pipe returns a credit the cycle
after it receives a segment. Rename offers four micro-ops of ``lmul`` 3 every
cycle, every writeback and load port carries a tag every cycle with new values
each cycle, and every tile issues. After 400 cycles of filling, the window
between ``virus_start_ns`` and ``virus_end_ns`` lasts 10,000 cycles (12.5 us).
The run fails if a tile held fewer than ``ENTRIES - 2`` entries during the
window or issued in fewer than 9,950 of its cycles. The whole run stays far
below 50,000 cycles. In the sign-off bench the window ran from 773 to
13,273 ns. Over it sign-off measured 34.1 mW for the cluster, of which the
eight tiles take 28.2 mW (cluster layout), and 3.52 mW at TT for one tile
(tile layout).

Test
----

Full scan uses ASAP7's SDFH flops. Synthesis maps registers to DFFHQN flops,
which are swapped for SDFH flops of the same drive and threshold after the
floorplan and stitched by location after the first global placement.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - chains
     - flops
     - clock
     - measured
   * - 0 to 31, four a tile
     - about 819 each (3,276 a tile)
     - ``core_clk``
     - 819 each (cluster layout)
   * - 32 to 35
     - about 1,130 each (4,536 top flops)
     - ``core_clk``
     - 1,136, 1,136, 1,136 and 1,133 (cluster layout)
   * - 36
     - about 140
     - ``ring_clk``
     - 140 (cluster layout)

The spare flops, two a tile and eight at the top, are on no chain
(*Spare cells*). Because no chain mixes clocks, no lockup latch is needed
inside the cluster.
Every chain's flops hang on one clock tree, whose skew is within 100 ps, and
the shift paths get their hold repair at the fast corner with the rest. The
reset synchronizers' flops and the nine reset registers behind the core
synchronizer have an asynchronous clear and stay off the chains. ``test_mode``
bypasses the synchronizers, so the tester clears and releases the reset
registers straight from the reset pins. The bypass is a multiplexer, so a
change of ``test_mode`` while ``core_rst_n`` is high can pulse the core
synchronizer's output low and clear the nine registers. ``test_mode``
therefore changes only while ``core_rst_n`` is held low. Every clock gate takes ``scan_en`` on
its test enable. In ``shift`` both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1.

The outputs that start a transfer are held quiet during shift:
``iss_valid`` is ANDed with the inverse of ``scan_en`` inside the tile,
behind the issue register, and ``disp_ready`` and ``ring_out_valid`` are
ANDed the same way at the top, behind dispatch and the ring node. Without
this, the outputs would follow the chain data and offer micro-ops to the
pipes, acceptance to rename and responses to the ring master. The gate on
``iss_valid`` sits in the tile, so one change serves all eight instances.

Release 1.2 makes this change in metal on the layout of release 1.1, with
spare cells (*Spare cells*, *Metal-only change of release 1.2*). In the tile
the spare NOR2 beside the ``iss_valid`` port buffer takes the issue
register's inverted output and ``scan_en``, in place of the inverter that
drove the buffer, so the port's path keeps one stage. At the top,
``disp_ready`` and ``ring_out_valid`` each pass one or two spare gates ahead
of their port buffers.

The bench run ``+test=scan_quiet`` checks the gating at both levels. It
enters shift mode twice from the middle of traffic, each time just after an
edge at which ``iss_valid`` and ``disp_ready`` are both up, first with a
status read and then with a configuration write in flight on the ring. Each
shift lasts 400 cycles, with random data on ``scan_in`` and on the
functional inputs. The three outputs are checked at 0 as ``scan_en`` rises,
in every cycle of both clocks, whenever they change, and before ``scan_en``
falls. Both resets are asserted as the shift ends, and traffic then resumes
under the reference model. In RTL there are no chains and the registers run
on through the shift, while on the final netlist they take the chain data,
so the test assumes nothing about what they hold afterwards. Sign-off allows
a bench twelve runs, so this test runs after ``+test=ring_reset`` in one of
them (``+test=ring_reset+scan_quiet``).

Speed grade at 1.0 GHz
----------------------

The 1.0 GHz grade is the same block with ``core_clk`` at 1.0 ns, built beside
the 0.8 GHz grade on the same outline, pins, power grid, tile places, spine
and channels, and with the clock tree's root at the southwest corner, so that
either grade drops into the same place on a chip. Its function is that of
the 0.8 GHz grade. Its sources are the frozen RTL of ``rtl/`` with
``eco/scan_quiet/rtl.patch`` applied, the same patched copy that the 0.8 GHz
grade's ECO synthesizes for its equivalence checks, and its bench is the
locked bench with ``eco/scan_quiet/tb.patch`` and ``bench/core_reset.patch``.
The grade changes no RTL. Where the 0.8 GHz grade reaches release 1.2's
function by a metal-only ECO on the frozen layouts, the 1.0 GHz grade
synthesizes the patched RTL and lays it out anew, so it has no frozen layout
to compare with.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - 0.8 GHz
     - 1.0 GHz
   * - ``core_clk``, mode ``func``
     - 1.25 ns
     - 1.0 ns
   * - ``core_clk`` and ``ring_clk``, mode ``shift``; ``ring_clk`` in ``func``
     - 10 ns
     - 10 ns
   * - uncertainty
     - 38 ps setup, 8 ps hold
     - 38 ps setup, 8 ps hold
   * - ``disp_*`` in and out, scan and test ports (40%)
     - 500 ps
     - 400 ps
   * - ``iss_*`` in and out, ``wb_*``, ``ld_*`` in (50%)
     - 625 ps
     - 500 ps
   * - ``flush_*`` in (44.8%)
     - 560 ps
     - 448 ps
   * - ring ports (40% of the ring period)
     - 4 ns
     - 4 ns
   * - insertion, skew
     - 595 ps, 100 ps
     - 595 ps, 100 ps

The whole core moves to the faster clock, so the split of each cycle between
the cluster and its neighbours stays as it was. The bounds on the resets and
the clock crossings stay one core period, 1.0 ns. Everything else in the
locked limits is the same for both grades, including the bench's goals in
cycles, except the ring cycles that the two 400-cycle scan shifts span, which
are 80 at 1.0 ns.

The tile's own budgets follow from the top's paths in the same way as in *Port
budgets*, with the top's part taken at the new period.

.. list-table::
   :header-rows: 1
   :widths: 34 33 16 17

   * - tile ports
     - at the top
     - 0.8 GHz
     - 1.0 GHz
   * - ``wr*``, ``tag_*``, ``flush_*``, ``cfg_credits``, ``core_rst_n`` in;
       ``free_count`` out
     - spine registers, the same wires at both periods
     - 300 ps
     - 300 ps
   * - ``iss_credit`` in
     - 50% outside, then the port buffer, and 50 ps of margin
     - 750 ps
     - 625 ps
   * - ``iss_valid``, ``iss_payload`` out
     - the port buffer, then 50% outside, and 50 ps of margin
     - 725 ps
     - 600 ps
   * - ``scan_in``, ``scan_out``
     - 40% outside, up to 380 ps of spine wire to the west edge, 20 ps of
       margin
     - 300 ps
     - 800 ps

At 0.8 GHz the scan ports kept the spine's 300 ps, since the time left inside
the cluster covered the spine wire. At 1.0 ns it does not: a chain that ended
on a flop of the tile's tag bus gave the tile 428 ps from its clock pin to
``scan_out`` and the top missed by 108 ps (``runs/speed_grade.rst``).

Loop timing at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~

The estimate of *Loop timing and SLVT* gives 1,122 ps in LVT and 940 ps in
SLVT with derate, uncertainty and the tile's skew. Against 1.0 ns that is
-122 ps in LVT and +60 ps in SLVT, so the loop closes only with SLVT on its
worst paths. The loop holds 616 flops and, on the routed 1.0 GHz tile,
5,697 cells between them, of which 859 (15.1%) are SLVT
(``tests/grade_report.tcl`` in the release run). Its worst path, into
``seg_ready_q``, has +42.8 ps of setup at SS there. Sign-off's worst setup
slack of the tile is +24.3 ps, on the scan path from ``scan_in[0]`` into
``flush_valid_q`` in mode ``func``. The trial at placement put 10.7% of the
loop's cells in SLVT, so the loop needed no RTL change to stay within the
tile's plan of 20% SLVT. Threshold swaps in the setup repair on global routes
raised the loop's share to 15.1% after routing.

SLVT, area and power at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (release run of release 1.3.1)
     - 0.8 GHz
     - 1.0 GHz
   * - SLVT, tile (plan 20%, limit 25%)
     - 0.94%
     - 11.46%
   * - SLVT, top; both levels (limit 25%)
     - 1.34%; 0.99%
     - 2.81%; 10.43%
   * - tile utilization (52% +- 0.5)
     - 52.40%
     - 52.14%
   * - top instances, with 8 tiles (ceiling 30,000)
     - 29,711
     - 29,216
   * - tile virus power at TT
     - 3.596 mW
     - 4.565 mW
   * - cluster virus power at TT
     - 34.63 mW
     - 43.85 mW
   * - drop, tile, VDD and VSS
     - 0.107%, 0.114%
     - 0.128%, 0.135%
   * - drop, top, VDD and VSS
     - 0.346%, 0.351%
     - 0.449%, 0.444%
   * - both levels at 1.25 times virus power, VDD and VSS (limit 3%)
     - 0.566%, 0.582%
     - 0.721%, 0.724%

The 1.0 GHz tile keeps its area to 52% by threshold swaps rather than
upsizing on global routes, the kit's smallest delay cell for hold, synthesis
aimed at 1.1 ns and repairs that give back slack beyond their target. Virus
power rises with the clock and with SLVT leakage, and the drops rise with it.

The 1.0 GHz top meets timing at every corner in both modes, with +12.4 ps of
setup at SS and +4.6 ps of hold at FF at sign-off, and the slew limit of
0.32 ns. Its scan enable tree's buffers are centred on their loads after
placement; without that, in release 1.3, the tree's level-1 inputs reached
0.394 ns at SS (``runs/speed_grade.rst``, *Scan enable slew*).

Leakage recovery of the 0.8 GHz grade
-------------------------------------

The 0.8 GHz grade's released layouts are the ECO's (``scan_quiet``) with
cells swapped to a less leaky threshold flavour of the same footprint: LVT to
RVT, and SLVT to RVT or LVT. No cell is added, removed or moved, no wire or
via changes, and the function, ports, pins and clock tree are those of release
1.2. At SS (0.63 V, 100 C) an RVT cell leaks about a seventh of its LVT twin
and is about a quarter slower, so the swap spends setup slack for leakage.
The stage that swaps, ``low_leakage``, keeps a swap only where every floor
below still holds for the whole level, on the extracted wires of the routed
layout, and runs on the tile first and then on the top with the recovered
tile's views.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - floor, at every level and in flat timing
     - value
   * - setup at SS, both modes
     - the lesser of release 1.3.1's figure and 62.5 ps (5% of the period)
   * - hold, recovery and removal, both modes, SS, TT and FF
     - at or above release 1.3.1's figures
   * - slew at SS
     - 0.29 ns, or the released layout's own worst where higher
   * - insertion delay and skew
     - within 1 ps of release 1.3.1
   * - SLVT share
     - not above release 1.3.1's
   * - tile model against flat timing, setup and hold, every mode and corner
     - at most 2 ps optimistic

The clock tree and clock gates, the spare cells, ties, taps and fill, the
cells on a net of a port or of a tile pin, and the first and last flop of each
scan chain keep their flavour. An RVT scan flop needs up to twice the hold
time of an LVT one at SS, and the ends launched from a port or from the other
level have failed hold before, so the boundary stays as it was. The level's
own flavour list stays LVT and SLVT, so synthesis and repair of every other
layout are unchanged. The recovery stage and every step that reads its
layouts read the RVT library as well.

The targets are leakage at SS at least 50% below release 1.3.1's for the tile
and for the cluster as a whole, and virus power not above release 1.3.1's.
The 1.0 GHz grade is not recovered. ``runs/leakage_recovery.rst`` records the
figures and the tries.

Sizing with ENTRIES
-------------------

``ENTRIES`` sets the array, the age matrix, the compares and the payload
multiplexer. The peak rates and latencies do not change with it. Flops and
chain lengths below are the RTL's, and the rest are estimates except where
the trial synthesis is named.

.. list-table::
   :header-rows: 1
   :widths: 10 11 11 13 14 12 15 14

   * - ``ENTRIES``
     - tile flops
     - chain length
     - tile instances
     - trial synthesis
     - tile area
     - tile outline
     - die
   * - 12
     - 2,493
     - 623
     - 18,000
     - 16,787 cells
     - 2,850 um2
     - 74.3 by 74.3 um
     - 338 by 213 um
   * - 16
     - 3,276
     - 819
     - 24,000
     - 22,087 cells
     - 3,780 um2
     - 85.5 by 85.3 um
     - 383 by 235 um
   * - 20
     - 4,074
     - 1,019
     - 30,100
     - 27,499 cells
     - 4,720 um2
     - 95.5 by 95.3 um
     - 423 by 255 um

``ENTRIES`` stays at 16. At 20 the tile is still well under the cell ceiling of
48,000, but the longer local tag wires and the wider age select make the loop
about one level deeper.
