Runs
====

Each row is one run of the flow, named by the commit whose files it was built
from. Slack is at the slow corner (SS, setup) and the fast corner (FF, hold),
in ps, as the layout tool's own report gives it after the stage; ideal clocks
before the clock tree. Overflow is the global router's count before its
repair passes, DRC the detailed router's markers. Area is the standard-cell
area (the cluster's includes the eight tiles).

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area um2
   * - 2c8cdc1
     - tile
     - synthesis
     - -27
     - -249
     -
     -
     -
     - 22,087
     - 3,025
   * - d43987f
     - tile
     - place
     - +82
     - 0
     -
     -
     -
     - 24,578
     - 3,498
   * - d43987f
     - tile
     - cts
     - +84
     - 0
     - +6.1
     -
     -
     - 25,536
     - 3,611
   * - d43987f
     - tile
     - route, final
     - +68
     - 0
     - +5.6
     - 47
     - 0
     - 25,944
     - 3,641
   * - 02dbf0d
     - cluster
     - synthesis
     - +90
     - 0
     -
     -
     -
     - 19,412
     - 2,815
   * - 02dbf0d
     - cluster
     - place
     - -248
     - -1,090
     -
     -
     -
     - 27,566
     - 62,232
   * - 02dbf0d
     - cluster
     - cts
     - -199
     - -1,240
     - +5.2
     -
     -
     - 31,810
     - 62,521
   * - 02dbf0d
     - cluster
     - route, final
     - -196
     - -1,147
     - +5.3
     - 777
     - 0
     - 33,029
     - 62,746
   * - ac02d39
     - cluster
     - synthesis
     - +59
     - 0
     -
     -
     -
     - 19,400
     - 2,812
   * - 8bc63af
     - cluster
     - place
     - -141
     - -918
     -
     -
     -
     - 27,873
     - 62,250
   * - 8bc63af
     - cluster
     - cts
     - -195
     - -1,061
     - +5.0
     -
     -
     - 32,003
     - 62,587
   * - 8bc63af
     - cluster
     - route, final
     - -178
     - -981
     - +19.8
     - 418
     - 0
     - 39,907
     - 63,163
   * - 282f6d7
     - tile
     - place
     - +81
     - 0
     -
     -
     -
     - 24,709
     - 3,530
   * - 282f6d7
     - tile
     - cts
     - +101
     - 0
     - +3.7
     -
     -
     - 25,880
     - 3,658
   * - 282f6d7
     - tile
     - shift
     - +5,182
     - 0
     - +5.1
     -
     -
     - 25,887
     - 3,658
   * - 282f6d7
     - tile
     - route, final
     - +112
     - 0
     - +5.9
     - 485
     - 0
     - 26,322
     - 3,691
   * - 282f6d7
     - cluster
     - place
     - -15
     - -15
     -
     -
     -
     - 26,976
     - 62,232
   * - 282f6d7
     - cluster
     - cts
     - -48
     - -48
     - +5.4
     -
     -
     - 28,558
     - 62,403
   * - 282f6d7
     - cluster
     - shift
     - +404
     - 0
     - +5.3
     -
     -
     - 28,577
     - 62,404
   * - 282f6d7
     - cluster
     - route, final
     - +75
     - 0
     - +4.5
     - 1,457
     - 0
     - 28,792
     - 62,662
   * - baf461b
     - tile
     - place
     - +82
     - 0
     -
     -
     -
     - 24,792
     - 3,539
   * - baf461b
     - tile
     - cts
     - +105
     - 0
     - +5.2
     -
     -
     - 25,993
     - 3,669
   * - baf461b
     - tile
     - shift
     - +5,163
     - 0
     - +5.2
     -
     -
     - 25,993
     - 3,669
   * - baf461b
     - tile
     - route, final
     - +110
     - 0
     - +5.7
     - 546
     - 0
     - 26,493
     - 3,708
   * - baf461b
     - cluster
     - place
     - -99
     - -1,225
     -
     -
     -
     - 27,205
     - 62,254
   * - baf461b
     - cluster
     - cts
     - -159
     - -3,390
     - +5.4
     -
     -
     - 28,732
     - 62,418
   * - baf461b
     - cluster
     - shift
     - +383
     - 0
     - +5.4
     -
     -
     - 28,767
     - 62,420
   * - baf461b
     - cluster
     - route, final
     - +54
     - 0
     - +2.9
     -
     - 0
     - 29,580
     - 62,485

The cluster's negative slack in the rows of 8bc63af and before is all on
``scan_en`` into the tiles' ``scan_en`` pins at the functional period, since
the layout then left ``scan_en`` free in mode ``func``. From 282f6d7 on, each
mode's SDC reads the same in the layout and in sign-off, the shift rows are
the shift-mode pass after the clock tree, and the final figures are on the
wires of the extractor that sign-off runs (``mode_constraints.rst``,
``hold_correlation.rst``). Their overflow column gives the tracks over the
adjusted capacity in the first global route, all of which had free tracks
left. From baf461b on, the cells column leaves out the spare groups' tie
cells, 18 at the tile and 60 at the top, and the final rows are those of the
repair stage (called ``eco`` up to release 1.2), which the final stage repeats. The cluster's place and cts rows
of baf461b time the tiles with the derated models, which ask more of every
path into a tile, and the route stage repairs setup on the global route's
wires.

Records
-------

- ``trial_synthesis.rst``: cell counts of both levels and the choice of
  ``ENTRIES``.
- ``scoreboard_mask.rst``: a scoreboard function that one front end read as
  an all-zero mask.
- ``dispatch_promise.rst``: the ``disp_ready`` promise path, from -997 ps to
  +90 ps.
- ``first_pass.rst``: both levels to GDS and the first sign-off runs.
- ``hold_margin.rst``: the cluster's hold repair margin and what it cost.
- ``mode_constraints.rst``: one SDC a mode for the layout and sign-off, and
  the shift-mode pass.
- ``hold_correlation.rst``: why the layout's hold differed from sign-off's,
  and the extraction that made them agree.
- ``scan_enable_tree.rst``: the planned ``scan_en`` tree of both levels.
- ``top_instances.rst``: the top's instances by kind, before and after.
- ``release.rst``: the clean ``make signoff`` runs of releases 1.3, 1.2.1 and
  1.0.1 with the final DEFs' checksums from 1.3 on, and the clean
  ``make signoff`` and ``make handoff`` of release 1.0, whose layouts equal
  those of the rows of 282f6d7.
- ``model_accuracy.rst``: the tile's timing models against flat timing by
  port group and corner, the missing derates, and the models' accuracy after
  the fix.
- ``drc_sampling.rst``: the windows that sign-off's DRC check sampled in three
  draws a level, how much of each die they cover, and the draws that checked
  every window of the 1.0 GHz tile.
- ``power_virus_ir.rst``: static drop of both levels under the power virus,
  before and after the hot-spot fixes, with drop maps.
- ``spare_cells.rst``: the spare cells of release 1.1, what they cost, and
  the faults of the top that the rebuilt layouts showed on the way.
- ``flat_timing_stitch.rst``: the nets across the tiles' edges joined for
  flat timing, and flat timing and the model's accuracy before and after.
- ``core_reset.rst``: the core reset's faults of release 1.4 at the top, their
  tests and mends, the top laid out again at both grades, and the hand-off
  models on the signed-off parasitics.
- ``no_load_cells.rst``: the check for cells that drive no pin, what it found
  on release 1.3.1, and the 1.0 GHz top without its empty scan enable
  leaves.
- ``speed_grade.rst``: the 1.0 GHz grade, from the trial at placement to the
  routed layouts, with the tile's area, the scan ports and the top's pins, and
  both grades by port group and kind.
