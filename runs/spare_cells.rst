Spare cells
===========

Release 1.1 adds spare cells to both levels (``doc/specification.rst``,
*Spare cells*). This record covers the builds that placed them, what they
cost, and the three faults of the top that the rebuilt layouts showed on the
way. The builds below were made before the tile's derated timing models of
release 1.0.1 joined the same history, so their cluster saw the earlier
models. The commits named here hold the same changes on top of release 1.0.1,
and the section *Release 1.1 layouts* gives the figures of both levels as
release 1.1 builds them. The development builds were made with::

  make -f tools/flow.mk LEVEL=viq_tile final gds views CPUS=12-14 THREADS=3
  make -f tools/flow.mk LEVEL=viq_cluster final gds CPUS=12-14 THREADS=3
  make checks CPUS=12-14

Tile
----

A first set of sixteen groups and three flops (15.3 um2) routed at 52.48%,
0.02 point under the floorplan check's bound, because the repair added
8.0 um2 of buffers beyond the spares (a trial before commit 5d071ac, not
kept). The set was cut to nine groups and two flops (8.73 um2, commit
5d071ac), and the repair again added 8.3 um2, so the tile routes at 52.39%. The changed placement gave the tile a tree of 145.0 to
166.0 ps at SS (154.5 to 166.4 ps in the release), and setup now ends on the
wakeup loop from ``flush_rob_q[2]``, 2.5 ps below the release. A tree bound
of 15 ps instead of 30, tried on the files of 16a528f and not kept, gave a
tree of 168.1 to 177.0 ps but took the tile to 52.91% and setup to
+72.5 ps.

Top
---

The first top with spare cells (commit 3eb4699) met timing but broke the
slew limit in shift mode::

  u_core_reset.u_test_mode_inv/A        320.00  330.05  -10.05 (VIOLATED)
  u_core_reset.u_bypass/A1              320.00  330.04  -10.04 (VIOLATED)

The timing-driven placement removes the port buffer of ``test_mode``, which
is constant in mode ``func``, and the new placement put the core reset
synchronizer 145 um from the pin. Commit 9f5c1ae keeps the top's own port
buffers through that placement. The next build broke the limit at one SE
pin::

  u_ring.iss_valid_q[7]$_SDFF_PP0_/SE   320.00  379.28  -59.28 (VIOLATED)

That ring flop sat 190 um from the leaf of the scan enable tree planned for
it on the first placement. Commit 5fadfd0 moves each load more than 40 um
from its leaf to the nearest leaf (188 of 4,722).

That layout failed flat timing on hold in all four runs, at port ends:
-2.4 ps (func, SS) and -2.1 ps (shift, SS) at ``wb_preg[36]`` into
``u_wakeup.tag_preg[36]``, which the layout read at +17.8 ps, and -3.4 ps
(func, FF) and -1.3 ps (shift, FF) at ``scan_in[3]`` into the first flop of
tile 0's chain, which the layout read at +6.9 ps at the tile pin. Flat timing
counts the ports from the mean clock arrival over the registers of both
levels. At SS that was 479.2 ps, against 500.6 ps at the top's own
registers, because the top's registers are balanced to the tiles' latest
insertion and the tile's tree had widened. At FF the tile's timing model
reads a path into the tile about 10 ps better than the flat netlist. In its
hold step the post-route repair stage (then called ``eco``) now gives every port that reaches a tile pin, and
every port whose ends the layout reads under 25 ps of hold at SS, 10 ps less
minimum input delay (commit 16a528f). Flat timing at FF then failed at
-0.2 ps on ``disp_uop[497]`` into a capture register, which the layout read
at +3.7 ps, so the registers behind input ports now keep 5 ps of extra hold
uncertainty in that step instead of 3 (commit 8f16aa4). That cost 73
instances.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release (282f6d7)
     - spare cells (8f16aa4)
   * - tile instances, routed
     - 26,322
     - 26,511, 101 of them spares
   * - tile utilization, routed
     - 52.15%
     - 52.39%
   * - tile setup, eco and final
     - +112.0 ps
     - +109.5 ps
   * - tile hold, eco and final
     - +5.95 ps
     - +5.66 ps
   * - tile shift mode, setup and hold
     - +5,189 ps, +5.95 ps
     - +5,169 ps, +5.66 ps
   * - top instances with the tiles
     - 28,803
     - 29,231, 338 of them spares
   * - cluster setup, eco and final
     - +74.6 ps
     - +133.5 ps
   * - cluster hold, eco and final
     - +4.54 ps
     - +5.38 ps
   * - cluster shift mode, setup and hold
     - +417.7 ps, +4.30 ps
     - +419.9 ps, +5.38 ps
   * - flat timing, func, SS: setup, hold
     - +82.5 ps, +5.3 ps
     - +110.5 ps, +7.3 ps
   * - flat timing, func, FF: hold
     - +1.4 ps
     - +1.8 ps
   * - flat insertion and skew at SS
     - 586.6 ps, 58.8 ps
     - 560.5 ps, 73.6 ps
   * - flat timing, shift, SS and FF: hold
     - +11.7 ps, +3.6 ps
     - +7.7 ps, +3.9 ps

The tile loses 2.5 ps of setup and 0.3 ps of hold to its wider tree. The
top gains setup, since its worst ends before were the tiles' scan outputs
and now are ``iss_credit`` ports into the tiles at +133.5 ps, and its
insertion falls by 26 ps with the tile's earlier registers. Flat skew grows
by 15 ps for the same reason: the tile's registers now spread from 145 ps,
while the top's registers are still balanced to the tile's latest. That also
takes 4 ps from the flat hold of the top's capture registers in shift mode
at SS, which flat timing reads from the mean arrival over both levels.

Checks
------

``make checks CPUS=12-14`` passed at both levels (exit 0).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - tile floorplan and scan (``tests/floorplan_check.tcl``)
     - pass: 52.39% routed, 4 chains of 819 flops, 3,276 of 3,276 scan
       flops on the chains
   * - cluster floorplan (``tests/cluster_floorplan_check.py``)
     - pass: channels 8.208 um (x) and 8.1 um (y), spine 48.06 um
   * - scan shift
     - tile 4 chains, cluster 37 chains of 140 to 1,138 flops (30,898 in
       all), all pass
   * - reset from X
     - both levels, 400 core cycles with no unknown control output
   * - flat timing, tile alone
     - all four pass; hold +20.8 ps at SS and +5.7 ps at FF, insertion
       172.0 ps at SS
   * - flat timing, cluster
     - all four pass, figures above
   * - SLVT share
     - tile 0.94%, top 1.69%, both levels 1.03% (2,477 of 241,311)
   * - top instances (``make instances-cluster``)
     - 29,231 with the tiles, ceiling 30,000
   * - spare cells against ``flow/LEVEL/spares.txt``
     - tile 101 and top 338 listed cells in place, none used

Equivalence
-----------

``make equiv-tile`` proved the placed tile equal to the RTL (EQUIVALENT, exit
0). The reference has 3,293 stores and the placed netlist 3,295, the two
spare flops among them. Nothing reads them or any spare gate, so no compared
point depends on them. The sign-off command's ``equiv`` and ``rtl`` checks on
the final tile passed, each on 3,276 registers, so they leave the spare flops
out::

  PASS  equiv        5 of 5 items passed, 26 s
  PASS  rtl          6 of 6 items passed, 98 s
          note: not a full proof: 3 of 9977 compare points rest on 20000
          random cycles (u_entry_array.free_count[1], u_entry_array.free_count[2],
          u_entry_array.free_count[3])

Release 1.1 layouts
-------------------

Commit baf461b builds both levels with the spare cells and the derated tile
models. The tile's layout is byte-identical to the development build above.
The top's spare groups moved with its placement (302 of 338 cells), so its
list ``flow/viq_cluster/spares.txt`` was taken again from this build (commit
0b7a568). Full sign-off runs on these layouts, which wrote
``runs/signoff.csv``, gave SIGNOFF PASS at both levels::

  SIGNOFF PASS viq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS viq_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0.1
     - release 1.1 layouts (baf461b)
   * - tile: sign-off setup at SS and hold at FF
     - +118.9 ps, +5.95 ps
     - +110.6 ps, +5.65 ps
   * - tile: power in the virus window, TT
     - 3.649 mW
     - 3.596 mW
   * - tile: instances, utilization routed
     - 26,322, 52.15%
     - 26,511, 52.39%
   * - cluster: sign-off setup at SS and hold at FF
     - +80.9 ps, +8.14 ps
     - +55.1 ps, +5.17 ps
   * - cluster: power with the tiles
     - 35.15 mW
     - 34.63 mW
   * - top instances with the tiles
     - 28,988
     - 29,711, 338 of them spares
   * - flat timing, func, SS: setup, hold, insertion, skew
     - +80.9, +9.2, 580.3, 63.4 ps
     - +55.1, +20.9, 575.7, 68.2 ps
   * - flat timing, func, FF: hold, insertion, skew
     - +5.9, 358.1, 39.5 ps
     - +5.2, 355.8, 41.1 ps

``make checks CPUS=8-11`` passed on these layouts: scan shift through every
chain, reset from X, flat timing in both modes at both corners (shift-mode
hold +20.9 ps at SS), SLVT 0.94% in the tile, 1.34% in the top and 0.99% over
241,791 instances, both spare lists in place with none used, and 29,711 top
instances.

The cluster gives up 26 ps of setup. Its worst path is now in the ring node
(``u_ring.iss_valid_q[7]`` to ``u_ring.issued[31]``, 32 levels), which the
placement with the spare groups and the kept port buffers put differently;
it was +81.8 ps in release 1.0.1. The top also holds 723 more instances than
in release 1.0.1: 338 spares and 389 more hold buffers. The post-route repair step now
keeps extra hold at the top's port ends and at the registers behind input
ports (commits 16a528f and 8f16aa4), which flat timing asked for. That leaves
289 instances under the ceiling of 30,000.

Not run
-------

No fix has used a spare yet, so the ECO path through the list is tried only
on a copy of the tile, where three reconnected cells were reported as used.
