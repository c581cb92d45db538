Leakage recovery of the 0.8 GHz grade
=====================================

The 0.8 GHz grade was laid out almost entirely in LVT, with SLVT on the
wakeup-select loop, and its tile kept +110.6 ps of setup at SS. Its leakage at
SS (0.63 V, 100 C) was 0.44 mW a tile and 4.0 mW a cluster. Release 1.4 swaps
cells of the ECO's routed layouts (``scan_quiet``) to RVT, and SLVT cells to
RVT or LVT, of the same footprint, so that no cell moves and no wire changes.
The swap is a stage of its own, ``low_leakage`` (``flow/lib/low_leakage.tcl``),
run on the tile first and then on the top with the recovered tile's views.
Its layouts are the 0.8 GHz grade's released ones. The plan is in
``doc/specification.rst``, *Leakage recovery of the 0.8 GHz grade*.

Unless a line says otherwise, the figures come from the release run of
release 1.4 (``runs/release.rst``), whose layouts equal those of the
development build of commit 5db0af8 that the tries below ended with.

Leakage
-------

``tests/leakage_report.py`` reads a layout's DEF and sums each cell's leakage
from the kit's Liberty, using the state-independent ``leakage_power`` group,
which is the kit's average over the input states. Fill, taps and decap have
no Liberty cell and are counted apart with no leakage. Any other cell without
a leakage figure stops the script, which ``tests/cases/leakage_report/run.sh``
shows on such a DEF and on damaged ones. The cluster's total is its top plus
eight tiles. The sign-off step ``leakage-report`` writes the reports of both
grades into ``build/signoff/leakage/``. Figures in uW.

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - release 1.3.1
     - release 1.4
     - saved
   * - tile
     - SS
     - 436.5
     - 213.7
     - 51.0%
   * - tile
     - TT
     - 49.5
     - 25.4
     - 48.8%
   * - tile
     - FF
     - 28.2
     - 15.3
     - 45.5%
   * - top
     - SS
     - 492.5
     - 211.0
     - 57.2%
   * - top
     - TT
     - 53.9
     - 21.9
     - 59.3%
   * - cluster (top and 8 tiles)
     - SS
     - 3984.5
     - 1920.5
     - 51.8%
   * - cluster (top and 8 tiles)
     - TT
     - 450.2
     - 225.0
     - 50.0%
   * - cluster (top and 8 tiles)
     - FF
     - 255.4
     - 135.4
     - 47.0%

Cells and leakage at SS by flavour:

.. list-table::
   :header-rows: 1

   * - level
     - LVT cells
     - RVT cells
     - SLVT cells
     - LVT uW
     - RVT uW
     - SLVT uW
   * - tile, release 1.3.1
     - 26,263
     - 0
     - 248
     - 363.2
     - 0
     - 73.3
   * - tile, release 1.4
     - 7,161
     - 19,129
     - 221
     - 103.8
     - 38.1
     - 71.8
   * - top, release 1.3.1
     - 29,305
     - 0
     - 398
     - 445.5
     - 0
     - 47.0
   * - top, release 1.4
     - 10,989
     - 18,533
     - 181
     - 142.5
     - 44.9
     - 23.7

The 1.0 GHz grade is not recovered. Its leakage at SS is 615.2 uW a tile, of
which 301.1 uW in 3,092 SLVT cells, and 5,437.3 uW a cluster.

The tile's 221 SLVT cells, the loop's, now leak a third of the tile, and the
7,161 cells still in LVT most of the rest. Sign-off
reads leakage at TT, where the tile's power at virus load fell from 3.596 to
3.442 mW.

How the stage works
-------------------

The stage reads the ECO's database and extracted parasitics with the LVT,
SLVT and RVT libraries, and times both modes at SS, TT and FF together, six
scenes in one session. Its floors come from a first session on the ECO's
layout (``reference.txt``), the top's on the views of the tile's ECO layout:

* setup at SS in each mode at least the lesser of the layout's own figure
  and 62.5 ps (5% of the period), and hold in each mode at each corner at
  least its own figure;
* slew at every pin at most 0.29 ns, or the layout's own worst where that is
  higher (the tile's was 0.200 ns, the top's 0.305 ns at SS);
* the latest required time at each input port and the latest arrival at each
  output port within 0.5 ps of their own, since the level above times these
  paths through the views. A tile's port may lose more, the slack that the
  top's paths through that pin keep over the top's floor, less 5 ps, as the
  top's reference gives it (the tightest are ``scan_in[2]`` with 7.5 ps and
  ``iss_credit`` with 9.7 ps).

Clock tree cells and clock gates, spare cells, ties, taps and fill, every cell
on a net of a port or of a tile pin, the first and last flop of each chain and
of each part of a chain between tiles, and the registers on the clock net of
the pin that the port budgets count from keep their flavour. The other cells
are tried in order of leakage saved at SS per picosecond of estimated delay
added (a quarter of each cell's own delay), in batches of 256. After each
batch the whole level is timed again. Where a floor is missed, the swaps on
the failing paths are undone, then those loading the failing paths' nets, then
those on the clock nets of their registers, until every floor holds. A miss
that none of these explains halves the batch. SLVT cells left over are tried
once more to LVT. The stage then checks every floor, the clock latency and
skew of each corner within 1 ps, and stops if one fails.

.. list-table::
   :header-rows: 1

   * - stage figures
     - tile before
     - tile after
     - top before
     - top after
   * - setup at SS, ps
     - 109.52
     - 62.51
     - 54.68
     - 54.68
   * - hold at SS / TT / FF, ps
     - 20.79 / 11.57 / 5.66
     - 20.99 / 11.68 / 5.75
     - 22.44 / 13.27 / 5.20
     - 24.97 / 17.25 / 7.57
   * - worst slew at SS, ps
     - 199.5
     - 242.0
     - 304.8
     - 304.1
   * - cells swapped
     -
     - 19,130
     -
     - 18,535
   * - timing runs
     -
     - 565
     -
     - 713

The tile's swaps were 17,101 logic cells and 2,002 flops from LVT to RVT, 26
SLVT cells to RVT and one to LVT. The top's were 14,641 logic cells and 3,677
flops to RVT, 215 SLVT cells to RVT and two to LVT. The list of each level is
``build/LEVEL/low_leakage/swaps.txt``.

Tries
-----

Each try was judged by the whole level's timing in the stage and, for the
tile, by the top's timing on the tile's new views.

.. list-table::
   :header-rows: 1

   * - try
     - tile saved at SS
     - result
   * - swaps under the scene floors alone, halving a batch on any miss
     - 62.8%
     - Rejected. The top on the recovered tile's views fell from +54.7 to
       +22.3 ps at SS before its own swaps, since the tile's port paths had
       spent the top's slack. A first run had also swapped the clock gates,
       whose clock pins the walk of the clock tree skipped, and moved the
       latest clock arrival by 3.3 ps. The walk now follows every input pin.
   * - plus every port's slack held, and cells within 30 ps of a port's worst
       path kept
     - 45.7%
     - Floors held, but slack at the ports moved with the register clock pin
       that the budgets count from, so the ports' required and arrival
       times became the floors, within 0.5 ps.
   * - ports allowed 10 ps, no cells kept for them
     - 46.0%
     - Floors held. A flat 10 ps is more than the top leaves two pins
       (``scan_in[2]`` 7.5 ps and ``iss_credit`` 9.7 ps, after a 5 ps
       margin) and far less than it leaves most.
   * - each tile pin's budget from the top's reference
     - 42.7%
     - Floors held, but each miss undid every swap on the 20 worst paths of
       a port, on the nets they load and on the clock nets of their
       registers, which took back far more than the miss.
   * - the same, undoing the swaps on the worst failing path of each port
       first, those loading its nets next and the clock nets last
     - 51.0%
     - Released. The top then held its floor of +54.68 ps and saved 57.2%.

Against release 1.3.1
---------------------

Sign-off figures of the release run, both modes, before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.3.1
     - tile 1.4
     - cluster 1.3.1
     - cluster 1.4
   * - setup at SS, ps (floor)
     - +110.6
     - +63.1 (62.5)
     - +55.3
     - +55.7 (55.3)
   * - hold at SS / TT / FF, ps
     - +20.8 / +11.6 / +5.65
     - +21.0 / +11.7 / +5.71
     - +22.4 / +13.3 / +5.22
     - +24.8 / +17.2 / +7.58
   * - clock latency, skew at SS, ps
     - 147.1, 23.7
     - 146.9, 23.5
     - 515.8, 45.3
     - 515.6, 45.5
   * - virus power at TT, mW
     - 3.596
     - 3.442
     - 34.63
     - 33.24
   * - cells swapped (``cells_resized``)
     -
     - 19,130
     -
     - 18,535

Flat timing with joined parasitics on the recovered layouts: insertion
576.1 ps and skew 68.3 ps at SS, as in release 1.3.1; worst setup at SS
+55.7 ps (+55.3 ps before), hold at SS +21.1 ps. The tile's model is at
most 1.42 ps optimistic on setup (FF, ``scan_en``) and 1.98 ps on hold (FF,
``scan_out``), against 1.97 ps before and the 2 ps that integrators keep.
