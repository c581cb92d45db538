Release runs
============

Release 1.5
-----------

The figures of release 1.5 come from one ``make signoff CPUS=0-11`` from a
clean clone of commit 5c4381d, with ``build/`` an empty folder, started at
15:25 on 15 cores with nothing else running. All eight configurations passed
by 18:02::

  SIGNOFF PASS viq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_tile_scan_quiet: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_tile_low_leakage: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS viq_cluster_scan_quiet: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS viq_cluster_low_leakage: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS viq_tile_1ghz: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_cluster_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

  signoff: failed: release-views-1ghz

The run ended at 18:07 with status 2 on one project step of 26: at 1.0 GHz
the release views step wrote and checked the hand-off views and compared the
views with flat timing, but its new comparison of the delivered models asked
for the views of a recovered 1.0 GHz tile, because its sub-make did not pass
the release layout on. Commit 7af4bef passes it on. That comparison was then
run alone on the run's layouts (below). No whole run of 7af4bef was made.
Every other step passed, the abstracts of both grades compared equal at both
levels, and the grade and leakage reports were written.

Release 1.5 mends two faults of a core reset at the top and the hand-off
views' parasitics (``runs/core_reset.rst``). The tile's RTL is release 1.4's,
and so are its layouts at both grades, byte for byte. The top was synthesized
and laid out again at both grades, and the ECO of release 1.2 and the leakage
recovery ran again on the new 0.8 GHz top by their own scripts. Three earlier
runs, of commits eea8300, 17e28bb and b2bc95f, were stopped: the first failed
the crossings check of ``viq_cluster`` on a chain that ended on a
synchronizer's first stage, and the fixes of the next two changed the 0.8 GHz
top's placement, its spare lists and its recorded wire length. The pending
list (``tb/pending``) is empty, and the lock check is not applicable in a
clone.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
     - virus power
     - IR drop VDD, VSS
   * - ``viq_tile``, ``viq_tile_scan_quiet``
     - +110.6 ps
     - +5.65 ps
     - 3.596 mW
     - 0.107%, 0.114%
   * - ``viq_tile_low_leakage``
     - +63.1 ps
     - +5.71 ps
     - 3.442 mW
     - 0.106%, 0.114%
   * - ``viq_cluster``
     - +72.5 ps
     - +5.46 ps
     - 34.73 mW
     - 0.338%, 0.351%
   * - ``viq_cluster_scan_quiet``
     - +72.5 ps
     - +5.45 ps
     - 34.73 mW
     - 0.338%, 0.351%
   * - ``viq_cluster_low_leakage``
     - +62.9 ps
     - +7.22 ps
     - 33.33 mW
     - 0.332%, 0.336%
   * - ``viq_tile_1ghz``
     - +24.3 ps
     - +6.03 ps
     - 4.565 mW
     - 0.128%, 0.135%
   * - ``viq_cluster_1ghz``
     - +19.5 ps
     - +6.62 ps
     - 43.94 mW
     - 0.435%, 0.445%

The 0.8 GHz cluster's new rows in ``runs/signoff.csv`` were recorded with
sign-off's ``--record`` from a development build of the same commits, whose
DEFs equal the run's; the clusters' ``power_mw`` rows are release 1.4's, and
the run's whole-cluster power lies within 2% of them.

The project's other steps all passed. On the recovered 0.8 GHz layouts:

- scan shift through 4 and 37 chains (the top's chains 32 to 35 now of 1,136,
  1,136, 1,136 and 1,133 flops), reset from X, the spare check against the
  lists written again from the new top (101 and 338 cells in place), the check
  for cells without loads (the tile's ``_22145_`` known, nothing else), SLVT
  0.83% in the tile, 0.86% in the top and 0.84% over both levels, and 29,391
  top instances with the tiles;
- flat timing with the boundary nets joined: insertion 574.6 ps and skew
  49.4 ps at SS, flat hold +5.7 ps at FF;
- leakage at SS: top 504.2 uW before the recovery and 216.6 uW after, and
  the cluster with eight tiles 1,926.1 uW, 51.7% under release 1.3.1's
  3,984.5 uW;
- the views that the cluster's sign-off reads against flat timing: worst
  optimism +0.87, +1.11 and +1.39 ps on setup and +1.27, +1.60 and +1.41 ps
  on hold at SS, TT and FF, and the delivered models in the functional mode
  +0.81, +1.11 and +1.30 ps on setup and +1.12, +1.30 and +1.40 ps on hold;
- the combined drop at 1.25 times the virus power: 0.547% VDD and 0.562% VSS
  against 3%.

On the 1.0 GHz layouts: the check for cells without loads passed on both
levels, the spare checks on the committed lists (101 and 338 cells in place),
29,550 top instances (245,350 in all), SLVT 2.74% in the top and 10.41% over
both levels, flat insertion 582.4 ps and skew 48.6 ps at SS, and flat hold +6.6 ps at
FF. The combined drop at 1.25 times the virus power is 0.703% VDD and
0.726% VSS. The views read at most +1.08 ps on setup and +1.24 ps on hold
against flat timing, and the delivered models, compared alone after the run
with the command of 7af4bef, +1.06, +0.83 and +1.08 ps on setup and +0.62,
+0.80 and +1.05 ps on hold at SS, TT and FF (``exit 0``).

Checksums of release 1.5's DEFs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's DEFs of both grades equal release 1.4's byte for byte (md5
``34d90fa6``, ``28c129e2``, ``3edf1f98``, ``5e80e951``). The new ones:

.. list-table::
   :header-rows: 1

   * - DEF
     - md5
     - sha256
   * - ``build/viq_cluster/final/viq_cluster.def``
     - ``b9a4933639b77ef5c751b8770b62384b``
     - ``3ed1eb47f648260ae100834e3462bccb59474b00941e9d078c137d95c87f0d86``
   * - ``build/viq_cluster/scan_quiet/viq_cluster.def``
     - ``82ce26b5396e39381ed188526aa6cf9f``
     - ``4227d610efd1335198a79ebf9360f513db7c9ba05ec0b470b6e8a9e8c4e843ab``
   * - ``build/viq_cluster/low_leakage/viq_cluster.def``
     - ``b87f4539902223e18ad7b6d5b67022ec``
     - ``96cfc60cb2e446efc9dbc865c61180c31fce201e06b7a2676fda66fd5c1629c4``
   * - ``build/viq_cluster_1ghz/final/viq_cluster.def`` (1.0 GHz cluster)
     - ``256578c0adb599d10152173dc0cf1a71``
     - ``83c4a38c549ff52a1a7df10602b854d21843ae7767793f5bdd3b825422d86509``

Release 1.4
-----------

The figures of release 1.4 come from one ``make signoff CPUS=0-9`` from a
clean clone of commit 9aa9068, with ``build/`` an empty folder. It ran for 162
minutes on 15 cores, beside CI on five of them and, for its first hour,
another sign-off run. All eight configurations passed::

  SIGNOFF PASS viq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_tile_scan_quiet: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_tile_low_leakage: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS viq_cluster_scan_quiet: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS viq_cluster_low_leakage: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS viq_tile_1ghz: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_cluster_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: failed: floorplan-low_leakage

The run exited with status 2 because one project step failed: the floorplan
check of the recovered layouts read only the LVT and SLVT cell libraries and
stopped on the first RVT cell, and it knew no utilization target for a
layout of that stage. Commit 3d9f473 adds the RVT library and treats the
recovered layout as routed. That check alone was then run with commit
3d9f473 on the run's layouts and passed (tile 52.39% against 52% +- 0.5,
every channel and chain check). No whole run of 3d9f473 has been made.

Release 1.4 recovers leakage of the 0.8 GHz grade. Its released layouts are
the ECO's with cells swapped to RVT by the stage ``low_leakage``, 19,130 in
the tile and 18,535 at the top, judged by ``viq_tile_low_leakage`` and
``viq_cluster_low_leakage``. Their frozen check found no cell added, removed
or moved and no net routed again, against the ECO's DEFs, and the swaps are
its ``cells_resized``. Leakage at SS fell by 51.0% in the tile and by 51.8%
over the cluster (``runs/leakage_recovery.rst``). The 1.0 GHz top was laid
out again without the three scan enable leaves that drove nothing
(``runs/no_load_cells.rst``). The pending list (``tb/pending``) is empty, and
the lock check is not applicable in a clone.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
     - virus power
     - IR drop VDD, VSS
   * - ``viq_tile``, ``viq_tile_scan_quiet``
     - +110.6 ps
     - +5.65 ps
     - 3.596 mW
     - 0.107%, 0.114%
   * - ``viq_tile_low_leakage``
     - +63.1 ps
     - +5.71 ps
     - 3.442 mW
     - 0.106%, 0.114%
   * - ``viq_cluster``
     - +55.1 ps
     - +5.17 ps
     - 34.62 mW
     - 0.345%, 0.351%
   * - ``viq_cluster_scan_quiet``
     - +55.3 ps
     - +5.22 ps
     - 34.63 mW
     - 0.346%, 0.351%
   * - ``viq_cluster_low_leakage``
     - +55.7 ps
     - +7.58 ps
     - 33.24 mW
     - 0.339%, 0.336%
   * - ``viq_tile_1ghz``
     - +24.3 ps
     - +6.03 ps
     - 4.565 mW
     - 0.128%, 0.135%
   * - ``viq_cluster_1ghz``
     - +9.0 ps
     - +5.58 ps
     - 43.84 mW
     - 0.441%, 0.444%

Every run matched the figures of ``runs/signoff.csv`` (the record check). The
rows of the two recovered configurations were recorded from a development
build of commits 5db0af8 and 9aa9068, whose layouts equal the run's; the
1.0 GHz top's new figures lie within 2% of its release 1.3.1 rows.

Leakage at SS from the run's leakage step: tile 436.5 to 213.7 uW (51.0%
less), top 492.5 to 211.0 uW, cluster with eight tiles 3,984.5 to 1,920.5 uW
(51.8% less); at TT the cluster went from 450.2 to 225.0 uW. The recovered
layouts' hold at SS and TT is +21.0 and +11.7 ps in the tile and +24.8 and
+17.2 ps at the top, clock latency and skew at SS 146.9 and 23.5 ps in the
tile and 515.6 and 45.5 ps at the top (release 1.3.1: 147.1 and 23.7, 515.8
and 45.3). The figures against every floor are in
``runs/leakage_recovery.rst``.

Checksums of release 1.4's DEFs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen and ECO DEFs of the 0.8 GHz grade and the 1.0 GHz tile's equal
release 1.3.1's byte for byte (md5 ``34d90fa6``, ``28c129e2``, ``8fb0be2d``,
``6724e9e1``, ``5e80e951``; in full under release 1.3). The new ones:

.. list-table::
   :header-rows: 1

   * - DEF
     - md5
     - sha256
   * - ``build/viq_tile/low_leakage/viq_tile.def``
     - ``3edf1f9847d665b82f962a90c19de487``
     - ``52c13c5a6e4357b780c8dee598bffd7a6ad304d131adbb2a011c98bad013903d``
   * - ``build/viq_cluster/low_leakage/viq_cluster.def``
     - ``bf30a1eae7378ec1a2e627e7b95eda36``
     - ``bfc92938862fe7acd90e6acb8f570538958b6d1facf7a8f80226ed3b2d21feec``
   * - ``build/viq_cluster_1ghz/final/viq_cluster.def`` (1.0 GHz cluster)
     - ``6596ba2df4d563eabd809fbff8a66b74``
     - ``62af8c80d07f7e6562812c2abaf5f0062ba8f975cf4ba8dfe258c00f01534c3f``

The project's other steps all passed. On the recovered layouts:

- scan shift through 4 and 37 chains with the RVT cell models, reset from X,
  the spare check against the ECO's lists (101 and 338 cells in place), the
  check for cells without loads (the ECO's open inverter ``_22145_`` known,
  nothing else), SLVT 0.83% in the tile, 0.61% in the top and 0.81% over both
  levels, and 29,711 top instances;
- flat timing with the boundary nets joined: insertion 576.1 ps and skew
  68.3 ps at SS, setup +55.7 ps at SS, hold +21.1 ps at SS and +5.7 ps at FF
  (release 1.3.1: 576.1, 68.3, +55.3, +20.9 and +5.2);
- the hand-off views from the recovered layouts and the tile model's accuracy
  on them: worst optimism +0.89, +1.12 and +1.42 ps on setup and +1.12,
  +1.32 and +1.98 ps on hold at SS, TT and FF;
- the combined drop at 1.25 times the virus power: 0.557% VDD and 0.562% VSS
  against 3%.

On the 1.0 GHz layouts: the check for cells without loads passed on both
levels, the top's spare check on the list written again from its layout (338
cells in place), 29,279 top instances (245,079 in all), SLVT 10.42% over both
levels, flat insertion 588.3 ps and skew 77.0 ps at SS, flat setup +9.0 ps at
SS and hold +6.4 ps at FF, model optimism at most +1.31 ps on setup and
+1.57 ps on hold, and a combined drop at 1.25 times virus power of 0.711% and
0.724%. The scan enable tree's worst slew at SS is 0.240 ns. Both grades'
abstracts compared equal, tile and cluster. The recovered abstracts were
also compared by hand with release 1.3.1's hand-off LEFs from its release
run (``tests/lef_compare.py``): equal in size, pins and pin shapes, with only
the obstructions on the RVT implant layers new.

CI on a clean clone of 9aa9068 with an empty HOME passed (``ci: every step
passed``) in 57.1 minutes on five cores beside this run, and on one of
3d9f473, whose later commits change documents only, in 23.4 minutes on 14
cores with nothing else running.

Release 1.3.1
-------------

The figures of release 1.3.1 come from one ``make signoff CPUS=0-9`` from a
clean clone of commit 5df4686, with ``build/`` an empty folder. It ended with
exit status 0 after 123 minutes on 15 cores, beside CI on five of them::

  SIGNOFF PASS viq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_tile_scan_quiet: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS viq_tile_1ghz: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_cluster_scan_quiet: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS viq_cluster_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

  signoff: failed: release-views-1ghz

The run ended at 18:07 with status 2 on one project step of 26: at 1.0 GHz
the release views step wrote and checked the hand-off views and compared the
views with flat timing, but its new comparison of the delivered models asked
for the views of a recovered 1.0 GHz tile, because its sub-make did not pass
the release layout on. Commit 7af4bef passes it on. That comparison was then
run alone on the run's layouts (below). No whole run of 7af4bef was made.
Every other step passed, the abstracts of both grades compared equal at both
levels, and the grade and leakage reports were written.

Release 1.3.1 changes the 1.0 GHz top's layout alone. In release 1.3 that
top's timing-driven placement had drawn the scan enable tree's upper buffers
to the ends of their loads nearest the port, where they drove long wires from
one end and broke the slew limit. The tree's buffers are now centred on their
loads after timing-driven placement, and the limit repair on extracted wires
buffers a net that its wire, not its driver, puts over the slew limit
(``runs/speed_grade.rst``, *Scan enable slew*). The pending list
(``tb/pending``) is empty. The lock check is not applicable in a clone, which
has no locked copy beside it to compare.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
     - virus power
     - IR drop VDD, VSS
     - worst slew at SS
   * - ``viq_tile``, ``viq_tile_scan_quiet``
     - +110.6 ps
     - +5.65 ps
     - 3.596 mW
     - 0.107%, 0.114%
     - as in release 1.3
   * - ``viq_cluster``
     - +55.1 ps
     - +5.17 ps
     - 34.62 mW
     - 0.345%, 0.351%
     - as in release 1.3
   * - ``viq_cluster_scan_quiet``
     - +55.3 ps
     - +5.22 ps
     - 34.63 mW
     - 0.346%, 0.351%
     - as in release 1.3
   * - ``viq_tile_1ghz``
     - +24.3 ps
     - +6.03 ps
     - 4.565 mW
     - 0.128%, 0.135%
     - as in release 1.3
   * - ``viq_cluster_1ghz``
     - +12.4 ps
     - +4.59 ps
     - 43.85 mW
     - 0.449%, 0.444%
     - 0.313 ns (``rebuffer5296/A``); tree 0.220 ns

Every run matched the figures of ``runs/signoff.csv`` (the record check); the
1.0 GHz top's rows there are release 1.3's, and its new figures lie within
2% of them (setup within 2% of the period).

The scan enable tree at SS, from the run's grade report
(``build/signoff/grade_report/scan_enable_*.rpt``), level by level in
``runs/scan_enable_tree.rst`` (*Tree by level and grade*). Worst slew and
its margin to 0.32 ns::

  tile, 0.8 GHz   0.1699 ns  +0.150 ns  scan_enable_1_15892/A   (level 2's nets)
  top, 0.8 GHz    0.1886 ns  +0.131 ns  scan_enable_1_322441/A  (level 2's nets)
  tile, 1.0 GHz   0.1267 ns  +0.193 ns  scan_enable_1_22899/A   (level 2's nets)
  top, 1.0 GHz    0.2202 ns  +0.100 ns  scan_enable_3_02445/A   (the port buffer's net)

Checksums of release 1.3.1's DEFs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five DEFs other than the 1.0 GHz top's equal those of release 1.3's
release run, byte for byte (md5 and sha256 as listed under release 1.3
below). The 1.0 GHz top's:

.. list-table::
   :header-rows: 1

   * - DEF
     - md5
     - sha256
   * - ``build/viq_cluster_1ghz/final/viq_cluster.def`` (1.0 GHz cluster)
     - ``617fcfa49d0a65a855575d40f19774a9``
     - ``4829d1964970e8408b4b147a8c00c4b86fa82ef6b87752f8ba15232516b62791``

The project's own steps all passed, on the 0.8 GHz layouts with the figures
of release 1.3. On the 1.0 GHz layouts:

- floorplan checks (tile 52.14%) and the bump feed points;
- scan shift through 4 and 37 chains, reset from X, the spare check on the
  list written from this layout (commit 5df4686; 338 cells in place), SLVT
  11.46% in the tile, 2.81% in the top and 10.43% over both levels, and
  29,216 top instances with the eight tiles (245,016 in all);
- flat timing with the boundary nets joined: insertion 578.4 ps and skew
  61.3 ps at SS, setup +28.6 ps at SS and hold +4.6 ps at FF (release 1.3:
  553.8 ps, 46.8 ps, +32.4 ps, +5.9 ps);
- the hand-off views, and the tile model's accuracy on them: worst optimism
  +0.74, +0.96 and +1.27 ps on setup and +1.52, +0.76 and +1.21 ps on hold at
  SS, TT and FF (at most 2 ps, the integrator's margin);
- the combined drop at 1.25 times the virus power: 0.721% VDD and 0.724% VSS
  against 3%;
- the two grades' abstracts, tile and cluster, equal in size, pins and every
  pin shape (``tests/lef_compare.py``);
- the grade report (``runs/speed_grade.rst``).

CI on a clean clone of 5df4686 with an empty HOME passed (``ci: every step
passed``) in 31.4 minutes on five cores beside this run, and on one of
2cba121, which declares the release, in 23.1 minutes on 15 cores with
nothing else running.

Release 1.3
-----------

Release 1.3 adds a 1.0 GHz grade of the same block. It is release 1.2's
function, the frozen RTL with ``eco/scan_quiet/rtl.patch``, synthesized and
laid out at 1.0 ns on the 0.8 GHz grade's outline, pins, grid and tile
places, so that either grade drops into the same place
(``doc/specification.rst``, *Speed grade at 1.0 GHz*). It needed no RTL
change. One flow builds both grades, and ``GRADE`` picks the grade
(``flow/grades/``). How the 1.0 GHz grade was closed, at 52% in the tile,
with the scan ports budgeted from the top's paths and the top on the 0.8 GHz
pin shapes, is recorded in ``runs/speed_grade.rst``.

The figures of release 1.3 come from one ``make signoff CPUS=4-11`` from a
clean clone of commit 17f0a8d, with ``build/`` an empty folder. It ended with
exit status
2 (make) after 175 minutes on 15 cores, beside CI on 7 of them and further drc
draws on four::

  SIGNOFF PASS viq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_tile_scan_quiet: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS viq_cluster_scan_quiet: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS viq_tile_1ghz: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF FAIL viq_cluster_1ghz (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: failed: signoff-viq_cluster_1ghz checks-1ghz

The run builds the 0.8 GHz grade as release 1.2.1 does, the frozen design
and its ECO, and then the 1.0 GHz grade's two levels from the patched sources
(``runs/speed_grade.rst``). Its steps run three at a time, and each step's
log is in ``build/signoff/steps/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
     - virus power
     - IR drop VDD, VSS
   * - ``viq_tile``
     - +110.6 ps
     - +5.65 ps
     - 3.596 mW
     - 0.107%, 0.114%
   * - ``viq_tile_scan_quiet``
     - +110.6 ps
     - +5.65 ps
     - 3.596 mW
     - 0.107%, 0.114%
   * - ``viq_cluster``
     - +55.1 ps
     - +5.17 ps
     - 34.62 mW
     - 0.345%, 0.351%
   * - ``viq_cluster_scan_quiet``
     - +55.3 ps
     - +5.22 ps
     - 34.63 mW
     - 0.346%, 0.351%
   * - ``viq_tile_1ghz``
     - +24.3 ps
     - +6.03 ps
     - 4.565 mW
     - 0.128%, 0.135%
   * - ``viq_cluster_1ghz``
     - +19.0 ps
     - +4.92 ps
     - 43.81 mW
     - 0.438%, 0.444%

The 0.8 GHz grade's ECO goals held as in release 1.2.1. Every run matched the
figures that ``runs/signoff.csv`` holds for its configuration (the record
check); the 1.0 GHz rows come from record runs of the working tree's build of
ef3a229 (commit 17f0a8d), whose layouts are those of the release run.

Checksums of the final DEFs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 0.8 GHz grade's four DEFs of this run equal those of release 1.2.1's
release run, byte for byte. A later release can compare its own with these:

.. list-table::
   :header-rows: 1

   * - DEF
     - md5
     - sha256
   * - ``build/viq_tile/final/viq_tile.def`` (0.8 GHz tile, frozen design)
     - ``34d90fa6c30579ae044dd4d2d789c81d``
     - ``c0a432b0dd1f13663a3d2ce0788b927f70a127627eecc4994351c328e50bfa48``
   * - ``build/viq_cluster/final/viq_cluster.def`` (0.8 GHz cluster, frozen design)
     - ``8fb0be2d2b8696e593ca95266221787f``
     - ``3b996c8c9c97dce0d1fd024deb7e61104fc1fe2ed1450bb373dc14102e1ee62d``
   * - ``build/viq_tile/scan_quiet/viq_tile.def`` (0.8 GHz tile, ECO (released))
     - ``28c129e2e2ae884b134afeac58459cc6``
     - ``d53873ca8362fe9632169a90306f7d919dd14bbd9cff4e385a9dc2e4c54bf5e9``
   * - ``build/viq_cluster/scan_quiet/viq_cluster.def`` (0.8 GHz cluster, ECO (released))
     - ``6724e9e11bd86a14a718affc7d864a06``
     - ``92f6b9288607e9e8ccdd835d99724ffc96e96fabbaa880a46b75ccb94ce6aa9b``
   * - ``build/viq_tile_1ghz/final/viq_tile.def`` (1.0 GHz tile)
     - ``5e80e951bbc6f8892c197d0e2f377ae9``
     - ``7fa842c18cf6ae17e692c88f683897934a7ee470d50a7dc390b8e0e011ba29d8``
   * - ``build/viq_cluster_1ghz/final/viq_cluster.def`` (1.0 GHz cluster)
     - ``b5551bff7940cbfb87e91f4e60789e71``
     - ``a300e20fb8da37c003b399e494d43ce5318dddaf90ad9f83036c92d791343126``

The project's own steps all passed:

- both floorplan checks and the bump feed points on every set of layouts; the
  1.0 GHz tile at 52.14% against 52% +- 0.5, and both grades' channels;
- scan shift through 4 and 37 chains, reset from X, the SLVT share and the
  instances on every set; the 1.0 GHz tile at 11.46% SLVT, its top at 2.78%
  and both levels at 10.43%, and the 1.0 GHz top at 29,245 instances;
- flat timing in both modes at SS and FF with the boundary nets joined: on the
  0.8 GHz ECO's layouts insertion 576.1 ps and skew 68.3 ps at SS and hold
  +5.2 ps at FF, as in release 1.2.1; on the 1.0 GHz layouts insertion
  553.8 ps and skew 46.8 ps at SS, setup +32.4 ps at SS and hold +5.9 ps at
  FF;
- the gated outputs' slack on the 0.8 GHz layouts (``eco-paths``);
- the hand-off views of both grades, each checked, and the tile model's
  accuracy on them: worst optimism in the 0.8 GHz grade +0.89, +1.13 and
  +1.44 ps on setup and +1.12, +1.32 and +1.97 ps on hold at SS, TT and FF, in
  the 1.0 GHz grade +0.75, +1.16 and +1.49 ps on setup and +1.41, +0.88 and
  +1.15 ps on hold;
- the combined drop at 1.25 times the virus power: 0.566% VDD and 0.582% VSS
  at 0.8 GHz, 0.707% and 0.724% at 1.0 GHz, against 3%;
- the two grades' abstracts compared by ``tests/lef_compare.py``: tile and
  cluster equal in size, pins and every pin shape;
- the grade report (``runs/speed_grade.rst``).

Two steps failed, both on the 1.0 GHz top. Sign-off's ``electrical`` check
found 11 inputs of the scan enable tree's level-1 buffers over the slew limit
at SS (10 at TT and FF), the worst ``scan_enable_1_272436/A`` at 0.394 ns
against 0.32 ns; every other check of ``viq_cluster_1ghz`` passed. The
project's ``checks-1ghz`` step failed its spare check only, on 11 cells of the
group ``spare_ready``: the committed list had been written before the top took
the 0.8 GHz grade's pin shapes, and the group, which stands at the
``disp_ready`` port buffers, moved about 15 um with them. Commit 2195bb8 wrote
the list again from the final layout of ef3a229, which this run rebuilt byte
for byte, and ``tests/spare_check.py`` passes on this run's layout with it.
The slew is on the pending list (``tb/pending``). A sign-off run of the
electrical check alone on this run's layout, with that list, marks the six
slew items open (``open: electrical``), so a whole run would read SIGNOFF
OPEN. No clean run of 2195bb8 or later was made. Release 1.3.1 closes both
the slew and the spare check.

CI on a clean clone of 17f0a8d with an empty HOME passed (``ci: every step
passed``) in 37.5 minutes on 7 cores beside this run.

Release 1.2.1
-------------

Release 1.2.1 changes no function and no layout of release 1.2. It keeps the
RTL and bench of release 1.1 in ``rtl/`` and ``tb/`` as the frozen design,
and holds release 1.2's change apart in ``eco/scan_quiet/``: patches that
make applies to a copy of the sources, and one layout script a level that
runs on the frozen design's final database (``doc/specification.rst``,
*Metal-only change of release 1.2*). No netlist is committed. The synthesis
of the frozen RTL repeats the netlists that release 1.2 committed, and the
frozen and ECO layouts equal release 1.2's, DEF for DEF
(``runs/eco_quiet.rst``). Flat timing now joins the two parts of every net
that crosses a tile's edge (``runs/flat_timing_stitch.rst``). That moved no
flat figure, and the tile model's worst hold optimism fell from 7.5 to
2.0 ps.

Release 1.2.1 rests on one ``make signoff CPUS=0-7`` from a clean clone of
commit 90d06d5, with ``build/`` an empty folder. It ended with exit status
0 after 80 minutes on 15 cores, with sign-off's drc check
running further draws on four of them::

  SIGNOFF PASS viq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_tile_scan_quiet: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS viq_cluster_scan_quiet: 30 passed; not applicable: lock, antenna, rebuilt, faults
  signoff: every step passed

The run builds the frozen design (release 1.1) from ``rtl/`` and the ECO of
release 1.2 on its final layouts (``runs/eco_quiet.rst``), and runs its steps
three at a time. Each step's log is in ``build/signoff/steps/``. The frozen
design's configurations have no frozen table; the ECO's judge it from the
frozen final DEF and hold their goals:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
     - power
     - IR drop VDD, VSS
     - frozen: cells added, removed, resized, moved; nets rerouted
   * - ``viq_tile``
     - +110.6 ps
     - +5.65 ps
     - 3.596 mW
     - 0.107%, 0.114%
     - n/a
   * - ``viq_tile_scan_quiet``
     - +110.6 ps
     - +5.65 ps
     - 3.596 mW
     - 0.107%, 0.114%
     - 0, 0, 0, 0; 4
   * - ``viq_cluster``
     - +55.1 ps
     - +5.17 ps
     - 34.62 mW
     - 0.345%, 0.351%
     - n/a
   * - ``viq_cluster_scan_quiet``
     - +55.3 ps
     - +5.22 ps
     - 34.63 mW
     - 0.346%, 0.351%
     - 0, 0, 0, 0; 20

The ECO's goals held: no cell added, removed, resized or moved, 4 and 20
nets routed again (at most the nets that the ECO scripts rewire), and the
``scan_quiet`` test checked the outputs in 800 core and 100 ring cycles of
shift at both levels. Every run matched the figures that ``runs/signoff.csv``
holds for its configuration (the record check), which the record runs of
the working tree's build of 7ea9bb3 wrote (commit dec6112). The clone stood
outside the project's parent folder, so the lock check had nothing to
compare there (N/A). The configurations were checked against the locked
files in those record runs and passed.

The project's own steps all passed:

- both floorplan checks and the bump feed points, on both sets of layouts;
- scan shift through 4 and 37 chains, reset from X, the SLVT share, the
  spare lists (none used in the frozen design, 2 of the tile's and 9 of the
  top's in the ECO) and 29,711 top instances, on both sets;
- flat timing in both modes at SS and FF with the boundary nets joined: on
  the ECO's layouts insertion 576.1 ps and skew 68.3 ps at SS, hold +5.2 ps
  at FF; on the frozen design's 575.7 ps, 68.2 ps and +5.2 ps;
- the gated outputs' slack on both layouts (``make eco-paths-tile``,
  ``eco-paths-cluster``), with the figures of ``runs/eco_quiet.rst``;
- the hand-off views of both levels from the ECO's layouts, each checked,
  and the tile model's accuracy on them: worst optimism +0.89, +1.13 and
  +1.44 ps on setup and +1.12, +1.32 and +1.97 ps on hold at SS, TT and FF,
  within the 2 ps that ``doc/integration.rst`` asks an integrator to keep;
- the drop of both levels at 1.25 times the virus power, 0.566% on VDD and
  0.582% on VSS against 3% (``tests/virus_ir.py``).

Not in the run: the DRC draws beyond each run's own (``runs/drc_sampling.rst``)
and CI, which ran on its own clone.

Release 1.2
-----------

Release 1.2 changes one function. While ``scan_en`` is 1, every
``iss_valid``, every ``disp_ready`` bit and ``ring_out_valid`` are 0, so
shifting chains offers no micro-op to the pipes, no acceptance to rename and
no response to the ring master. With ``scan_en`` at 0 nothing changes
(``doc/interface.rst``, *Scan*). The change is a metal-only ECO on the
layouts of release 1.1 (``runs/eco_quiet.rst``). It rewires spare cells, one
NOR2 in each tile and nine gates of two groups at the top, and sign-off's
frozen check finds no cell added, removed, resized or moved, and 4 and 20
nets routed again. The bench test ``+test=scan_quiet`` holds the three
outputs to 0 during shift on the RTL and, in sign-off's gate-level runs, on
the final netlists, where the chains really shift. It fails on the RTL of
release 1.1. The gated outputs keep at least +250 ps of setup at SS.

Release 1.2 rests on one ``make signoff CPUS=0-7`` from a clean clone of
commit 418d7c2, with ``build/`` an empty folder. It ended with exit status
0 after 98 minutes on 15 cores, with other runs on the cores
that it left::

  SIGNOFF PASS viq_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_cluster: 30 passed; not applicable: lock, antenna, rebuilt, faults

The flow rebuilt release 1.1's layouts from the committed netlists, wrote them
to ``build/LEVEL/eco/base/`` and applied the metal-only ECO in the ``eco``
stage. The final DEFs of both levels are byte-identical
to those of the build that ``runs/eco_quiet.rst`` records. The clone stood
outside the project's parent folder, so the lock check had nothing to compare
there (N/A); it passed in the record runs of both levels from the working
tree at 418d7c2, whose ``signoff/`` files are the same. Both sign-off runs matched the figures that
``runs/signoff.csv`` holds for these layouts (the record check), and every
project check passed: bump points, both floorplan checks, scan shift through
4 and 37 chains, reset from X, flat timing in both modes at SS and FF at both
levels, the SLVT share, both spare lists (the tile's NOR2 and the top's nine
gates now used) and 29,711 top instances. The ECO, its frozen check and the
gated outputs' slack are recorded in ``runs/eco_quiet.rst``.

Not in the run: ``make handoff`` and ``make model-accuracy``. Both were run
on the same layouts as commit 418d7c2 builds them, in the build of
``runs/eco_quiet.rst``: ``make handoff-views-tile handoff-views-cluster
CPUS=8-9,12-13`` passed in 59 s once the chain count left out the spare flops
(1700892; it had stopped on the tile's two since release 1.1), and the model's
accuracy is in ``runs/model_accuracy.rst``, section *On the release 1.1 and
1.2 layouts*.

Release 1.1
-----------

Release 1.1 adds spare cells to both levels, so that later fixes can be made
in the metal layers alone (``doc/specification.rst``, *Spare cells*;
``runs/spare_cells.rst``): 101 instances (8.7 um2) in each tile and 338
(29.6 um2) in the top. It changes no function. The cluster's setup margin at
SS fell from +80.9 to +55.1 ps, and the top holds 29,711 instances, 289 under
its ceiling.

Release 1.1 rests on one ``make signoff CPUS=0-7`` from a clean clone of
commit baf461b, with ``build/`` an empty folder. It ended with exit status 0
after 94 minutes on 15 cores::

  SIGNOFF PASS viq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs matched the figures that ``runs/signoff.csv`` holds for the same
layouts (the record check), and every project check passed, the spare lists
of both levels among them. The figures and what the spare cells cost are in
``runs/spare_cells.rst``, section *Release 1.1 layouts*. ``make handoff`` was
not run for this release.

Release 1.0.1
-------------

Release 1.0.1 rests on one ``make signoff`` from a clean clone of commit
eaf131c, with ``build/`` an empty folder::

  git clone REPOSITORY release && cd release
  make signoff CPUS=0-7

It rebuilt both levels from the RTL to GDS and ended with exit status 0
after 93 minutes on 15 cores, with SIGNOFF PASS for both levels and every
project check passing. The pending list, then ``signoff/pending``, was
empty. The run of release 1.0 is described further below.

Release 1.0.1 changes no function of release 1.0. It writes the tile's
timing models with the derates that their setup and hold checks had left
out, which had made them up to 41 ps optimistic (``runs/model_accuracy.rst``),
so the cluster was laid out again. It also moves every change to the routed
database into a stage of its own (the ``eco`` stage below, now called
``repair``), keeps one copy of the specification, checks every document and
holds the tile's utilization to half a point. Its RTL, and that of release
1.1, is that of commit ac02d39, which ``rtl/`` still holds. What changed, and
which run shows it:

.. list-table::
   :header-rows: 1

   * - change
     - commits
     - shown by
   * - one copy of the specification, and ``make docs``, which builds every
       ``.rst`` with docutils and fails on a warning or a repeated title
     - f29b589, 10d99e9
     - ``make docs``: 16 repeated titles on the specification of ec5cbcd,
       none now
   * - the ``eco`` stage between ``route`` and ``final``, and the tile's
       ``setup.tcl``
     - c93516e, 85ec39a
     - both levels rebuilt from synthesis gave final DEFs byte-identical to
       those of ec5cbcd
   * - what sign-off's DRC check sampled, and two more draws a level
     - c12c85c
     - ``runs/drc_sampling.rst``
   * - tile timing models written with the derates, and their accuracy
       against flat timing
     - bb6fe9b, a38447c, 50d31b5, d3ca4bf
     - ``runs/model_accuracy.rst``; worst optimism at SS, TT and FF from
       +41.1, +31.4 and +24.3 ps (setup) and +14.8, +10.9 and +8.6 ps (hold)
       to +1.1, +1.3 and +1.5 ps and +2.1, +1.9 and +2.3 ps
   * - the routed tile held to 52% within half a point
     - e98e4a8
     - 52.15% in this run; the placed DEF judged as routed fails
   * - the drop maps' titles, the README's size terms
     - 92d6d58, 45443ce
     - documents only

The tile's layout is byte-identical to that of release 1.0, so its figures
did not move. The cluster's did, because its repairs now see the derated tile
checks:

.. list-table::
   :header-rows: 1

   * - figure, ``viq_cluster``
     - release 1.0
     - release 1.0.1
   * - verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - setup at SS, func
     - +82.5 ps
     - +80.9 ps
   * - hold at FF, func
     - +3.04 ps
     - +8.14 ps
   * - setup at SS, shift
     - +0.42 ns
     - +0.47 ns
   * - power, virus window at TT, with the tiles
     - 35.16 mW
     - 35.15 mW
   * - static drop, VDD and VSS
     - 0.425%, 0.356%
     - 0.356%, 0.356%
   * - top cells and tiles (``make instances-cluster``)
     - 28,803
     - 28,988
   * - flat timing, SS: setup, hold, insertion, skew
     - +82.5, +5.3, 586.6, 58.8 ps
     - +80.9, +9.2, 580.3, 63.4 ps
   * - flat timing, FF: hold, insertion, skew
     - +1.4, 362.3, 35.8 ps
     - +5.9, 358.1, 39.5 ps
   * - flat timing, shift: hold at SS and FF
     - +11.7, +3.6 ps
     - +11.7, +5.9 ps
   * - SLVT share, top and both levels
     - 1.03%, 0.93%
     - 1.16%, 0.95%
   * - DRC markers judged
     - 0 in 188 of 936 windows
     - 0 in 188 of 936 windows

The cluster's worst setup path is now inside the top (``u_wakeup.tag_preg``
to dispatch's steering registers) rather than at a tile port, and the flat
hold at FF, +5.9 ps, lies inside tile 2, where the tile's own layout keeps
6 ps. The top gained 185 cells, most of them repair on paths into the tiles.
The tile's run gave the same verdict and figures as in release 1.0 (SIGNOFF
PASS, 28 checks, setup +118.9 ps, hold +5.95 ps, 3.649 mW, drop 0.092% and
0.091%, 0 DRC markers in 36 of 81 windows). The figures of both runs matched
``runs/signoff.csv`` (the record check), whose cluster rows were written by
runs on the development tree's layouts of commit 94646ec.

The last lines of the two runs::

  SIGNOFF PASS viq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project checks gave: bump feed points equal; tile floorplan and scan pass
(52.15% routed, 4 chains of 819); cluster floorplan pass (channels 8.208 and
8.1 um, spine 48.06 um); scan shift through 4 and 37 chains (30,898 flops)
pass; reset from X pass at both levels; flat timing pass in both modes at both
corners; SLVT share pass; top instances 28,988 within 30,000. ``make handoff``
was not run for this release.

Release 1.0
-----------

Release 1.0 rests on one ``make signoff`` from a clean clone of commit
7fcc29a, with ``build/`` an empty folder, followed by ``make handoff`` in the
same clone::

  git clone REPOSITORY release && cd release
  make signoff CPUS=0-7
  make handoff CPUS=0-7

``make signoff`` synthesizes both levels, takes each to GDS (the tile with its
views first), runs the sign-off command on the tile and then on the cluster,
and then the project's own checks: the bump feed points, the floorplan and
scan checks of both levels, scan shift through every chain, reset from X,
flat timing in both modes at both corners, the SLVT share and the top's
instances. Every step runs, and the target fails if any of them failed.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``viq_tile``
     - ``viq_cluster``
   * - verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - setup at SS, func
     - +118.9 ps
     - +82.5 ps
   * - hold at FF, func
     - +5.95 ps
     - +3.04 ps
   * - setup at SS, shift
     - +5.19 ns
     - +0.42 ns
   * - power, virus window at TT
     - 3.649 mW
     - 35.16 mW with the tiles
   * - static drop, VDD and VSS
     - 0.092%, 0.091%
     - 0.425%, 0.356%
   * - die area
     - 7,261.1 um2 (goal 7,262)
     - 89,604 um2 (goal 89,605)
   * - utilization
     - 52.1%
     - 70.4% with the tiles
   * - placed cells
     - 26,322
     - 28,795 and 8 tiles
   * - DRC markers judged
     - 0
     - 0

The last lines of the two runs::

  SIGNOFF PASS viq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS viq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (the record
check, 21 and 22 items), which holds the figures of the sign-off runs on the
same layouts built in the development tree at commit 282f6d7. The clean
build gave byte-identical DEF files for both levels.

Project checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bump feed points of ``signoff/viq_cluster.toml`` against the layout
     - equal
   * - tile floorplan and scan (``tests/floorplan_check.tcl``)
     - pass: 52.1% utilization, 4 chains of 819 flops, no chain mixes clocks
   * - cluster floorplan (``tests/cluster_floorplan_check.py``)
     - pass: channels 8.208 um (x) and 8.1 um (y), spine 48.06 um
   * - scan shift through every chain
     - tile 4 chains, cluster 37 chains of 140 to 1,138 flops (30,898 in
       all), all pass
   * - reset from X
     - both levels, 400 core cycles with no unknown control output
   * - flat timing, func, SS (limits 595 ps and 100 ps)
     - setup +82.5 ps, hold +5.3 ps, insertion 586.6 ps, skew 58.8 ps
   * - flat timing, func, FF
     - setup +322.3 ps, hold +1.4 ps, insertion 362.3 ps, skew 35.8 ps
   * - flat timing, shift, SS and FF
     - SS: setup +422.3 ps, hold +11.7 ps; FF: setup +803.4 ps, hold
       +3.6 ps
   * - SLVT share
     - tile 0.92%, top 1.03%, both levels 0.93% (2,224 of 239,371)
   * - top instances (``make instances-cluster``)
     - 28,803 with the tiles, ceiling 30,000

Flat timing and the limits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing passes every limit, but two margins are smaller than on the
layouts of 8bc63af. Flat hold at FF is +1.4 ps (it was +5.6 ps), on
``scan_in[3]`` into the first flop of tile 0's chain. The top no longer keeps
20 ps of hold on every end, only 3 ps at registers behind its input ports,
and this end lies inside the tile, whose own layout keeps 5 ps. The flat
netlist reads it 4 ps worse than the tile's timing model, as it read hold
inside a tile before. Insertion at SS is 586.6 ps against the limit of
595 ps (it was 568 ps), at a column register of tile 4's branch. The tile's
clock buffers now carry placement padding for the power grid, and the top's
register branches are delayed to the tile's insertion of its view (165 ps).

Time
~~~~

On 15 cores, ``make signoff`` took 84 minutes (exit status 0) and
``make handoff`` 89 seconds (exit status 0). Each sign-off run took about
half an hour, and the cluster's four flat timing runs about 24 minutes.

An earlier clean run of commit 97f3c95 gave the same sign-off verdicts and
figures, but its ``make signoff`` ended with status 1: the bump feed point
check ran in ``/bin/sh`` when called as its own make, and stopped on a syntax
error in its process substitution. Commit 7fcc29a runs it in bash. The
layouts of the two runs are the same, since the change touches only that
step.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` wrote every view of both levels into ``build/handoff/``: the
cluster's GDS merged with its eight tiles, the LEF abstracts, Liberty models
at SS, TT and FF, the netlists with their chain order, SPEF at each corner,
and one stand-alone SDC a mode. The stand-alone SDC of each level and mode
gave the same worst slack as the project's SDC at every corner. The layout
picture in the README was drawn from this run's GDS (``make picture``).
