Static drop under the power virus
=================================

The tile draws its supply from the M6 pins that the top's M7 straps land on,
and the top from its bumps down the M9 and M8 mesh to those pins, so the
drops of the two levels add. The specification allows 3% at 1.25 times the
virus power, which is 2.4% at the virus power itself, of which 0.6% is the
tile's and 1.8% the top's. Sign-off's ``ir`` check solves the static drop of
each rail at the power of its ``power`` check, so every figure here comes
from ``signoff run signoff/LEVEL.toml --only power,ir`` on the level's final
layout, with ``-j 4`` and an ``--out`` folder of its own.

The activity is the testbench's ``+test=virus`` run on the final netlist,
in which all queues are full, every wakeup port carries a new tag each cycle
and every tile issues. Sign-off counts it over the window from
``virus_start_ns`` to ``virus_end_ns``, 773 to 13,273 ns of the 13,719 ns run (10,000 cycles at
1.25 ns), at TT in mode ``func``. At the top each tile counts with the power
of its own run on the same GDS. A tile run with ``--only power,ir`` reads no
GDS, so the cluster would not find its power, and the tile runs below take
``lvs`` as well, which does.

The before and after runs below were built on the flow of commit 281e181,
the one that made the layouts of 8bc63af, with each fix added in turn. The
fixes landed as commits 469618a (the strap setting), b1acb1c (the clock
buffer padding) and 9cb37f8 (the channel straps), and the map script as
72da8c1. The section on the released layouts gives the drop of the layouts
that the closed flow builds with all of them.

Before
------

The tile was rebuilt without its compare-array straps, with the strap step
made a setting (commit 469618a)::

  make -f tools/flow.mk LEVEL=viq_tile PDN_COMPARE_STRAPS=0 final gds

It was built in a tree of its own and copied into ``build/`` once the
cluster's before run was done, since that run needed the strapped tile's GDS.
The clock tree is as the tree builder placed it. The cluster's before is its
layout of commit 8bc63af.

.. image:: images/ir_tile_before.png
   :width: 640
   :alt: Tile drop map on the plain grid, worst at the tag buffers in the north-west

The plain tile grid peaks in the north band, under the pins of the tags and
the write ports, which is where the wakeup compare array lies. The worst
cells are repair buffers at (24.9, 81.3), ``rebuffer769`` with 20 loads among
them, with 37 other repair buffers and 26 port buffers of the first write
port within 3 um. A second spot lies under the east tags near (58, 73). Clock buffers make the spots in the south
half, the worst being ``clkbuf_leaf_0_core_clk`` at (31.2, 36.5) with
1.33 mV.

.. image:: images/ir_cluster_before.png
   :width: 640
   :alt: Cluster drop map before, worst in the channel between the two western tile columns

The numbers on the tiles are the one voltage that sign-off gives each tile
at the top. The cluster's worst VDD cell is a hold buffer at (94.7, 78.6) in
the channel between the two western tile columns, 3.29 mV, with 73 hold
buffers within 5 um. The tiles' 1 um halo leaves that channel a single M5
pair, at x = 98.6 um, so cells on the channel's west side draw through about
4 um of M2 rail. The worst VSS cell is a clock spine buffer where that
channel meets the spine.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - level
     - map
     - fix
     - commit
   * - tile
     - north band under the tags
     - the extra M5 pairs over the compare array, which stay on by default
       (``PDN_COMPARE_STRAPS = 1``)
     - 469618a
   * - tile
     - clock buffers, the worst cells once the straps are in
     - 16 sites of placement padding a side on every clock buffer, set next
       to ``clock_tree_synthesis`` and applied by the legalization after
       timing repair
     - b1acb1c
   * - cluster
     - the channel between tile columns
     - one more M5 pair at half pitch nearest the middle of each of the three
       channels
     - 9cb37f8

The tile was rebuilt with ``make -f tools/flow.mk LEVEL=viq_tile final gds
views`` and the cluster on those views with ``make -f tools/flow.mk
LEVEL=viq_cluster final gds``. The cluster's M8 and M9 did not change, and
``flow/viq_cluster/power_sources.py`` gives the same bump feed points as
``signoff/viq_cluster.toml``.

After
-----

.. image:: images/ir_tile_after.png
   :width: 640
   :alt: Tile drop map after, on the scale of the before map

.. image:: images/ir_cluster_after.png
   :width: 640
   :alt: Cluster drop map after, on the scale of the before map

The straps take the north band from 1.46 to 0.66 mV. The clock root
``clkbuf_0__03277_`` at (34.3, 26.2) is still the tile's worst cell, since
most of its drop comes from its own current (18 uW, about 150 average logic
cells). The padding took the ten worst clock buffers from 0.62 to 0.59 mV on
average and the root from 0.78 to 0.73 mV, against the strapped tile of
8bc63af, so it is a small step beside the straps. In the cluster the west
channel went from 3.29 to 1.91 mV. The worst VDD cell is now a clock gate in
the west end of the spine at (52.9, 117.5), 2.67 mV. The spine's west end is
the part of the die farthest from VDD bumps, and its drop is spread over
tens of um of the mesh rather than a single spot. The worst VSS node is
tile 0's, 2.44 mV, as before.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - power
     - VDD
     - VSS
     - run
   * - tile
     - plain grid (before)
     - 3.575 mW
     - 0.203% (1.42 mV), ``rebuffer769`` (24.9, 81.3)
     - 0.209% (1.46 mV), ``rebuffer818`` (24.9, 81.5)
     - ``ir_tile_before``, 281e181 and 469618a
   * - tile
     - compare straps (8bc63af, for reference)
     - 3.523 mW
     - 0.112% (0.78 mV), ``clkbuf_0__03277_`` (34.3, 26.2)
     - 0.105% (0.73 mV), same cell
     - ``ir_tile_strapped``
   * - tile
     - straps and padded clock buffers (after)
     - 3.529 mW
     - 0.104% (0.73 mV), ``clkbuf_0__03277_`` (34.3, 26.2)
     - 0.101% (0.71 mV), same cell
     - ``ir_tile_after``, 281e181 and b1acb1c
   * - cluster
     - before
     - 34.58 mW, tiles 28.18
     - 0.470% (3.29 mV), ``_23834_`` (94.7, 78.6)
     - 0.380% (2.66 mV), ``clock_spine10268`` (95.6, 117.7)
     - ``ir_cluster_before``, 8bc63af
   * - cluster
     - channel straps (after)
     - 34.37 mW, tiles 28.23
     - 0.381% (2.67 mV), ``clock_gates_010229`` (52.9, 117.5)
     - 0.348% (2.44 mV), ``u_tile0`` (50.8, 49.7)
     - ``ir_cluster_after``, 281e181 and 9cb37f8

The sum below takes the worst of each level wherever it lies, which is more
than any one cell sees. A cell in tile 0 sees 2.44 + 0.71 mV on VSS after the
fixes, 0.45%.

.. list-table::
   :header-rows: 1

   * - rail
     - before, tile + top
     - at 1.25 times
     - after, tile + top
     - at 1.25 times
     - limit at 1.25 times
   * - VDD
     - 0.673%
     - 0.84%
     - 0.485%
     - 0.61%
     - 3%
   * - VSS
     - 0.589%
     - 0.74%
     - 0.449%
     - 0.56%
     - 3%

The runs' folders are ``build/signoff/NAME``. The maps were drawn from their
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` files, each level on the
scale of its before map::

  python3 flow/lib/ir_map.py build/signoff/ir_tile_before/ir --die 85.104 85.32 \
    --step 1.08 --scale-mv 1.5 -o runs/images/ir_tile_before.png
  python3 flow/lib/ir_map.py build/signoff/ir_cluster_before/ir --die 381.456 234.9 \
    --step 2 --label u_tile --scale-mv 3.3 -o runs/images/ir_cluster_before.png

The script needs matplotlib (``pip install matplotlib``), which CI does not
install. The first title lines of ``ir_tile_before``, ``ir_tile_after`` and
``ir_cluster_after`` named the commits on which those runs were made, which
did not become part of the history. They were rewritten with
``flow/lib/retitle_map.py`` to the commits of the table above that hold the
same change, since the runs' folders no longer exist to redraw from.

Timing after the fixes
----------------------

``signoff run ... --only timing`` on the after layouts:

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS, func
     - hold, FF, func
     - setup, SS, shift
     - hold, FF, shift
   * - tile
     - +98.0 ps
     - +5.4 ps
     - +5.18 ns
     - +5.4 ps
   * - cluster
     - +107.5 ps
     - +19.1 ps
     - +0.47 ns
     - +19.1 ps

Every check of the timing group passed at both levels (slack, clocks,
electrical, sdc, constrained, exceptions, corners and parasitics), in runs
``timing_tile_after`` and ``timing_cluster_after``. The cluster is timed with
the tile's new views, and its worst setup path is still ``iss_credit[5]``
into tile 5. The tile's hold stayed at +5.4 ps, and the cluster's kept the
20 ps aim of that flow within 1 ps.

Released layouts
----------------

The closed flow rebuilds both levels with all three fixes. In the sign-off
runs of its layouts (commit 282f6d7, the same figures as the release run in
``runs/release.rst``), the tile draws 3.649 mW and drops 0.092% on VDD
(0.64 mV, at the clock buffer ``clkbuf_leaf_1_core_clk``) and 0.091% on VSS.
The top draws 35.16 mW with its eight tiles and drops 0.425% on VDD (2.97 mV,
at the clock gate branch in the west end of the spine) and 0.356% on VSS (at
tile 0's node).

.. list-table::
   :header-rows: 1

   * - rail
     - tile
     - top
     - sum
     - at 1.25 times
     - limit at 1.25 times
   * - VDD
     - 0.092%
     - 0.425%
     - 0.517%
     - 0.65%
     - 3%
   * - VSS
     - 0.091%
     - 0.356%
     - 0.447%
     - 0.56%
     - 3%

Layouts of release 1.2.1
------------------------

``make signoff`` now computes the combined figure from its own runs of the
released (ECO) layouts with ``tests/virus_ir.py``, which reads each rail's
drop from both levels' sign-off reports, adds them and scales the sum by 1.25.
It fails on a missing or unreadable ir item and above 3%, and did so on a
report whose VDD item was damaged and at a limit of 0.5%. In the release run
of commit 90d06d5 (``runs/release.rst``)::

  # static drop in % of the supply: viq_tile_scan_quiet and viq_cluster_scan_quiet at virus power, and both at 1.25 times it
  rail       tile      top      sum    x1.25    limit
  VDD       0.107    0.346    0.453    0.566     3.00
  VSS       0.114    0.351    0.465    0.582     3.00

The tile draws 3.60 mW and the top 34.63 mW with its eight tiles, against
3.65 and 35.16 mW on the layouts of release 1.0 above. The top's VDD drop is
0.346% against 0.425% there; the cluster has been laid out again twice since
(releases 1.0.1 and 1.1), and where its drop moved was not examined.

Layouts of release 1.4
----------------------

Release 1.4 releases the 0.8 GHz grade's ECO layouts with their leakage
recovered by threshold swaps (``runs/leakage_recovery.rst``), which add no
cell and change no wire. In its release run::

  # static drop in % of the supply: viq_tile_low_leakage and viq_cluster_low_leakage at virus power, and both at 1.25 times it
  rail       tile      top      sum    x1.25    limit
  VDD       0.106    0.339    0.445    0.557     3.00
  VSS       0.114    0.336    0.450    0.562     3.00

The tile draws 3.44 mW and the top 33.24 mW with its eight tiles, against
3.60 and 34.63 mW before, since RVT cells leak less and their pins are a
little lighter. Sign-off reads power at TT, where leakage is a small share.
The 1.0 GHz top of that run, laid out again without its empty scan enable
leaves, draws 43.84 mW and drops 0.441% on VDD and 0.444% on VSS, 0.711% and
0.724% at 1.25 times with its tile.

Speed grade at 1.0 GHz
----------------------

The 1.0 GHz grade keeps the 0.8 GHz grade's grids: the tile's compare-array
straps and clock buffer padding, and the top's channel straps and bump feed
points (``runs/speed_grade.rst``). Virus power rises with the clock and with
the leakage of the tile's SLVT cells. In the release run of release 1.3.1
(``runs/release.rst``), in which the 1.0 GHz top was laid out again with its
scan enable tree centred on its loads (release 1.3: top 43.81 mW, 0.438% VDD
and 0.444% VSS; 0.707% and 0.724% at 1.25 times):

.. list-table::
   :header-rows: 1

   * - level
     - virus power, 0.8 GHz
     - 1.0 GHz
     - drop VDD, VSS at 0.8 GHz
     - 1.0 GHz
   * - tile
     - 3.60 mW
     - 4.57 mW
     - 0.107%, 0.114%
     - 0.128%, 0.135%
   * - top, with its eight tiles
     - 34.63 mW
     - 43.85 mW
     - 0.346%, 0.351%
     - 0.449%, 0.444%

The combined drop of the release run's ``virus-ir-1ghz`` step::

  # static drop in % of the supply: viq_tile_1ghz and viq_cluster_1ghz at virus power, and both at 1.25 times it
  rail       tile      top      sum    x1.25    limit
  VDD       0.128    0.449    0.577    0.721     3.00
  VSS       0.135    0.444    0.579    0.724     3.00

The specification's estimate was about 0.73% of 3% at 1.25 times the
1.0 GHz virus power.

To see the tile's fix at the new power, the 1.0 GHz tile was also built
without its compare-array straps, in a tree of its own from the files of
commit ef3a229, and its drop solved by sign-off's power and ir checks (with
lvs, whose GDS read gives the tile's power)::

  make -f tools/flow.mk LEVEL=viq_tile GRADE=1ghz PDN_COMPARE_STRAPS=0 final gds CPUS=12-14
  signoff run signoff/viq_tile_1ghz.toml --only power,ir,lvs -j 3 --out build/signoff/viq_tile_1ghz.ir_before

.. list-table::
   :header-rows: 1

   * - 1.0 GHz tile
     - virus power
     - drop VDD
     - drop VSS
     - worst cell
   * - plain 5.4 um grid
     - 4.42 mW
     - 0.241% (1.69 mV)
     - 0.229% (1.61 mV)
     - ``clkbuf_leaf_19_core_clk`` at (20.6, 70.5)
   * - released grid, compare-array straps
     - 4.57 mW
     - 0.128% (0.90 mV)
     - 0.135% (0.95 mV)
     - ``clkbuf_leaf_20_core_clk`` at (20.7, 69.9)

As at 0.8 GHz the straps about halve the tile's drop, and its worst cells are
clock buffers. The top was not run without its channel straps at 1.0 GHz.

Not analysed
------------

- Dynamic drop. The analysis is static, at average power over the window,
  with ideal sources at the bump feed points, and no decap is modelled.
- Current density. Sign-off writes ``ir/NET.current.csv`` but does not judge
  it, and the ASAP7 technology LEF has no current limits.
- Glitch power, since the activity comes from a simulation without cell
  delays, and any mode but ``func``.
- The package and the bumps, which lie outside the limit.
- The tile inside the top. The top sees each tile through its LEF and
  reports one voltage for it, so the two levels are added, never solved
  together.
- A whole sign-off run on the before and after layouts of the flow of
  281e181. Of the layout checks, grid and routing passed at both levels
  (``layout_tile_after``, ``layout_cluster_after``), and DRC passed on
  both, in the 36 of 81 windows of the tile and the 188 of 936 windows of the
  cluster that sign-off draws (``layout_tile_after``, ``drc_cluster_after``).
  The released layouts passed the whole sign-off.
