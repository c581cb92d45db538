DRC sampling
============

Sign-off's ``drc`` check does not run the kit's deck over the whole die. It
cuts the GDS into windows of about 10 um (9 by 9 on the tile, 39 by 24 on the
cluster), draws a sample of them and runs the deck on each. The release run
checked 36 of the tile's 81 windows and 188 of the cluster's 936, and "0 DRC
markers judged" in the release record means 0 in those windows only. The
check's notes say so (``the deck ran on 36 of the die's 81 windows; --seed
draws others``).

To see more of each die, the drc check was run on the release layouts three
times a level: once with the default draw, which is the release run's, and
with ``--seed 2`` and ``--seed 3``. The layouts were rebuilt from commit
ec5cbcd in a clone of its own, and their DEFs are byte-identical to those of
the release run. Each run had its own folder::

  signoff run signoff/viq_tile.toml --only drc --seed 2 --out build/signoff/viq_tile.drc.2

The default draw depends only on the layout: two runs on the same tile layout
(the drc run here and a full sign-off run of the tile in the development tree)
drew the same 36 windows. The cluster's draw moved by two windows on a
different layout.

The windows each draw checked were read back from the window GDS files in the
check's folder by ``flow/lib/drc_windows.py``, which also checks that it found
as many windows as the check's note states::

  python3 flow/lib/drc_windows.py build/signoff/viq_tile.drc.default \
    build/signoff/viq_tile.drc.2 build/signoff/viq_tile.drc.3
  python3 flow/lib/drc_windows.py --blocks build/viq_cluster/final/viq_cluster.def 85.104 85.32 \
    build/signoff/viq_cluster.drc.default build/signoff/viq_cluster.drc.2 build/signoff/viq_cluster.drc.3

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows checked
     - markers judged
     - stock markers, not judged
     - checked in all so far
     - minutes on 2 cores
   * - ``viq_tile``
     - default (release run)
     - 36 of 81
     - 0
     - 28,212 in 10 rules
     - 36 (44%)
     - 13
   * - ``viq_tile``
     - seed 2
     - 36 of 81
     - 0
     - 28,780
     - 53 (65%)
     - 13
   * - ``viq_tile``
     - seed 3
     - 36 of 81
     - 0
     - 29,051
     - 63 (78%)
     - 14
   * - ``viq_cluster``
     - default (release run)
     - 188 of 936
     - 0
     - 188,909 in 15 rules
     - 188 (20%)
     - 81
   * - ``viq_cluster``
     - seed 2
     - 188 of 936
     - 0
     - 186,263
     - 266 (28%)
     - 81
   * - ``viq_cluster``
     - seed 3
     - 188 of 936
     - 0
     - 188,492
     - 330 (35%)
     - 84

The stock markers lie in rules that the kit's own cells and stock blocks break
as well, and sign-off does not judge them. Every draw passed.

Three draws have checked 63 of the tile's 81 windows (78%) and 330 of the
cluster's 936 (35%). The cluster's draws favour the spine and the channels,
where the top's own cells and wires are: 167 of the 288 windows whose centre
lies outside the tiles have been checked (58%), against 114 to 126 a draw.
The tiles' inner windows are the tile's own layout, which its runs check
directly. The tile's windows that no draw has reached, as the map of the
three draws shows (north up, one character a window)::

  ..######.
  #########
  #######.#
  #########
  #.#######
  #######.#
  .####.##.
  #####.##.
  ..#.#....

Release 1.0.1 rebuilt the cluster with new tile models, so its layout
differs from that of release 1.0 while the tile's is the same. Its release
run made the default draw, and ``--seed 2`` and ``--seed 3`` were run on the
same layout (the development tree's build of commit d3ca4bf, whose DEF is
byte-identical to the release run's), with the same script:

.. list-table::
   :header-rows: 1

   * - draw, ``viq_cluster`` of 1.0.1
     - windows checked
     - markers judged
     - stock markers, not judged
     - checked in all so far
   * - default (release run)
     - 188 of 936
     - 0
     - 189,601
     - 188 (20%)
   * - seed 2
     - 188 of 936
     - 0
     - 186,251
     - 268 (29%)
   * - seed 3
     - 188 of 936
     - 0
     - 188,377
     - 332 (35%)

The three draws on this layout checked 332 of its 936 windows, 167 of the
288 outside the tiles (58%).

Eighteen of the tile's windows and about two thirds of the cluster's have not
been run through the deck by any draw. More draws, or a run of the whole die
outside sign-off, would be needed to say that the layouts are clean
everywhere; neither has been run.

Release 1.2: the windows of the ECO
-----------------------------------

Release 1.2 changed metal only. Its eco stage routed 4 nets of the tile and
20 of the top again (``runs/eco_quiet.rst``), and left every other wire and
every cell as release 1.1 had them. A DRC marker that the ECO caused touches
a wire or via of one of those nets, so it lies in a window that holds one.
The draws below were chosen so that the deck reaches those windows.

The layouts are those of the release run of commit 418d7c2, which 8dc0c45
declares as release 1.2. The DEFs are byte-identical to that run's. The GDS
files are the working tree's build of the same commit, which its record runs
signed off, and they differ from the release run's only in the dates of the
library and structure headers (with those dates zeroed, the md5 values agree).

The draws were made before release 1.2.1 moved the ECO apart, so the paths
and commands below are those of release 1.2: ``final/`` held the ECO's
layout, ``eco/base/`` the layout before it, and ``signoff/viq_tile.toml`` and
``viq_cluster.toml`` judged the ECO. In release 1.2.1 the same layouts are
``build/LEVEL/scan_quiet/`` and ``build/LEVEL/final/``, with byte-identical
DEFs (``runs/eco_quiet.rst``), and ``signoff/LEVEL_scan_quiet.toml`` judges
the ECO.

.. list-table::
   :header-rows: 1

   * - file
     - md5
   * - ``build/viq_tile/final/viq_tile.gds``
     - ``d80238daeb1aa6988acec8b5f84d01e3``
   * - ``build/viq_tile/final/viq_tile.def``
     - ``28c129e2e2ae884b134afeac58459cc6``
   * - ``build/viq_tile/eco/base/viq_tile.def``
     - ``34d90fa6c30579ae044dd4d2d789c81d``
   * - ``build/viq_cluster/final/viq_cluster.gds``
     - ``a3e5750190961c0008f5360ae87155ca``
   * - ``build/viq_cluster/final/viq_cluster.def``
     - ``6724e9e11bd86a14a718affc7d864a06``
   * - ``build/viq_cluster/eco/base/viq_cluster.def``
     - ``8fb0be2d2b8696e593ca95266221787f``

Windows of the rerouted nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/eco_windows.py`` compares the NETS sections of the base DEF and the
final DEF net by net, and maps every wire and via of the nets whose routing
changed onto the check's window grid. It found exactly the nets of
``runs/eco_quiet.rst``: 4 in the tile, and 20 at the top, 9 of them new. All
other sections of the two DEFs are equal, and no net was removed. Each wire
and via that it computed lies on its own layer in the GDS (236 of the tile,
875 of the top). The cluster's list is made in the same way::

  python3 tests/eco_windows.py build/viq_tile/eco/base/viq_tile.def \
    build/viq_tile/final/viq_tile.def \
    --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef --list viq_tile.eco.txt \
    --gds build/viq_tile/final/viq_tile.gds build/viq_tile/final/klayout.lyt

A window is named by its column and row, counted from 0 at the lower left
corner of the die. The pitch is the die's size over the grid, 9.456 by
9.480 um on the tile and 9.781 by 9.787 um on the cluster. A net counts in
every window that its wires or vias overlap. Note that the check clips each
window with a halo of 0.6 um, and a wire that lies only in that halo is not
counted for the window.

.. list-table::
   :header-rows: 1

   * - level
     - window
     - rerouted nets in it
   * - ``viq_tile``
     - 0,1
     - ``_03276_``, ``net597``, ``scan_enable_0_5603``, ``spare_valid_lo``
   * - ``viq_tile``
     - 0,2
     - ``_03276_`` (M1 to M4, up to y = 21.9 um)
   * - ``viq_cluster``
     - 0,11
     - ``eco_disp_ready_1_gated``, ``eco_disp_ready_1_n``,
       ``eco_disp_ready_2_gated_n``, ``eco_disp_ready_3_gated``,
       ``eco_spare_ready_scan_en_n``, ``net7665``, ``net778``, ``net779``,
       ``scan_enable_0_552065``, ``spare_ready_hi``, ``spare_ready_lo``
   * - ``viq_cluster``
     - 0,12
     - ``eco_disp_ready_0_gated``, ``eco_disp_ready_1_gated``,
       ``eco_disp_ready_2_gated``, ``eco_disp_ready_2_gated_n``,
       ``eco_spare_ready_scan_en_n``, ``net777``, ``net778``, ``net779``,
       ``spare_ready_hi``, ``spare_ready_lo``
   * - ``viq_cluster``
     - 1,11 and 2,11
     - ``net7665``, ``scan_enable_0_552065``
   * - ``viq_cluster``
     - 1,12, 2,12, 3,12 and 4,12
     - ``net777``, ``net778``, ``net779``
   * - ``viq_cluster``
     - 3,11
     - ``net7665``
   * - ``viq_cluster``
     - 4,11
     - ``eco_ring_out_valid_gated``, ``eco_spare_ring_scan_en_n``,
       ``net1975``, ``net7665``, ``scan_enable_0_562066``,
       ``spare_ring_hi``, ``spare_ring_lo``
   * - ``viq_cluster``
     - 5,11
     - ``net1975``, ``net7665``
   * - ``viq_cluster``
     - 5,12
     - ``net7665``, ``net777``, ``net778``, ``net779``

The tile's windows lie at its west edge, around the spare group at the
``iss_valid`` port. The cluster's twelve lie in the spine at its west end,
x from 0 to 58.7 um and y from 107.7 to 127.2 um, between the tile rows, so
none of them is counted apart as a tile's. The tile's two windows recur in
each of the eight tiles at the top, where the tile's own draws stand for them.

Draws on the release 1.2 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each draw ran sign-off's drc check alone on four cores, in a folder of its
own::

  taskset -c 8-11 signoff run signoff/viq_tile.toml --only drc -j 4 \
    --out /var/cache/viq/drc121/viq_tile.drc.default
  taskset -c 8-11 signoff run signoff/viq_tile.toml --only drc -j 4 --seed 4 \
    --out /var/cache/viq/drc121/viq_tile.drc.4
  taskset -c 8-11 signoff run signoff/viq_cluster.toml --only drc -j 4 --seed 2 \
    --out /var/cache/viq/drc121/viq_cluster.drc.2

The windows that each draw checked, and the ECO windows among them, were read
back with the lists of ``tests/eco_windows.py``. For the cluster's default
draw the record run's folder was read (``build/signoff/viq_cluster`` of the
working tree's build)::

  python3 flow/lib/drc_windows.py --eco viq_tile.eco.txt \
    /var/cache/viq/drc121/viq_tile.drc.default /var/cache/viq/drc121/viq_tile.drc.4
  python3 flow/lib/drc_windows.py --blocks build/viq_cluster/final/viq_cluster.def 85.104 85.32 \
    --eco viq_cluster.eco.txt build/signoff/viq_cluster /var/cache/viq/drc121/viq_cluster.drc.2

The tile's default draw checked the same 36 windows as the release run. The
seeds were chosen, not taken in turn. A draw writes the GDS files of all
its windows before the deck starts, so we started draws, read their windows
with ``drc_windows.py --drawn`` and stopped them by process id. A stopped
draw counts as not checked. The tile's seeds 2 and 3 drew no ECO window and
were stopped, and seed 4, which drew both, was run to the end. The cluster's
seed 2 was drawn first, then run in full. Its seeds 3 to 6 were drawn to
find seeds for the windows still open, and stopped once their windows were
written. Seed 3 was then started in full, late, as described below.

The rerun of the cluster's default draw was stopped after 69 minutes, with the
deck through about 50 of its 188 windows. The machine was short of memory
then, and the rerun would have left no time for a draw with a new seed. Its
188 windows are exactly those of the release run and of the record run of the
working tree. The record run checked them on the same GDS file (its report
gives the file's sha256, ``9428f6b0...``, which matches), so the table names
that run for the default draw.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows checked
     - markers judged
     - stock markers, not judged
     - ECO windows checked
     - checked in all so far
     - ECO windows in all so far
     - minutes on 4 cores
   * - ``viq_tile``
     - default
     - 36 of 81
     - 0
     - 28,542 in 11 rules
     - 0,1
     - 36 (44%)
     - 1 of 2
     - 6
   * - ``viq_tile``
     - seed 4
     - 36 of 81
     - 0
     - 29,120 in 11 rules
     - 0,1 and 0,2
     - 53 (65%)
     - 2 of 2
     - 61
   * - ``viq_cluster``
     - default (record run)
     - 188 of 936
     - 0
     - 188,832 in 16 rules
     - 0,11, 1,12, 2,12, 4,11, 5,11, 5,12
     - 188 (20%)
     - 6 of 12
     - 35 in the record run
   * - ``viq_cluster``
     - seed 2
     - 188 of 936
     - 0
     - 185,324 in 15 rules
     - 1,11, 1,12, 2,11, 4,11, 4,12, 5,11, 5,12
     - 267 (29%)
     - 9 of 12
     - 44

Every draw passed, with the check's own lines, for example those of the
cluster's seed 2::

  PASS  drc          3 of 3 items passed, 2668 s
          note: the deck ran on 188 of the die's 936 windows; --seed draws others
          note: 185324 markers lie in 15 rules that stock blocks break too, and are not judged
  SIGNOFF PARTIAL viq_cluster (not signed off): 1 passed; not run: lock, design, ...

The verdict is PARTIAL because ``--only drc`` leaves the other checks out. In
each draw the items ``gds/wires`` and ``gds/cells`` passed as well, so the GDS
matched its DEF. The minutes are not comparable with the 2-core figures
above: the draws shared the four cores with each other and with the drawn
seeds, and the tile's seed 4 ran while other jobs had used up the machine's
memory.

Three more cluster draws were run to the end, to reach the windows that the
first two had left: seed 3 (0,12) and seed 4 (3,11) with the configuration
above, on the same layouts, and seed 8 with
``signoff/viq_cluster_scan_quiet.toml`` of release 1.2.1 on the working
tree's build of commit 7ea9bb3, whose ECO DEF is byte-identical to the one
above (``runs/eco_quiet.rst``). Seed 8 was found by drawing seeds 7 and 8 in
the same way, and it reaches 3,12, which none of seeds 2 to 7 drew::

  taskset -c 8-11 signoff run signoff/viq_cluster.toml --only drc --seed 4 -j 2 \
    --out /var/cache/viq/drc121/viq_cluster.drc.4.full
  taskset -c 8-11 signoff run signoff/viq_cluster_scan_quiet.toml --only drc --seed 8 -j 2 \
    --out /var/cache/viq/drc121b/viq_cluster_scan_quiet.drc.8.full

.. list-table::
   :header-rows: 1

   * - draw
     - windows checked
     - markers judged
     - stock markers, not judged
     - ECO windows checked
     - minutes on 4 cores
   * - seed 3
     - 188 of 936
     - 0
     - 187,519 in 16 rules
     - 0,11, 0,12, 1,11, 4,11, 4,12, 5,11, 5,12
     - 41
   * - seed 4
     - 188 of 936
     - 0
     - 186,939 in 16 rules
     - 0,11, 1,11, 3,11, 4,11, 4,12, 5,11, 5,12
     - 76, beside seed 8
   * - seed 8
     - 188 of 936
     - 0
     - 187,175 in 16 rules
     - 0,11, 2,12, 3,12, 4,11, 4,12, 5,11, 5,12
     - 76, beside seed 4

Each passed (``PASS drc 3 of 3 items``). The window GDS files of seed 3 were
deleted to free disk space before ``drc_windows.py`` read them back, so its
windows are those that the same seed drew in its first, stopped start. A
draw is fixed by its seed: the stopped starts of seeds 4 and 8 drew exactly
the ECO windows that their full runs then checked, as ``drc_windows.py``
read them from the full runs' folders.

Which draw checked each ECO window:

.. list-table::
   :header-rows: 1

   * - level
     - window
     - checked by
   * - ``viq_tile``
     - 0,1
     - default, seed 4
   * - ``viq_tile``
     - 0,2
     - seed 4
   * - ``viq_cluster``
     - 0,11
     - default, seeds 3, 4 and 8
   * - ``viq_cluster``
     - 0,12
     - seed 3
   * - ``viq_cluster``
     - 1,11
     - seeds 2, 3 and 4
   * - ``viq_cluster``
     - 1,12
     - default, seed 2
   * - ``viq_cluster``
     - 2,11
     - seed 2
   * - ``viq_cluster``
     - 2,12
     - default, seed 8
   * - ``viq_cluster``
     - 3,11
     - seed 4
   * - ``viq_cluster``
     - 3,12
     - seed 8
   * - ``viq_cluster``
     - 4,11, 5,11 and 5,12
     - default, seeds 2, 3, 4 and 8
   * - ``viq_cluster``
     - 4,12
     - seeds 2, 3, 4 and 8

Every window that holds a wire or via that the ECO routed again has been
checked by at least one draw, with no marker judged: both of the tile's and
all twelve of the cluster's. In all, 53 of the tile's 81 windows have been
checked on these layouts. On the cluster, seeds 4 and 8 together checked 264
of the 936 windows; the union with the default draw and seeds 2 and 3 was
not counted, since seed 3's window files are gone.

The 1.0 GHz tile
----------------

The 1.0 GHz grade's tile has the 0.8 GHz tile's outline, so the check cuts
it into the same 9 by 9 windows. Further draws were run on its routed layout
until each of the 81 windows had been checked by a draw that ran to its end.
They ran on a copy of the development build of commit ef3a229, whose DEF
(md5 ``5e80e951bbc6f8892c197d0e2f377ae9``) the release run of release 1.3
rebuilt byte for byte, and whose GDS equals the release run's apart from the
time stamps (KLayout's layout comparison). Each draw ran the drc check alone
on two cores, in a folder of its own::

  taskset -c 0-1 signoff run signoff/viq_tile_1ghz.toml --only drc -j 2 --seed 2 \
    --out build/signoff/viq_tile_1ghz.drc.2

The windows were read back in the order of the table, with the release run's
default draw first::

  python3 flow/lib/drc_windows.py REL/build/signoff/viq_tile_1ghz \
    build/signoff/viq_tile_1ghz.drc.2 ... build/signoff/viq_tile_1ghz.drc.108

The draw depends on the layout as well as the seed, and it favours windows
that hold more signal wires, so the sparse windows along the south and east
edges rarely come up. Seeds 2, 5, 9, 14, 26, 41, 48 and 77 had covered the
81 windows of an earlier development build of the tile (DEF md5
``d274ef9f53972a7ba37628798af77f9a``, before the tile's area was closed). On
the released layout they left eight windows. To find seeds for those, draws
with 122 other seeds between 3 and 152 were started, each in a folder of its own
(``build/signoff/viq_tile_1ghz.drc.N.drawn``, with ``-j 1``), their windows
read back with ``drc_windows.py --drawn`` once the window files were written,
and then stopped by process id. A stopped draw counts as not checked. Seeds
3, 7, 21, 38, 57, 105 and 108 were then run in full, and each drew the windows
of its stopped start. Windows 8,1 and 8,2 came up in one start each of the
122 (seeds 105 and 108).

.. list-table::
   :header-rows: 1

   * - draw
     - windows checked
     - markers judged
     - stock markers, not judged
     - checked in all so far
     - minutes on 2 cores
   * - default (release run)
     - 36 of 81
     - 0
     - 28,899 in 11 rules
     - 36 (44%)
     - in the release run
   * - seed 2
     - 36 of 81
     - 0
     - 29,598
     - 55 (68%)
     - 15
   * - seed 5
     - 36 of 81
     - 0
     - 29,231
     - 60 (74%)
     - 15
   * - seed 9
     - 36 of 81
     - 0
     - 29,107
     - 66 (81%)
     - 14
   * - seed 14
     - 36 of 81
     - 0
     - 28,625
     - 69 (85%)
     - 18
   * - seed 26
     - 36 of 81
     - 0
     - 28,819
     - 71 (88%)
     - 17
   * - seed 41
     - 36 of 81
     - 0
     - 29,579
     - 71 (88%)
     - 17
   * - seed 48
     - 36 of 81
     - 0
     - 28,620
     - 74 (91%)
     - 20
   * - seed 77
     - 36 of 81
     - 0
     - 29,559
     - 75 (93%)
     - 22
   * - seed 3
     - 36 of 81
     - 0
     - 29,883
     - 76 (94%)
     - 18
   * - seed 7
     - 36 of 81
     - 0
     - 28,529
     - 76 (94%)
     - 28
   * - seed 21
     - 36 of 81
     - 0
     - 28,640
     - 77 (95%)
     - 15
   * - seed 38
     - 36 of 81
     - 0
     - 27,469
     - 78 (96%)
     - 15
   * - seed 57
     - 36 of 81
     - 0
     - 29,527
     - 79 (98%)
     - 12
   * - seed 105
     - 36 of 81
     - 0
     - 28,980
     - 80 (99%)
     - 11
   * - seed 108
     - 36 of 81
     - 0
     - 29,031
     - 81 (100%)
     - 11

All 81 windows of the 1.0 GHz tile have been checked, each by at least one of
the release run's default draw and seeds 2, 3, 5, 7, 9, 14, 21, 26, 38, 41,
48, 57, 77, 105 and 108, and every draw passed with 0 markers judged. The
stock markers lie in the 11 rules that stock blocks break too, which the
check does not judge in any window. The 1.0 GHz cluster was checked only by
the release run's default draw, 188 of its 936 windows.
