Scan enable tree
================

``scan_en`` drives every scan flop's SE pin and every clock gate's test
enable: 4,714 pins at the top and eight tile pins, and 3,293 pins in each
tile. Until commit 8bc63af its fan-out was whatever repair made of it at the
functional period: 259 repair buffers and 21 hold buffers at the top, built
against 1.25 ns because the layout left ``scan_en`` free in functional mode
(``runs/mode_constraints.rst``).

The flow now plans the tree by location ahead of timing-driven placement
(``scan_enable_tree`` in ``flow/lib/scan.tcl``). The loads are split along the
wider side of their spread into groups of 12, each behind a BUFx4 at its
centre, and the buffers are grouped the same way, with BUFx8 cells, until one
buffer drives them all from the port buffer at the west edge. Functional mode
holds ``scan_en`` at 0, so the tree's nets are kept from functional repair.
The shift stage times and repairs it at 10 ns.

.. list-table::
   :header-rows: 1

   * - level
     - loads
     - leaf BUFx4
     - upper BUFx8
     - levels
   * - cluster (commit 4cf7428)
     - 4,722
     - 394
     - 33, 3, 1
     - 4
   * - tile (commit 09dc862)
     - 3,293
     - 275
     - 23, 2, 1
     - 4

In shift mode at SS the port reaches the pin of ``u_tile7``, at the far end,
495 ps after its input delay. The worst setup slack at a tile pin is +4.93 ns
(``u_tile5``), and the clock gates' test
enables have at least +194 ps of hold at FF (layout of commit 4cf7428, shift
session of the final stage). Sign-off's shift mode holds ``scan_en`` at 1 and
does not time the tree; its electrical checks cover the tree's slew and load,
and passed at both levels.

Tree by level and grade
-----------------------

``tests/scan_enable_report.tcl`` reads a routed layout's tree level by level
at SS on its extracted wires: the nets that each level's buffers drive, the
longest of them as routed, and the worst slew at their loads against the
cells' 0.32 ns limit. The sign-off run writes it for each level and grade
(``make signoff``, step ``grade-report``, ``build/signoff/grade_report/``).
Figures from the release run of release 1.3.1 (``runs/release.rst``); the
0.8 GHz grade's are on the ECO's layouts. Level ``port`` is the net from the
port (the top's port buffer) to the tree's top buffer; level 0 holds the
leaves, whose loads are the scan enables.

.. list-table::
   :header-rows: 1

   * - nets driven by
     - tile, 0.8 GHz
     - top, 0.8 GHz
     - tile, 1.0 GHz
     - top, 1.0 GHz
   * - port
     - pin; 7.7 um; 0.014 ns (+306 ps)
     - BUFx2; 74.0 um; 0.128 ns (+192 ps)
     - pin; 36.9 um; 0.042 ns (+278 ps)
     - BUFx2; 114.9 um; 0.220 ns (+100 ps)
   * - level 3
     - 1 BUFx8; 11.1 um; 0.014 ns (+306 ps)
     - 1 BUFx8; 131.6 um; 0.131 ns (+189 ps)
     - 1 BUFx8; 16.3 um; 0.017 ns (+304 ps)
     - 1 BUFx8; 220.1 um; 0.186 ns (+134 ps)
   * - level 2
     - 2 BUFx8; 154.6 um; 0.170 ns (+150 ps)
     - 3 BUFx8; 241.6 um; 0.189 ns (+131 ps)
     - 2 BUFx8; 129.2 um; 0.127 ns (+193 ps)
     - 3 BUFx8; 275.9 um; 0.195 ns (+126 ps)
   * - level 1
     - 23 BUFx8; 51.8 um; 0.041 ns (+279 ps)
     - 33 BUFx8; 145.9 um; 0.134 ns (+186 ps)
     - 23 BUFx8; 55.9 um; 0.055 ns (+266 ps)
     - 33 BUFx8; 176.2 um; 0.110 ns (+210 ps)
   * - leaves
     - 275 BUFx4; 68.7 um; 0.084 ns (+236 ps)
     - 394 BUFx4; 142.1 um; 0.169 ns (+151 ps)
     - 275 BUFx4; 94.3 um; 0.124 ns (+196 ps)
     - 394 BUFx4; 145.1 um; 0.167 ns (+153 ps)
   * - worst
     - 0.170 ns (+150 ps)
     - 0.189 ns (+131 ps)
     - 0.127 ns (+193 ps)
     - 0.220 ns (+100 ps)

Each cell gives the buffers of the level, its longest routed net and the
worst slew at SS at that level's loads, with the margin to 0.32 ns. The
1.0 GHz top centres the tree's buffers on their loads after timing-driven
placement (``SCAN_ENABLE_CENTRE``); release 1.3's top, without it, had
0.394 ns at the level-2 nets' far ends (``runs/speed_grade.rst``, *Scan
enable slew*). In the 1.0 GHz top of release 1.3.1 three leaves drive
nothing, since every load they were planned for sat more than 40 um away
after placement and moved to a nearer leaf. From commit b8e68b7 on, the
placement removes such a leaf, which leaves that top with 391
(``no_load_cells.rst``). The tile trees are those of release 1.3.
