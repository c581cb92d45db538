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
