Integration of the vector issue cluster
=======================================

The cluster is delivered as one hard block, ``viq_cluster``, placed once for
each core. It takes micro-ops from rename and tags from the pipes and the load
unit on ``core_clk``, sends one segment a cycle to each of its eight execution
pipes, and is configured over the register ring on ``ring_clk``. The port list
and every rule seen at the ports are in *Interface of the vector issue
cluster*. These notes cover what the chip team needs to place and connect it.
Figures named as measured come from the final layouts of the release run
(commit 7fcc29a, ``runs/release.rst``). A
figure that rests on the abstract or on the timing model, not on the full
layout, is marked as an estimate.

Outline and pins
----------------

The block is 381.456 by 234.9 um (measured, final layout), with its origin at
the lower left corner. The pins face the logic they talk to.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - edge
     - pins
     - faces
   * - west, y from 91.5 to 142.7 um
     - dispatch, load tags, flush, register ring, ``ring_clk``, resets,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``: 792 pins, 459
       on M4 and 333 on M6
     - rename, load unit, ring
   * - west, y = 4.0 um
     - ``core_clk``, on M4
     - the core's clock spine beside the L2
   * - south
     - ``wb_*`` and ``iss_*`` of pipes 0 to 3, each pipe's pins along the span
       of its own tile: 612 pins on M5
     - pipes 0 to 3
   * - north
     - the same for pipes 4 to 7: 612 pins on M5
     - pipes 4 to 7
   * - east
     - none
     -

Pipe ``i`` is wired to tile ``i`` (``u_tile0`` to ``u_tile3`` from west to east
in the south row, ``u_tile4`` to ``u_tile7`` above them). Its issue link,
credit return and writeback tag all lie along the same 85 um of the block's
edge.

The block uses every layer up to M9. M8 and M9 carry only its power mesh, but
no chip signal may cross the block on any layer, and the abstract obstructs M1
to M9 over the whole outline.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - clock
     - period
     - notes
   * - ``core_clk``
     - 1.25 ns (0.8 GHz grade) or 1.0 ns (1.0 GHz grade), 10 ns in scan
       shift
     - Insertion from the pin to the registers, at the smallest input slew of
       the Liberty model, is 548 ps late and 470 ps early at SS, 411 ps at TT
       and 337 ps at FF for a rising edge (estimates from the 0.8 GHz model).
       The limit is 595 ps, and flat timing of the full netlists reads
       576.1 ps at SS in the 0.8 GHz grade and 588.3 ps in the 1.0 GHz
       grade.
   * - ``ring_clk``
     - 10 ns
     - Asynchronous to ``core_clk``, in any phase.

The cluster's port budgets count from the mean clock arrival at its own
registers. The chip's clock tree should therefore reach the cluster's
``core_clk`` pin earlier than the core's neighbouring registers by the
cluster's insertion, so that both sides of every port path clock together.

.. list-table::
   :header-rows: 1
   :widths: 18 40 21 21

   * - interface
     - ports
     - left to the chip, 0.8 GHz
     - left to the chip, 1.0 GHz
   * - dispatch
     - ``disp_valid``, ``disp_uop`` in, ``disp_ready`` out
     - 500 ps each way
     - 400 ps each way
   * - load tags
     - ``ld_valid``, ``ld_preg``
     - 625 ps
     - 500 ps
   * - flush
     - ``flush_valid``, ``flush_rob``
     - 560 ps
     - 448 ps
   * - writeback tags
     - ``wb_valid``, ``wb_preg``
     - 625 ps
     - 500 ps
   * - issue links
     - ``iss_valid``, ``iss_payload`` out, ``iss_credit`` in
     - 625 ps each way
     - 500 ps each way
   * - register ring
     - ``ring_in_*`` in, ``ring_out_*`` out
     - 4 ns of the ring period
     - 4 ns of the ring period

Minimum delays are 0 at every port, and the chip may change an input right
at the clock edge.

Resets and start-up
-------------------

``core_rst_n`` and ``ring_rst_n`` may be asserted at any time and in any
order, and each release passes through a synchronizer in its own domain. The
ring master must wait two ``ring_clk`` cycles after ``ring_rst_n`` rises before
its first request, since a request in those cycles is dropped.
Both clocks must run while a reset is asserted, because the tiles take a
synchronous reset. ``core_rst_n`` must last at least 32 ``core_clk``
cycles, and ``ring_rst_n`` at least 8 ``ring_clk`` cycles.

At power-up we suggest this order.

#. Start both clocks and assert both resets.
#. After at least 32 core and 8 ring cycles, release ``ring_rst_n``.
#. If a pipe has other than 4 buffer slots, write ``ISSUE_CREDITS`` over the
   ring now. The ring node holds the write until its readback from the core
   side has completed, and answers it once the core side has taken the new
   configuration. Both happen after the next step, so the ring master must
   not wait for that answer before the core reset is released.
#. Release ``core_rst_n``. The ring node first completes its readback from
   the core side, then pushes the configuration, and the core side keeps
   ``disp_ready`` at 0 until that push has arrived, about seven ring cycles
   after the release.
#. Write ``TILE_ENABLE`` and ``DISPATCH_LIMIT`` if they differ from their
   reset values (every tile enabled, four micro-ops a cycle).

Rename simply follows ``disp_ready``. Dispatch starts with whatever
configuration the ring node holds when the core side asks for it. The ring
takes one request at a time, so only one write can be made before the release,
and it should be the credits, since too many credits overflow a pipe while
the other two registers only limit dispatch.

At run time a core reset alone keeps the ring node's configuration, which is
sent to the core side again. With the ring idle, the push is already waiting
when the core side leaves reset, and dispatch resumes a few core cycles later
with the last values written. A ring reset alone leaves the core running on
its configuration. The ring node then reads the configuration back, and
requests made before that readback completes are answered after it.

Flush and issue links
---------------------

A flush in cycle ``F`` removes every micro-op accepted in ``F`` or earlier
whose ROB tag is strictly younger than ``flush_rob``. The cluster stops
selecting those micro-ops two cycles later. Segments of removed micro-ops
can still appear on ``iss_*`` in ``F + 1`` and ``F + 2``, and none appears
from ``F + 3`` on. Each pipe must drop such segments by ROB tag, with the same
wrap-bit comparison as the cluster, send no writeback tag for them, and return
the credit for their buffer slot as usual. Flushes in consecutive cycles each
have their own window.

Each pipe starts with ``ISSUE_CREDITS`` credits for its link, and returns one
by holding ``iss_credit[i]`` at 1 for a cycle whenever a buffer slot frees.
Set each link's credits to the buffer slots at that pipe's input (at most 15).
If a pipe returns a credit ``r`` cycles after the segment appeared on
``iss_*``, the tile can issue every cycle only with at least ``r + 2``
credits. A change made at run time takes effect as a difference, and a lower
value holds back new segments until enough credits have returned.

Tags may arrive in any cycle, including one for a register that is already
ready. Entry credits stay inside the cluster, and rename sees them only
through ``disp_ready``.

Scan and test
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - chains
     - clock
     - length (measured)
     - runs through
   * - 0 to 31
     - ``core_clk``
     - 819 each
     - tile ``i`` holds chains ``4*i`` to ``4*i+3``
   * - 32 to 34
     - ``core_clk``
     - 1,136 each
     - the top's registers
   * - 35
     - ``core_clk``
     - 1,133
     - the top's registers
   * - 36
     - ``ring_clk``
     - 140
     - the ring node

Chain ``k`` shifts from ``scan_in[k]`` to ``scan_out[k]``. The scan flops
(SDFH) have only an inverted output, so every flop passes the complement of
what it holds. With the 819 flops of a tile chain, ``scan_out`` gives the
complement of the bit shifted in 819 cycles earlier, and on chains 32 to 36 it
gives the bit itself. The chain file of the hand-off lists every flop in
order with the polarity in which it holds the shifted bit. In
shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at up to
100 MHz, with 4 ns of the 10 ns period left to the chip at each scan port.
For capture, ``scan_en`` goes to 0 while ``test_mode`` stays at 1, which keeps
the reset synchronizers bypassed and lets the tester control the reset pins
directly. In functional operation both must be driven to 0, since the cluster
has no pull on them.

From release 1.2, while ``scan_en`` is 1 the cluster holds every
``iss_valid``, every ``disp_ready`` bit and ``ring_out_valid`` at 0, so the
pipes, rename and the ring master see no transfer while the chains shift
(``doc/interface.rst``, *Scan*). The gating is combinational from
``scan_en``, which therefore reaches these outputs in the same cycle; the
tile's timing model has an arc from ``scan_en`` to ``iss_valid``, and the
chip's functional mode holds ``scan_en`` at 0. After a test, a core reset
(and a ring reset for the ring side) comes before traffic resumes.

No chain mixes clocks and the cluster has no lockup latches at its ports. If
the chip joins chain 36 to a ``core_clk`` chain, or joins the cluster's chains
to another block's, it must add a lockup latch at the join.

Power
-----

The cluster has one supply pair, ``VDD`` and ``VSS``, connected only through
bumps. Its supply pins are the M9 straps of its mesh: vertical, 1.6 um wide,
each net every 10 um, VDD and VSS 5 um apart, from y = 0.53 to 234.37 um.
Below them M8 runs across in the same way, M7 joins the tiles' M6 straps, and
the spine's cells take their rails from M1 and M2. M8 and M9 carry power only.

The bumps lie on a 50 um array centred on the block's centre (190.728,
117.45 um), VDD and VSS alternating in a checkerboard. On this outline that is
7 columns by 5 rows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bumps
     - place
   * - columns
     - x = 40.728, 90.728, 140.728, 190.728, 240.728, 290.728 and 340.728 um
   * - rows
     - y = 17.45, 67.45, 117.45, 167.45 and 217.45 um
   * - VDD, 17 bumps
     - where the column and row numbers, counted from 0 at the lower left,
       add up to an odd number, the centre bump included
   * - VSS, 18 bumps
     - the others, the four corners included

The chip must place the block so that these sites fall on its own bump grid.
Each bump feeds the mesh at 10 points, five along each of the two M9 straps of
its own net under its 16 um pad. ``signoff/viq_cluster.toml`` lists the 170
VDD and 180 VSS points under ``[power]``, in block coordinates, and sign-off
takes the drop from them.

The cluster's static drop limit is 3% of the supply at 1.25 times power-virus
power, counted from the bumps, of which 1.8% is the top's and 0.6% each
tile's. The package and the bumps themselves are outside it. The virus power
comes from sign-off, and the README records it.

Power-virus IR drop
-------------------

Sign-off solves the static drop of each rail at the power of the testbench's
power-virus run (``+test=virus``: every queue full, every wakeup port carrying
a new tag each cycle and every tile issuing), averaged over 773 to 13,273 ns
at TT in functional mode. Each level is solved alone, the tile from its M6
pins and the top from the bump feed points with each tile drawing the power
of its own run, so the two drops add.

.. list-table::
   :header-rows: 1

   * - rail
     - tile (3.65 mW)
     - top (35.16 mW with the tiles)
     - sum at virus power
     - at 1.25 times (limit 3%)
   * - VDD
     - 0.092%
     - 0.425%
     - 0.517%
     - 0.65%
   * - VSS
     - 0.091%
     - 0.356%
     - 0.447%
     - 0.56%

The sum adds each level's worst drop wherever it lies, which no one cell
sees. The top's worst VDD drop is at the west end of the spine, the part of
the die farthest from the VDD bumps, and its worst VSS node is tile 0's. The
analysis is static. Dynamic drop, current density, glitch power, scan-shift
activity and the package and bumps are not covered. The record of the
analysis, with drop maps before and after the hot-spot fixes, is
``runs/power_virus_ir.rst``.

Hand-off views
--------------

``make handoff`` brings both levels' layouts up to date and writes every view
into ``build/handoff/viq_cluster/`` and ``build/handoff/viq_tile/``. These are
the 0.8 GHz grade's, written from the layouts after the leakage recovery,
whose cells include RVT besides LVT and SLVT. The release run writes the 1.0 GHz grade's views from its
final layouts into ``build/handoff_1ghz/`` in the same form (``make
release-views-build GRADE=1ghz RELEASE_LAYOUT=final``), and checks that the
abstracts of the two grades agree in size and in every pin's shapes
(``tests/lef_compare.py``), so that either drops into the same place. The tile's
views are needed with the cluster's wherever the tiles are seen from inside,
in flat timing or in a full netlist. ``make handoff-cluster`` and
``make handoff-tile`` build one level, and ``handoff-sdc``, ``handoff-lib``,
``handoff-spef``, ``handoff-lef``, ``handoff-netlist`` and ``handoff-gds`` one
kind of view from the layouts as they stand. Each level's ``work/`` folder
keeps the logs and the checks of the views.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``viq_cluster.gds``
     - the cluster merged with the tile's GDS in all eight places, with every
       cell of both layouts, filler and decap cells included
   * - ``LEVEL.lef``
     - the abstract: outline, signal pins on their layers, ``VDD`` and ``VSS``
       on their straps, and an obstruction over the whole outline on every
       metal that the level uses
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models in the functional mode at SS (0.63 V, 100 C), TT
       (0.7 V, 25 C) and FF (0.77 V, 0 C)
   * - ``LEVEL.v``
     - the scan-inserted netlist as routed, without tap, filler and decap
       cells
   * - ``LEVEL_chains.txt``
     - every scan chain from its scan input through each flop in order to
       its scan output, traced through the routed nets
   * - ``LEVEL.spef``
     - parasitics of the released layout, the external extractor's file that
       the routed stages, the timing models and sign-off read
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as plain SDC commands

GDS
~~~

The rows of both levels are filled. The tile's carry 121,679 filler cells and
the cluster's 21,562 filler and 85,835 decap cells. The GDS check counts the
instances of every cell in the top and in the tile against their DEFs. The
ASAP7 kit gives no metal density rules, in its design rule manual or in the
flow's platform, so the GDS carries no metal fill. A chip that needs density
fill must add it over the block with its own rules.

Abstract
~~~~~~~~

The cluster's abstract obstructs M1 to M9 and the tile's M1 to M6, each over
the whole outline, so the router sees no space inside either block. Cut
layers are not obstructed, since every metal around them is. The cluster's
signal pins are on M4, M5 and M6 at the die edge and its supply pins on M9.
The tile's signal pins are all on M5, 458 on its spine edge and 145 on its
outer edge, and its supply pins are its M6 straps, which the cluster's M7
straps pick up. The tile's edges are named as in its own abstract, which the
cluster's north row places mirrored (MX).

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own, since with several
corners loaded the fast model took the slow clock-to-output and hid hold
misses at the top. Every session reads the level's ``LEVEL.spef``, the
external extractor's file that sign-off times. A model holds setup and hold checks at every input against
``core_clk`` or ``ring_clk``, clock-to-output arcs, the clock pins' insertion
(``min_clock_tree_path`` and ``max_clock_tree_path``), minimum period and
pulse width, and pin capacitances. The cluster's models take the tiles'
arcs from the tile's own models of the same corner.

The setup, hold, period and pulse-width checks carry sign-off's derates of
5% (0.95 early, 1.05 late). Each of these checks holds the block's own clock
tree and first stages, which the chip's derates cannot reach, because a timer
derates delays and not checks. The insertion and the clock-to-output arcs are
written underated, and the chip's derates apply to the clock-to-output arcs as
to any cell delay.

The models leave out:

- input drivers, since a driver on the clock port would count into every arc;
  the chip's own drivers count at the top,
- the scan shift mode: ``scan_en`` and ``test_mode`` are held at 0, and have
  no arcs,
- exceptions with ``-to``, the bounds of the clock crossings inside the
  cluster, which the model's arcs need not carry,
- the asynchronous clear from the reset pins to ``disp_ready``, ``iss_valid``
  and ``ring_out_valid``.

Every figure read from a model is an estimate. Flat timing with the netlists
and parasitics of both levels, as the project's own check does, is the
reference.

The delivered tile models (``viq_tile_CORNER.lib``) were compared with flat
timing on every path across a tile's boundary inside the cluster, by port
group, in the functional mode at each corner, and so were the views that the
cluster's sign-off reads, in both modes (*Accuracy of the tile's timing
model*, ``runs/model_accuracy.rst``). Flat timing there reads the joined
boundary nets described under *Parasitics* below
(``runs/flat_timing_stitch.rst``). The optimism is the model's slack minus
flat slack.

In the release run of release 1.5 the delivered 0.8 GHz models read at most
+0.81, +1.11 and +1.30 ps on setup and +1.12, +1.30 and +1.40 ps on hold at
SS, TT and FF, in the functional mode. The views read at most +0.87, +1.11
and +1.39 ps on setup and +1.27, +1.60 and +1.41 ps on hold at 0.8 GHz, and
+0.61, +0.83 and +1.08 ps and +1.24, +0.80 and +1.05 ps at 1.0 GHz, in both
modes. The delivered 1.0 GHz models, compared alone on that run's layouts,
read at most +1.06, +0.83 and +1.08 ps on setup and +0.62, +0.80 and
+1.05 ps on hold (``runs/release.rst``, *Release 1.5*).

It comes from the tile's side of each boundary net, which the model holds as a
pin capacitance. An integrator must keep 2 ps of setup and 2 ps of hold, the
worst difference rounded up, beyond what a model gives on every path that
starts or ends at a tile's port, at every corner, with the models of either
grade. The margin was measured on the delivered models in the functional
mode, which is all that they hold, and on the views in the scan shift mode. Until the boundary nets
were joined, flat timing left out the top's part of every net that a tile
drives and read hold at ``free_count`` up to 7.5 ps worse, and these notes
asked for 8 ps of hold. The cluster's models
take the tiles' arcs, so the same margins apply at the cluster's ports whose
paths reach a tile directly: ``scan_in`` and ``scan_out`` of chains 0 to 31,
``iss_credit``, ``iss_valid`` and ``iss_payload``. On some groups a model
is pessimistic instead, by up to 15 ps on ``wr0_*`` hold at SS (same record,
section *What remains*). Models
written before commit 5e32442, those of release 1.0 among them, left the
derates out of the checks and read setup up to 41 ps and hold up to 15 ps
better than flat timing.

Netlist and chains
~~~~~~~~~~~~~~~~~~

``viq_cluster.v`` holds the top with eight instances of ``viq_tile``, whose
module is ``viq_tile.v``. Register names are the synthesized ones, such as
``u_dispatch.g_capture[3].uop_q[107]$_DFF_P_``, written as escaped
identifiers.

A chain file has a line for each chain, then one line for each flop. For
example::

  chain 36 scan_in[36] scan_out[36] clock ring_clk flops 140 inverted 0
    1 u_ring.req_addr[4]$_SDFFE_PP0P_ SDFHx4_ASAP7_75t_L 0

The chain's last figure is 1 where ``scan_out`` gives the complement of the
bit shifted in at ``scan_in``, and a flop's is 1 where the flop holds that
complement. The cluster's chains 0 to 31 list the tiles' flops under the tile
instance, such as ``u_tile1/flush_rob_q[3]$_DFF_P_``. The trace follows the
routed nets through buffers and inverters, and fails unless every scan flop
of the layout is on exactly one chain and each chain has one clock.

Parasitics
~~~~~~~~~~

The kit's extraction rules hold a single RC corner, so one SPEF file of a
level serves every corner. The process corner is in the cell libraries.

For flat timing, a net that crosses a tile's edge has one part in each level's
SPEF, and OpenSTA keeps only the tile's part of a net that a tile drives. Join
the two parts first with ``tests/spef_stitch.py``, which writes the cluster's
SPEF with every such net whole and the tile's SPEF without them. Then read the
former on the top and the latter with ``read_spef -path u_tileN`` once for each
tile, as ``make flat-timing-cluster`` does (``runs/flat_timing_stitch.rst``).

Constraints
~~~~~~~~~~~

``func`` holds ``scan_en`` and ``test_mode`` at 0. ``shift`` runs both clocks
at 10 ns with ``scan_en`` and ``test_mode`` at 1. Every port budget counts from the register nearest
the mean clock arrival, which the file names with ``-reference_pin``, so the
file must be read on this netlist with its clock tree propagated. It was
chosen with all three corners loaded, as the register nearest the mean at
each of them. Sign-off, with one corner at a time, may take another register,
and the port budgets then move by a fraction of a picosecond (about 0.2 ps in
the tile's functional mode). Each file is checked to read alone into a fresh timing
session of the final layout and give the same worst setup and hold slack, per
clock and corner, as the project's own SDC.

In shift mode a clock gate's test enable is held at 1, and OpenSTA then takes
the gate's conditional arcs, which pass no rising edge, so the registers
behind the gates go untimed. The project's flat timing holds the scan flops'
``SE`` pins at 1 instead of the port.

Sign-off status
---------------

Both levels of both grades pass the sign-off command in the release run of
release 1.4, and the project's own checks pass on them (README,
``runs/release.rst``); the pending list is empty. The 1.0 GHz top's worst slew
at SS is 0.317 ns against 0.32 ns, at a functional pin, and its scan enable
tree's 0.240 ns (``runs/scan_enable_tree.rst``). Every window of the 1.0 GHz tile has been through
the DRC deck in at least one draw (``runs/drc_sampling.rst``). The rest of
this section describes the 0.8 GHz grade's layouts.

Note that sign-off's DRC check runs the kit's deck on a sample of 10 um
windows, not on the whole die: the release run checked 36 of the tile's 81
windows and 188 of the cluster's 936. Two more draws on each release layout
found no marker either, and the three draws together have checked 63 of the
tile's windows (78%) and 332 of the cluster's (35%), among them 167 of the 288
windows outside the tiles (``runs/drc_sampling.rst``). The rest of each die
has not been run through the deck. A chip-level DRC run over the placed block
covers it.
