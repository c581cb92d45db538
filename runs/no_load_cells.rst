Cells without loads
===================

Every cell of a layout must serve the function. ``tests/no_load_check.tcl``
reads a layout and lists each cell none of whose outputs reaches an instance
input or a port. Spare cells (named ``spare_`` and held in the layout's spare
list), tie, tap, fill and decap cells are set aside. A cell that
``tests/no_load_known.txt`` lists for the layout is reported as known, with
its cause; any other such cell fails the check, and so does a listed cell that
the layout no longer holds. The check runs on both levels of the layouts that
``make checks`` judges, so ``make signoff`` runs it on every layout in its
``checks-final``, ``checks-scan_quiet``, ``checks-low_leakage`` and
``checks-1ghz`` steps.
``make no-load-cases`` runs it on the small DEFs of ``tests/cases/no_load/``:
a clean one passes, and one with a buffer on a net without loads and an
inverter with its output open fails unless both are listed.

Release 1.3.1
-------------

On the layouts of release 1.3.1's release run:

.. list-table::
   :header-rows: 1

   * - layout
     - cells checked
     - without a load
   * - ``viq_tile/final``
     - 26,410
     - none
   * - ``viq_tile/scan_quiet``
     - 26,410
     - ``_22145_`` (INVx1), known
   * - ``viq_cluster/final``, ``viq_cluster/scan_quiet``
     - 29,370
     - none
   * - ``viq_tile_1ghz/final``
     - 26,875
     - none
   * - ``viq_cluster_1ghz/final``
     - 28,874
     - three BUFx4 leaves of the scan enable tree

The tile's inverter ``_22145_`` drove ``iss_valid``'s port buffer until the
ECO of release 1.2 put the spare NOR2 ``spare_valid_nor2`` in its place
(``runs/eco_quiet.rst``). A metal-only change removes no cell, so the inverter
keeps its place with its input on ``spare_valid_lo`` and its output open.
``tests/no_load_known.txt`` lists it for ``viq_tile/scan_quiet``, since the
0.8 GHz layouts are released and are not laid out again, and for
``viq_tile/low_leakage``, where the leakage recovery of release 1.4 swapped it
to RVT like any other cell with slack.

The 1.0 GHz top failed::

  FAIL scan_enable_0_1452160 BUFx4_ASAP7_75t_L: Y on net scan_enable_0_1452155 with no load
  FAIL scan_enable_0_2102225 BUFx4_ASAP7_75t_L: Y on net scan_enable_0_2102220 with no load
  FAIL scan_enable_0_2162231 BUFx4_ASAP7_75t_L: Y on net scan_enable_0_2162226 with no load

The tree is planned on the first placement, 394 leaves of at most 12 loads.
After timing-driven placement the top's placement script moves each load that
lies more than 40 um from its leaf to the nearest leaf (*Scan enable strays*
in ``flow/viq_cluster/place.tcl``), 202 loads in this top. Every load of
three leaves moved, and the leaves were left driving nothing.

Fix
---

After the moves, the placement script now removes each leaf without loads
together with its net, and then any buffer above that has lost its last
load. The net above keeps its don't-touch. In the 1.0 GHz top the three
leaves go and the second centring moves 428 buffers instead of 431::

  scan enable loads moved to a nearer leaf: 202
  scan enable buffers removed without loads: 3
  scan enable buffers centred on their loads again: 428

The 0.8 GHz top keeps a load on every leaf (200 moves, 0 removed), so its
placement is unchanged. Its place DEF and every later stage's DEF, final
included, rebuilt equal to release 1.3.1's byte for byte.

The first layout with the fix (commit b8e68b7) failed sign-off's
``electrical`` check by one pin, ``rebuffer4250/A`` at 0.3277 ns against
0.32 ns at SS. The repair stage had upsized its driver in the second round,
and the third round, the last, still counted the violation. The top's repair
stage now runs its rounds once more while a slew or capacitance limit is
broken (``flow/viq_cluster/repair.tcl``). That took the driver from BUFx4f to
BUFx6f and left no violation. The 0.8 GHz top's repair ends with none, so it
does not take the extra rounds.

1.0 GHz top
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.3.1
     - b8e68b7
     - bd57768
   * - setup at SS (sign-off)
     - 0
     - +12.4 ps
     - +9.0 ps
     - +9.0 ps
   * - hold at FF (sign-off)
     - 0
     - +4.59 ps
     - +5.59 ps
     - +5.59 ps
   * - worst slew at SS (sign-off)
     - 0.32 ns
     - 0.313 ns
     - 0.328 ns
     - 0.317 ns
   * - instances without taps and fill
     - 30,000
     - 29,216
     - 29,279
     - 29,279
   * - flat insertion and skew of ``core_clk`` at SS
     - 595 ps, 100 ps
     - 578.4 ps, 61.3 ps
     - 588.3 ps, 77.0 ps
     - 588.3 ps, 77.0 ps
   * - scan enable tree, worst slew at SS
     - 0.32 ns
     - 0.220 ns
     - 0.240 ns
     - 0.240 ns
   * - scan enable leaves, cells without a load
     -
     - 394, 3
     - 391, 0
     - 391, 0
   * - sign-off
     -
     - PASS
     - FAIL (``electrical``)
     - PASS

Sign-off (``signoff run signoff/viq_cluster_1ghz.toml``) passed on the layout
of bd57768, with the 1.0 GHz tile's own run beside it, as did ``make checks
GRADE=1ghz CHECKS_LAYOUT=final``. Its spare check reads the list that commit
da76870 wrote from the layout of b8e68b7, in which 41 of the 338 rows moved
with the spine's cells. The extra repair rounds moved no spare cell. The worst slew is now ``rebuffer4711/A``, 3.1 ps under the limit. The
fix costs some timing margin: setup at SS fell by 3.4 ps (now on the path
from ``u_dispatch.credit[14]`` to ``u_dispatch.credit[22]``), hold repair took
63 more buffers, and flat insertion rose by 9.9 ps, 6.7 ps under its limit.
The flat figures and the tree are the same on both layouts with the fix,
since the extra repair rounds touched one driver. The tile is unchanged and
its DEF equals release 1.3.1's.

The new top's final DEF has md5 ``6596ba2df4d563eabd809fbff8a66b74`` and
sha256 ``62af8c80d07f7e6562812c2abaf5f0062ba8f975cf4ba8dfe258c00f01534c3f``.
Its hand-off views, the tile model's accuracy on them, the drop at the virus
power, the comparison of the grades' abstracts and the grade report were not
run again on it.
