Speed grade at 1.0 GHz
======================

The 1.0 GHz grade is release 1.2's function (the frozen RTL with
``eco/scan_quiet/rtl.patch``) synthesized and laid out at a core period of
1.0 ns, on the outline, pins, grid and tile places of the 0.8 GHz grade
(``doc/specification.rst``, *Speed grade at 1.0 GHz*). One flow builds both
grades: ``GRADE=1ghz`` picks ``flow/grades/1ghz.mk`` and ``1ghz.sdc`` and
writes to ``build/LEVEL_1ghz/``. This record covers the trial at placement,
the three things that had to change before the grade closed, and the area
and instances of the routed layouts against the 0.8 GHz grade. The sign-off
figures of the release run are in ``runs/release.rst``.

Unless a row says otherwise, the figures below are the flow's own, at SS
with 5% derate and 38 ps of uncertainty, from the development builds of
commits a100b1c to 03b359e. The trials were run in a scratch copy of the tree
with one setting changed by hand each, from the same synthesis unless the row
says so.

Trial at placement
------------------

The tile was synthesized at 1.0 ns and placed on the 0.8 GHz floorplan with
the 0.8 GHz flow settings. Port budgets came from the top's paths as at
0.8 GHz (``iss_credit`` 625 ps, ``iss_*`` out 600 ps, spine and scan ports
300 ps). ``tests/grade_report.tcl`` reads each port group's worst slack with
scan flops, clock gates, derate and uncertainty in, on estimated wires and an
ideal clock, and counts the loop's cells: those between the registers that
start and end the wakeup-select loop (ready bits, ready flag, local tag
bits, valid bits and the age matrix, 616 flops).

.. list-table::
   :header-rows: 1

   * - placed tile, SS
     - 0.8 GHz
     - 1.0 GHz
   * - spine inputs to registers
     - +141.6 ps
     - +64.7 ps
   * - ``iss_credit`` to ``u_select.credit_ok_q``
     - +82.3 ps
     - -1.5 ps
   * - registers to ``free_count``
     - +721.3 ps
     - +444.4 ps
   * - registers to ``iss_valid``, ``iss_payload``
     - +297.9 ps
     - +182.9 ps
   * - between registers (the loop's ``seg_ready_q``)
     - +106.8 ps
     - +45.8 ps
   * - cells of the loop, of them SLVT
     - 5,861, 189 (3.2%)
     - 5,898, 631 (10.7%)
   * - SLVT in the tile
     - 342 (1.4%)
     - 1,552 (6.2%)
   * - cell area without taps
     - 3,507.2 um2
     - 3,524.8 um2

The loop closes in the structure that the 0.8 GHz grade has, with about a
tenth of its cells in SLVT, far below the 20% that the tile plans for. No
RTL change was needed. ``iss_credit`` is the one group that missed, by
1.5 ps, and repair after the clock tree met it with threshold swaps and sizing
on its eleven levels.

The top was placed with the views of the routed 1.0 GHz tile. Both tops below
are the builds of commit ef3a229, with the 1.0 GHz top on the 0.8 GHz pin
shapes (see *Pins of the top* below). The placed top is timed before its clock
tree and its repair.

.. list-table::
   :header-rows: 1

   * - placed top, SS
     - 0.8 GHz
     - 1.0 GHz
   * - ``disp_*`` in; ``disp_ready`` out
     - +248.4 ps; +332.4 ps
     - +152.6 ps; +284.9 ps
   * - ``ld_*``, ``flush_*``, ``wb_*`` in
     - +393.7, +522.3, +127.7 ps
     - +250.0, +351.3, +140.2 ps
   * - ``iss_credit`` in; ``iss_valid``, ``iss_payload`` out
     - +240.7 ps; +51.9 ps
     - +143.8 ps; +86.4 ps
   * - registers to tiles; tiles to registers
     - +293.7 ps; +693.6 ps
     - +209.2 ps; +527.7 ps
   * - ``scan_in`` to tiles; tiles to ``scan_out``
     - +157.7 ps; -0.3 ps
     - +99.2 ps; +72.5 ps
   * - the ring node's count of issued segments
     - +41.2 ps
     - +191.5 ps
   * - between registers (``u_wakeup.tag_preg`` to the steering registers)
     - -99.3 ps
     - -40.5 ps

The 32-bit count of issued segments in the ring node, the 0.8 GHz top's worst
path, came out of synthesis at 1.0 ns as a faster adder and left the worst
paths. The path from the tag registers into the steering registers, mostly
spine wire, is the worst after placement in both grades, and the top's repair
after the clock tree and on global routes meets it.

Tile area
---------

The tile must route at 52%, within the floorplan check's half point, in the
0.8 GHz outline. The 0.8 GHz tile routes at 52.40% (3,708 um2 of cells and
taps), which leaves 7 um2. With the 0.8 GHz settings the 1.0 GHz tile routed
at 53.2%. The growth had three causes, each read from the repair logs and
from the area by kind:

* Setup repair on global routes started at +3 ps and sized up 1,302 cells
  to keep its margin, on paths that already met (+1.1% area).
* Synthesis at 1.0 ns upsized the paths from the spine inputs, which it
  estimated 88 ps short. The layout's port buffers meet those paths anyway
  (+64.7 ps at placement).
* Hold repair took BUFx2 and BUFx4 cells, where the kit's HB1xp67 gives more
  delay in less area (0.058 um2 against 0.073).

Each fix is a setting of the grade in ``flow/grades/1ghz.mk``, and the
0.8 GHz grade keeps its own. Runs that did not gain are listed too.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - tile setting, 1.0 GHz
     - routed area
     - utilization
     - setup, flow
   * - 0.8 GHz settings
     - 3,763 um2
     - 53.2%
     - +35.1 ps
   * - setup repair on global routes held to one footprint
     - no change
     -
     -
   * - setup repair on global routes by threshold swap alone
     - 3,718 um2
     - 52.5%
     - +21.2 ps
   * - the same, and power recovery before it
     - 3,724 um2
     - 52.6%
     - taken back by the repair
   * - the same, and only failing paths after the clock tree
     - 3,724 um2
     - 52.6%
     - -9.8 ps
   * - SLVT priced at 0.01 in synthesis
     - 3,734 um2 (route)
     - 52.8%
     -
   * - synthesis aimed at 1.1 ns, swaps alone on global routes
     - 3,729 um2
     - 52.7%
     - +16.8 ps
   * - synthesis aimed at 1.2 ns, swaps alone
     - 3,719 um2
     - 52.6%
     -
   * - synthesis at 1.1 ns, swaps alone, HB1xp67 for hold
     - 3,710 um2
     - 52.4%
     - +19.1 ps
   * - synthesis at 1.0 ns, swaps alone, HB1xp67 for hold
     - 3,705 um2
     - 52.4%
     - +16.6 ps
   * - the same, with the scan port budgets below
     - 3,730 um2
     - 52.7%
     - +17.5 ps
   * - the same, and repairs that give back slack beyond their target
     - 3,718 um2
     - 52.5%
     - +11.1 ps
   * - the same, at synthesis 1.1 ns (released)
     - 3,691 um2
     - 52.16%
     - +18.3 ps

Single runs moved by up to 15 um2 with settings that should not matter, so
no trial was judged on less. The released settings are the ones whose causes
were found in the logs, and they leave 24 um2 below the half point.

Scan ports at the top
---------------------

With the tile at 52.4% the top missed by 108 ps at ``scan_out[29]`` in
mode ``func``, and its setup repair on global routes added 14,864 buffers
(43,727 cells) without closing. Each scan port of the top is 40% of the
period outside the cluster, and the top carries it along the spine to the
west edge: 376 ps of buffered wire from tile 7. The 1.0 GHz tile had ended a
chain on ``tag_preg_q[23]``, whose output drives the tag bus (19 loads), so
the tile's model gave 428 ps from its clock pin to ``scan_out[1]``. The
tile's budget for scan ports was the spine's 300 ps, so the tile saw 348 ps
of slack and did nothing. Hold cells on ``scan_in`` took as much, and the
next run missed by 250 ps at ``u_tile3/scan_in[2]``.

The fix gives the tile's scan ports the budget that the top's path leaves:
400 ps outside the cluster, about 380 ps of spine wire and 20 ps of margin,
800 ps in all, which leaves 160 ps inside the tile (``flow/grades/1ghz.sdc``).
The 0.8 GHz grade keeps 300 ps, so its layouts do not change. With it the
top routed at +22.9 ps with 28,799 cells.

Pins of the top
---------------

The tile places its pins by name at even steps along its edges, so both
grades' tile abstracts came out equal. The top places its pins by edge
constraints, which follow the netlist, and the 1.0 GHz top's abstract moved
1,570 pin shapes against the 0.8 GHz one (``tests/lef_compare.py``). The
1.0 GHz floorplan now creates the exact signal pin shapes of the 0.8 GHz
grade's final DEF, listed in ``flow/viq_cluster/pins.txt`` by
``flow/viq_cluster/pin_list.py``. On those pins the top routed at +10.2 ps in
the flow with 29,173 cells. Its worst path is ``iss_credit[5]`` into tile 5,
whose port is two cells from the tile's pin.

Scan enable slew
----------------

In the release run the 1.0 GHz top failed sign-off's ``electrical`` check: 11
inputs of the scan enable tree's level-1 buffers over the 0.32 ns slew limit
at SS, the worst ``scan_enable_1_272436/A`` at 0.394 ns, and 10 at TT and FF,
in both modes. The flow's own repair saw them too. Its rounds on the
extracted wires went from 18 to 12 to 6 slew and capacitance violations and
stopped at the third::

  routed round 1: worst hold slack -25.5 ps, 18 slew and capacitance violations
  routed round 2: worst hold slack 3.5 ps, 12 slew and capacitance violations
  routed round 3: worst hold slack 3.5 ps, 6 slew and capacitance violations

The tree is built at placement from the ``scan_en`` port buffer, twelve loads
a buffer, and kept from repair (``dont_touch``), so that repair neither
removes nor rebuilds it. The limit repair upsizes the driver of each net over
its limit and skips such cells, so the tree's own nets stay as built. In the
0.8 GHz top the same tree met the limit; on the 0.8 GHz pin shapes the
1.0 GHz top's placement spreads the level-1 buffers further from their
drivers.

Three changes were tried in the development tree after the release run,
and none landed:

* Six rounds of the repair instead of three: rounds 4 to 6 changed nothing,
  and the layout came out byte for byte as before.
* BUFx16f instead of BUFx8 for all the tree's upper levels when the tree is
  built at placement: the placement changed, setup repair on global routes
  added some 5,000 cells (34,317, over the top's ceiling), and 21 violations
  were left after the third round.
* BUFx16f for the four buffers of levels 2 and 3 only, swapped in before
  global routing: the same inputs got worse, up to 0.382 ns, with 15
  violations left. The slew there comes from the wire to the level-1 buffers,
  which a stronger driver does not cure.

Each of the three changed the drive, not the wire. The tree's nets, read
level by level on the release layout with ``tests/scan_enable_report.tcl``
(SS, extracted wires), show where the wire comes from:

.. list-table::
   :header-rows: 1

   * - nets driven by
     - 0.8 GHz top: longest routed net, worst slew
     - 1.0 GHz top, release 1.3
     - 1.0 GHz top, buffers centred
   * - port buffer (to the level-3 buffer)
     - 74.0 um, 0.128 ns
     - 0.9 um, 0.014 ns
     - 114.9 um, 0.220 ns
   * - level 3 (3 level-2 buffers)
     - 131.6 um, 0.131 ns
     - 37.0 um, 0.031 ns
     - 220.1 um, 0.186 ns
   * - level 2 (33 level-1 buffers)
     - 241.6 um, 0.189 ns
     - 309.7 um, 0.394 ns
     - 275.9 um, 0.195 ns
   * - level 1 (394 leaves)
     - 145.9 um, 0.134 ns
     - 210.0 um, 0.247 ns
     - 176.2 um, 0.110 ns
   * - leaves (4,724 scan enables)
     - 142.1 um, 0.169 ns
     - 207.0 um, 0.303 ns
     - 145.1 um, 0.167 ns

In the 1.0 GHz top of release 1.3 the port buffer, the level-3 buffer and
the first level-2 buffer sat together at x = 61 to 63 um, 55 um in from the
``scan_en`` pin, and the other two level-2 buffers at x = 94 um; in the
0.8 GHz top those two sat at x = 192 um, in the middle of the die. The top's
upper nets run mostly on M6 and M7 in both grades already. The cause is where
the buffers stand. The tree is built at the loads' centroids on the first
placement, but its buffers are free in the timing-driven placement that
follows, and that placement counts wire length: for a driver anywhere inside
its loads' bounding box the length is the same, so the one net to its own
driver draws each buffer to the edge of that box nearest the root. A level-2
buffer at the west end of its loads then drove a 310 um wire whose far end,
at the level-1 buffers, saw 0.394 ns. The leaves drifted the same way, and one
leaf had taken 35 loads that the stray move had sent to it, 0.303 ns at SS.

The fourth try, which landed, centres the tree on its loads after the
timing-driven placement: ``scan_enable_centre`` (``flow/lib/scan.tcl``) puts
each buffer, from the leaves up, at the middle of its loads' bounding box,
and the top buffer at the middle of its loads and the port buffer. It runs
again after the stray move, since that changes the leaves' loads. The
1.0 GHz grade turns it on (``SCAN_ENABLE_CENTRE`` in ``flow/grades/1ghz.mk``);
the 0.8 GHz grade keeps its tree as released, 131 ps inside the limit. At
placement, on estimated wires, the worst input of the tree went from 0.674
to 0.182 ns. Routed, the level-2 nets' far ends fell from 0.394 to 0.195 ns;
the worst pin of the tree is now the level-3 buffer's input at the end of the
port buffer's 115 um net, 0.220 ns, 100 ps inside the limit.

The new placement left another net over the limit: a setup-repair buffer at
x = 108 um drove six loads 80 to 130 um east along the spine over a 158 um
wire, half of it on M2, 0.349 ns at SS. The limit repair on extracted wires
upsized its driver a size a round, which does not cure a wire: a BUFx24 would
still have left 0.305 ns. The repair now tries the largest cell of the
driver's function first; where that leaves a load above nine tenths of the
limit, it keeps the driver and puts a buffer halfway between the driver and
its loads' middle to take the loads (``upsize_limit_drivers`` in
``flow/lib/stage.tcl``). It did so at the second round, and the third round
found no net over a limit. In the 0.8 GHz top the one driver that the repair
upsized is sized as before, and the four 0.8 GHz DEFs and the 1.0 GHz tile's
rebuilt with both changes equal those of release 1.3 byte for byte. The
1.0 GHz top now routes at +9.6 ps in the flow with 29,144 cells (+10.2 ps and
29,173 before), and sign-off reads +12.4 ps of setup at SS and +4.6 ps of hold
at FF (release 1.3: +19.0 and +4.9 ps; ``runs/release.rst``).

Routed layouts against the 0.8 GHz grade
----------------------------------------

.. image:: ../doc/images/viq_cluster_1ghz.png
   :width: 640
   :alt: Routed 1.0 GHz cluster, the same floorplan as the 0.8 GHz one, M2 to M7


The grade report of release 1.3.1's release run (``build/signoff/grade_report/``,
run of commit 5df4686) reads both grades' routed layouts on their extracted
wires at SS, in one-corner sessions of ``tests/grade_report.tcl``. Sign-off's
own figures are in ``runs/release.rst``. At the top the report reads the
tile's timing model, so the ``iss_credit`` group there is the model's figure,
which flat timing reads better (+219 ps at FF and +28.6 ps at SS, the flat
worst path).

.. list-table::
   :header-rows: 1

   * - routed tile, SS
     - 0.8 GHz
     - 1.0 GHz
   * - spine inputs to registers
     - +114.5 ps
     - +51.0 ps
   * - ``iss_credit`` to ``u_select.credit_ok_q``
     - +109.3 ps
     - +24.2 ps
   * - registers to ``free_count``; to ``iss_valid``, ``iss_payload``
     - +708.5 ps; +277.7 ps
     - +418.8 ps; +145.1 ps
   * - between registers (the loop's ``seg_ready_q``)
     - +109.5 ps
     - +42.8 ps
   * - cells of the loop, of them SLVT
     - 5,796, 55 (0.9%)
     - 5,697, 859 (15.1%)

.. list-table::
   :header-rows: 1

   * - routed top, SS
     - 0.8 GHz (ECO)
     - 1.0 GHz
   * - ``disp_*`` in; ``disp_ready`` out
     - +176.4 ps; +234.4 ps
     - +97.8 ps; +240.2 ps
   * - ``ld_*``, ``flush_*``, ``wb_*`` in
     - +312.8, +368.4, +83.6 ps
     - +182.0, +250.8, +124.5 ps
   * - ``iss_credit`` in (model); ``iss_valid``, ``iss_payload`` out
     - +96.7 ps; +75.0 ps
     - +9.6 ps; +73.9 ps
   * - registers to tiles; tiles to registers
     - +234.8 ps; +738.6 ps
     - +150.0 ps; +590.3 ps
   * - ``scan_in`` to tiles; tiles to ``scan_out``
     - +94.4 ps; +72.0 ps
     - +83.2 ps; +92.5 ps
   * - the ring node's count of issued segments
     - +54.7 ps
     - +239.8 ps
   * - between registers, worst
     - +54.7 ps (the count)
     - +37.2 ps (steering register)

Cell area and instances by kind, without taps and fill, in each tile and in
the top (tiles not counted):

.. list-table::
   :header-rows: 1

   * - kind
     - tile, 0.8 GHz
     - tile, 1.0 GHz
     - top, 0.8 GHz
     - top, 1.0 GHz
   * - flops
     - 3,276, 1,196.3 um2
     - 3,276, 1,196.6 um2
     - 4,694, 1,715.8 um2
     - 4,694, 1,716.8 um2
   * - clock gates
     - 17, 7.0 um2
     - 17, 5.8 um2
     - 24, 6.3 um2
     - 24, 6.3 um2
   * - clock tree
     - 149, 34.4 um2
     - 155, 41.5 um2
     - 503, 79.6 um2
     - 483, 78.4 um2
   * - hold buffers
     - 1,715, 134.4 um2
     - 1,765, 106.0 um2
     - 1,842, 143.9 um2
     - 1,208, 96.9 um2
   * - scan enable tree
     - 301, 32.6 um2
     - 301, 32.6 um2
     - 431, 46.7 um2
     - 431, 46.7 um2
   * - port buffers
     - 601, 47.3 um2
     - 601, 47.5 um2
     - 1,967, 144.3 um2
     - 1,966, 144.6 um2
   * - repeaters and repair buffers
     - 1,658, 151.5 um2
     - 1,895, 152.8 um2
     - 5,226, 503.7 um2
     - 5,268, 493.6 um2
   * - spare cells
     - 101, 8.7 um2
     - 101, 8.7 um2
     - 338, 29.6 um2
     - 338, 29.6 um2
   * - other logic
     - 18,693, 2,064.2 um2
     - 18,865, 2,066.9 um2
     - 14,678, 1,475.9 um2
     - 14,796, 1,490.3 um2
   * - total
     - 26,511, 3,676.3 um2
     - 26,976, 3,658.6 um2
     - 29,703, 4,145.8 um2
     - 29,208, 4,103.2 um2
   * - SLVT
     - 248
     - 3,092 (11.5%)
     - 398
     - 820

The 1.0 GHz tile holds 465 more instances in 17.7 um2 less area: more and
smaller hold cells, and threshold swaps in place of larger cells. With the
eight tiles the 1.0 GHz top holds 29,216 instances against 29,711 at 0.8 GHz,
under its ceiling of 30,000, with 634 fewer hold buffers and 42 more
repeaters than the 0.8 GHz top.

What was not done
-----------------

The top's drop was not measured without its channel straps at 1.0 GHz, since
they belong to the grid that both grades share. The tile's was, at 1.0 GHz
power (``runs/power_virus_ir.rst``, *Speed grade at 1.0 GHz*). The flow's own
figures and those of ``tests/grade_report.tcl`` at the top come from
one-corner sessions and the tile's model, and differ from sign-off's by up to
a few picoseconds; the sign-off figures stand.
