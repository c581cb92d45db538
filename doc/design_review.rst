Design review
=============

The architecture was checked before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the levels and corners, the clock and power structure, and the design's own
hazards. Rows 1 to 9 come from the first round. Rows 10 to 12 come from a
second round on the corrected architecture. Each fix is given as the RTL
builds it, and the last column names the bench runs (``+test=NAME``) or the
check that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A ring reset alone flips the ring node's request toggle back. The core
       side takes that as a new transfer, loads the ring's reset values and
       dispatch stops or runs on the wrong configuration.
     - high
     - The crossing is one four-phase handshake, and a new transfer starts
       only once the acknowledge has dropped, so a reset of either side
       cannot fake one. Only a ring write, a status read, the readback or the
       core side's request starts a transfer. The core side sees the ring
       reset through a synchronized copy of the ring reset synchronizer's
       output and takes nothing meanwhile. After the reset the ring node reads
       the configuration back from the core side.
     - ``+test=ring_reset`` (three, two and one transfers since the last ring
       reset), ``+test=reset_sweep``, ``+test=random +seed=7``
   * - 2
     - After a core reset ``disp_ready`` rises before the configuration has
       arrived, so a pipe with two buffer slots receives four segments.
       Reloading the credits while segments are outstanding counts them
       twice.
     - high
     - ``disp_ready`` stays 0 until the first push after a core reset has
       landed. Each tile compares its outstanding count with the configured
       credits in a registered check and never reloads the count, which makes
       a change act as a difference.
     - ``+test=core_reset`` (credits 2, the pipe model fails on overflow),
       ``+test=config`` (credits lowered and raised while the pipes hold
       segments), ``+test=random +seed=7``
   * - 3
     - With one ``lmul`` for every operand, a reduction at ``lmul`` 3 takes
       its one-register ``vs1`` from an unrelated register, a compare into
       one mask register clears seven live scoreboard bits that never set
       again, widening aliases its sources, and a store with ``vd_en`` 0
       clears a block.
     - high
     - Every operand carries its own size and uses register
       ``base | (s >> (lmul - size))`` in segment ``s``. Clearing, the
       same-group check and the local tag use ``vd_size`` and need ``vd_en``.
     - ``+test=operands``, ``+test=wakeup`` (local tags of producers whose
       segments do not all complete a register)
   * - 4
     - The flush reached the tile array four cycles after the port. Up to
       32 younger segments could leave on ``iss_*``, and their writebacks
       could mark a reallocated register ready.
     - high
     - The tiles take the flush from the top's capture register, as they do
       the tags, and stop selecting younger entries two cycles after the port.
       The interface states the window, and the pipes drop its segments by ROB
       tag without a writeback tag.
     - ``+test=flush`` (the model checks the window of every removed
       micro-op), ``+test=random +seed=7``
   * - 5
     - A ``TILE_ENABLE`` change lands between the ``disp_ready`` promise and
       steering, and three of four accepted micro-ops find no tile.
     - medium
     - The ``disp_ready`` logic and steering read the core side's one copy of
       the configuration. Steering's copy of the tile enables is a register
       one cycle behind it, so each group is steered under the configuration
       that it was promised under.
     - ``+test=config`` (tile enable written while dispatch is saturated)
   * - 6
     - A slide at ``lmul`` 1 issues segment 0 as soon as its first source
       register is ready, though it also reads the second, whose load returns
       12 cycles later. Gathers and compress fail the same way.
     - high
     - The ``whole`` bit makes every segment of such a micro-op wait until
       every register of every source block is ready.
     - ``+test=operands`` (second register's load tag delayed)
   * - 7
     - A dependent steered to its producer's tile after the producer's
       scoreboard read, but before its local tag fires, misses the local
       wakeup and waits for the pipe's writeback.
     - medium
     - None. The local tag wakes only entries already in the array. The case
       costs latency and never correctness, and the interface states it.
     - ``+test=latency`` (a dependent accepted around the producer's local
       tag, both latencies printed), ``+test=wakeup`` (exact local and
       broadcast wakeup latencies, and registers one bit away stay asleep)
   * - 8
     - Column and writeback capture registers on the bare tap arrive about
       100 ps before the tile and west-end registers, which skews the D2 and
       D3 transfers and puts port registers outside sign-off's 62.5 ps window.
     - high
     - Every top register hangs on a branch delayed to the tiles' internal
       insertion, with one arrival target for all of them.
     - flat timing and skew script (79 ps of skew at SS, limit 100 ps),
       sign-off clock check at the top (23 ps of skew among the port
       registers)
   * - 9
     - The top's flops, port buffers, scoreboard decode and column selects
       need far more than the 15,000 instances first estimated.
     - medium
     - The specification counts about 28,000, still under the ceiling of
       30,000, and the west end of the spine is sized for it. The trial
       synthesis gives 19,412 cells before the port buffers (about 2,000),
       which come in the layout. The routed top of the release run holds
       28,795 instances and its 8 tiles, under the ceiling of 30,000, once
       the scan chains follow the clock branches and the hold margin is
       taken out at its cause (``runs/top_instances.rst``).
     - trial synthesis at both levels (tile 22,087 cells, top 19,412),
       the cluster's layout (28,803 instances after routing in the release
       run, checked by ``make instances-cluster``)
   * - 10
     - A configuration change lands between the ``disp_ready`` promise and
       steering, even with one copy, and strands micro-ops accepted under the
       old configuration.
     - high
     - In the cycle in which the core side takes a push, it forces
       ``disp_ready`` for the next cycle to 0. Steering places every micro-op
       accepted under the old configuration before the new one applies.
     - ``+test=config``, ``+test=random +seed=7`` (the bench checks that
       ``disp_ready`` drops after every configuration write)
   * - 11
     - A ring write in the first ring cycle after a ring reset meets the
       configuration readback, which either overwrites the write or sends
       reset values to the core.
     - high
     - Ring requests are held until the readback after a ring reset has
       completed. A write made meanwhile lands on top of the configuration
       read back and is pushed after it. Both copies have the same reset
       values.
     - ``+test=ring_reset`` (limit 2 written in the first ring cycle after the
       reset ends: the core offers two slots and the other fields read back
       unchanged)
   * - 12
     - A ring read of a status register returns a snapshot taken at some
       earlier transfer.
     - medium
     - A status read asks the core side for a fresh snapshot and is answered
       when it arrives.
     - ``+test=status`` (twenty reads of ``ISSUED_SEGMENTS`` under traffic,
       each larger than the last)

Speed grade at 1.0 GHz
----------------------

A later round read the plan for the 1.0 GHz grade against the requirements
and the locked limits of both grades. Its findings are numbered 10 to 14 in
that round, as below, apart from rows 10 to 12 above. The last column names
the run that covers each row and what it gave in the release run of release
1.3 (``runs/release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 29 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by, and result
   * - 10
     - The bench's goal held the ring cycles of the two scan shifts to 100.
       At 1.0 ns the two 400-cycle shifts last 800 ns, which is 80 ring
       cycles, so the goal could never pass.
     - high
     - The locked limits of ``viq_cluster_1ghz`` hold the figure to 80. The
       bench and its patch are unchanged.
     - Sign-off ``bench`` and ``goals`` of ``viq_cluster_1ghz``:
       ``bench_scan_quiet_ring_cycles`` 80, ``bench_scan_quiet_core_cycles``
       800, both goals met.
   * - 11
     - The tile routes at 52.4% in an outline that the faster grade keeps,
       which leaves about 8 um2 of cell area. Upsizing and the hold buffers
       of SLVT short paths would take it past 52%.
     - high
     - Closure by threshold swaps on global routes, the kit's smallest delay
       cell for hold, synthesis aimed at 1.1 ns, and repairs that give back
       slack beyond their target (``runs/speed_grade.rst``, *Tile area*). No
       RTL change was needed.
     - Floorplan check on the routed 1.0 GHz tile: 52.14%, within 52%
       +- 0.5. Cell area by kind against the 0.8 GHz tile in
       ``runs/speed_grade.rst``.
   * - 12
     - The top held 29,711 instances against 30,000. Its worst path must gain
       about 195 ps, every input path loses a fifth of its time, and the
       0.8 GHz repair already added 5,200 repeaters and 1,800 hold buffers.
     - high
     - Threshold swap and sizing ahead of buffers. The worst path at 0.8 GHz,
       the ring node's 32-bit count of issued segments, came out of
       synthesis at 1.0 ns with over 200 ps to spare.
     - ``tests/instance_kinds.tcl`` on the routed 1.0 GHz top:
       29,216 against 29,711 at 0.8 GHz in the release run of release
       1.3.1, by kind in ``runs/speed_grade.rst``.
   * - 13
     - Budgets as shares of the period give ``disp_*`` 400 ps instead of
       500, and ``iss_credit`` into a tile, which had about 454 ps inside the
       cluster at 0.8 GHz, keeps only about +8 ps.
     - medium
     - The shares are kept. The tile's budget for ``iss_credit`` follows from
       the top's path (500 ps outside, the port buffer, 50 ps of margin:
       625 ps). The scan ports, which the top carries along the spine, get
       800 ps.
     - Slack of every port group at SS from the placed trial on
       (``runs/speed_grade.rst``). Sign-off of ``viq_cluster_1ghz`` in the
       release run of release 1.3.1: SIGNOFF PASS, worst setup +12.4 ps at
       SS, at ``iss_credit[6]`` into tile 6.
   * - 14
     - The loop holds about 6,000 instances, up to a quarter of a tile, so
       SLVT on all of it would use the whole limit.
     - high
     - The trial counts the loop's SLVT. The tile plans for at most 20%, and
       the loop's structure would change in the RTL beyond that.
     - CI's ``ci-tile-1ghz``: the placed 1.0 GHz tile at 5.65% SLVT
       against 20%. ``tests/vt_share.py`` after routing: tile 11.46%,
       both levels 10.43%, against 25%. The loop's 5,900 cells hold
       859 (15.1%) SLVT.


Leakage recovery of the 0.8 GHz grade
--------------------------------------

A third round read the plan for the leakage recovery against the
requirements, the locked limits, the kit's Liberty and the design as
released. Its findings are numbered 15 to 19 there. The last column names the
run that covers each row and what it gave in the release run of release 1.4
(``runs/release.rst``, ``runs/leakage_recovery.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 29 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by, and result
   * - 15
     - Every library list of the flow comes from the flavours LVT and SLVT,
       so an RVT cell would find no layout in the GDS merge and no model in
       the project's checks. Adding RVT to a level's flavours would change
       synthesis and repair of the frozen design and the 1.0 GHz grade.
     - high
     - The levels keep LVT and SLVT. The recovery stage, its GDS and views,
       and the project's layout checks and hand-off views add RVT
       (``RECOVERY_EXTRA_FLAVORS`` in ``tools/flow.mk`` and
       ``tools/checks.mk``).
     - The frozen and ECO DEFs of the 0.8 GHz grade and the 1.0 GHz
       tile's equal release 1.3.1's checksums. On the recovered layouts
       sign-off ``lvs`` passed at both levels, and so did the project's
       scan shift (4 and 37 chains, RVT models added), flat timing and GDS
       check. The floorplan check stopped on the first RVT cell in the
       release run; with the RVT library added (3d9f473) it passed alone on
       the run's layouts.
   * - 16
     - Hold was floored at FF alone, while sign-off times hold in both modes
       at all three corners, and an RVT scan flop needs up to twice the hold
       time of an LVT one at SS. A floor of unchanged insertion and skew
       would reject every flop swap.
     - high
     - The stage times both modes at SS, TT and FF together and keeps a swap
       only where hold at each stays at or above release 1.3.1's. Insertion
       and skew may move by 1 ps. Cells at the ports and the ends of each
       chain keep their flavour.
     - Sign-off ``slack`` of both ``_low_leakage`` configurations, hold at
       SS, TT and FF in both modes: tile +21.0, +11.7, +5.71 ps, top
       +24.8, +17.2, +7.58 ps (release 1.3.1: +20.8, +11.6, +5.65 and
       +22.4, +13.3, +5.22). Flat hold +21.1 ps at SS and +5.7 ps at FF,
       insertion 576.1 ps and skew 68.3 ps as before.
   * - 17
     - The tile's model was already 1.97 ps optimistic on hold at
       ``scan_out`` against the 2 ps that integrators keep, and a swap in a
       port's cone changes the tile's side of each boundary net.
     - high
     - Port cells keep their flavour, and every port's required or arrival
       time is a floor of the stage, within the budget that the top's paths
       leave it.
     - Model accuracy on the recovered views, worst optimism +1.42 ps on
       setup (FF, ``scan_en``) and +1.98 ps on hold (FF, ``scan_out``),
       against 2 ps.
   * - 18
     - The plan sent the recovered tile to extra DRC draws because each
       flavour has its own implant layer.
     - low
     - RVT cells carry no threshold layer, and the deck's one threshold rule
       forbids LVT, SLVT and SRAM layers overlapping, so no extra draw is
       run.
     - Sign-off ``drc`` of both ``_low_leakage`` configurations, default
       draw (36 of the tile's 81 windows, 188 of the top's 936): no judged
       marker.
   * - 19
     - The slew floor of 0.29 ns was set without the 0.8 GHz grade's worst
       functional slew, which no record gave.
     - low
     - The floor is 0.29 ns or the released layout's own worst where that is
       higher, measured first by the stage.
     - The recovery stage's log: worst slew at SS 0.200 ns before and
       0.242 ns after in the tile (floor 0.29 ns), 0.305 and 0.304 ns in
       the top (floor its own 0.305 ns). Sign-off ``electrical`` passed at
       both levels.
