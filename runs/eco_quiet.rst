Metal-only ECO of release 1.2
=============================

Release 1.2 holds ``iss_valid``, ``disp_ready`` and ``ring_out_valid`` at 0
while ``scan_en`` is 1 (``doc/specification.rst``, *Test*, and *Spare cells*,
section *Metal-only change of release 1.2*). It is an ECO on the frozen
design of release 1.1: ``rtl/`` and ``tb/`` hold release 1.1, and the change
is ``eco/scan_quiet/``, with the RTL patch (first made as commit 5aaa4d8),
the bench patch with ``+test=scan_quiet`` (2a81395, bdeef19), and one layout
script a level. This record covers how the frozen design and the ECO are
built apart, the spare cells that the change uses, the nets that it routes
again, sign-off's frozen check, and the slack of the gated outputs before and
after.

Release 1.2 itself (commit 8dc0c45) was built another way: it committed the
synthesized netlists of release 1.1 as ``flow/LEVEL/base.v``, changed
``rtl/`` and ``tb/`` in place, and ran the metal-only steps in the stage that
also held the frozen flow's post-route repair, with a frozen table in the
main sign-off configurations. Release 1.2.1 keeps the layouts and moves the
change apart, as the sections below describe.

The frozen design and the ECO apart
-----------------------------------

The layouts below were built in an empty build folder with the files of
commit 7ea9bb3::

  make -f tools/flow.mk LEVEL=viq_tile synth CPUS=0-3
  make -f tools/flow.mk LEVEL=viq_cluster synth CPUS=4-7
  make -f tools/flow.mk LEVEL=viq_tile final gds views eco eco-gds eco-views eco-synth CPUS=0-7
  make -f tools/flow.mk LEVEL=viq_cluster final gds eco eco-gds eco-synth CPUS=0-7

The synthesis of the frozen RTL repeats exactly. With its stamp line (the
first line) left out, each level's new netlist equals the committed
``flow/LEVEL/base.v`` of 8dc0c45 with its four-line comment left out, byte
for byte. The netlists were then deleted from the project.

Each built file was compared with the build of release 1.2's clean run:

.. list-table::
   :header-rows: 1

   * - file of release 1.2.1
     - compared with, in release 1.2
     - tile
     - cluster
   * - frozen design's final DEF (``final/LEVEL.def``)
     - the base layout's DEF (``eco/base/LEVEL.def``)
     - identical
     - identical
   * - frozen tile's views (``views/``, LEF and Liberty at three corners)
     - the base views (``base_views/``)
     - identical
     - n/a
   * - ECO's DEF and netlist (``scan_quiet/LEVEL.def``, ``.v``)
     - the final DEF and netlist (``final/``)
     - identical
     - identical
   * - ECO tile's views (``scan_quiet/views/``)
     - the final views (``views/``)
     - identical
     - n/a
   * - synthesis of the patched RTL (``scan_quiet/synth/LEVEL.v``)
     - the synthesis of release 1.2's RTL (``resynth/LEVEL.v``)
     - identical
     - identical
   * - ECO's GDS, record by record with the library's and each cell's
       time stamps left out
     - the final GDS
     - identical (1,064 bytes of time stamps differ)
     - identical (1,496 bytes)

The SPEF files differ in their ``*DATE`` line alone. So the frozen design's
layouts are those of release 1.1, and the ECO's those of release 1.2.

The frozen flow's post-route stage, which repairs hold and limits on the
extracted wires and places the tile's fill, is now called ``repair``; the
ECO is the ``eco`` target of ``tools/flow.mk``, a stage with its own
``inputs.md5`` that runs ``eco/scan_quiet/LEVEL.tcl`` on
``build/LEVEL/final/LEVEL.odb`` and writes its database, DEF, netlist, SPEF,
GDS and (tile) views to ``build/LEVEL/scan_quiet/``. The ECO script reads
the frozen final database in a fresh session, where release 1.2 ran the same
steps in the session of the repair rounds. The incremental global route and
the detailed router then gave the same wires.

A patch that does not apply stops the build. With one context line of
``rtl/viq_tile.sv`` changed in a scratch copy of the sources::

  patching file rtl/viq_tile.sv
  Hunk #2 FAILED at 145.
  1 out of 2 hunks FAILED
  patching file rtl/viq_cluster.sv
  eco/scan_quiet/rtl.patch does not apply to the frozen sources
  make: *** [eco/eco.mk:26: /tmp/ecobad/b/eco/scan_quiet/applied] Error 1

The bench patch now also prints two figures, which the ECO's configurations
hold as goals: ``scan_quiet_core_cycles`` (800, the core cycles of shift in
which the outputs were checked, two shifts of 400) and
``scan_quiet_ring_cycles`` (100). ``signoff run --only lock,design,bench`` of
``signoff/viq_tile_scan_quiet.toml`` and ``viq_cluster_scan_quiet.toml``
passed with those figures, and of ``viq_cluster.toml`` (the frozen bench,
without the test) as well.

Spare cells used
----------------

The ECO stage's log (``build/LEVEL/scan_quiet/LEVEL.log``, lines ``eco spare:``)
gives each cell, its place (lower left corner, um) and, for each pin, the net
and the nearest pin of another cell on it (Manhattan distance, pin to pin):
the logic first, then other spare cells, then the group's tie cell.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 14 42

   * - level
     - cell
     - master
     - place
     - pins: net (nearest pin, distance)
   * - tile
     - ``spare_valid_nor2``
     - NOR2x1
     - 4.644, 16.470
     - A: ``_03276_``, the QN of ``u_select.valid_q`` (a chain SI pin,
       5.51 um); B: ``scan_enable_0_5603`` (an SE pin, 1.88 um); Y:
       ``net597`` (``output597/A``, the ``iss_valid`` port buffer, 3.66 um)
   * - top
     - ``spare_ready_inv0``
     - INVx1
     - 1.890, 116.910
     - A: ``scan_enable_0_552065`` (an SE pin, 3.20 um); Y:
       ``eco_spare_ready_scan_en_n`` (the AO22, 0.70 um)
   * - top
     - ``spare_ready_nand2``
     - NAND2x1
     - 2.430, 117.180
     - A: ``net779``, ``disp_ready[2]`` ahead of its buffer (``_22693_/A``,
       3.96 um); B: NOT ``scan_en`` (0.47 um); Y: to the XOR2 (0.55 um)
   * - top
     - ``spare_ready_xor2``
     - XOR2x2
     - 2.322, 117.720
     - A: the NAND2 (0.55 um); B: ``spare_ready_hi`` (the group's TIEHI,
       1.56 um); Y: ``eco_disp_ready_2_gated`` (``output779/A``, 2.49 um)
   * - top
     - ``spare_ready_inv1``
     - INVx1
     - 2.052, 116.910
     - A: ``net778``, ``disp_ready[1]`` (``_22694_/A``, 0.79 um); Y: to the
       NOR2 (0.89 um)
   * - top
     - ``spare_ready_nor2``
     - NOR2x1
     - 2.754, 117.180
     - A: the inverter (0.89 um); B: ``scan_enable_0_552065`` (an SE pin,
       3.41 um); Y: ``eco_disp_ready_1_gated`` (``output778/A``, 2.01 um)
   * - top
     - ``spare_ready_ao22``
     - AO22x1
     - 1.728, 117.450
     - A1: ``net777``, ``disp_ready[0]`` (``_22695_/A``, 0.86 um); A2: NOT
       ``scan_en`` (0.70 um); B1, B2: ``spare_ready_lo``; Y:
       ``eco_disp_ready_0_gated`` (``output777/A``, 1.21 um)
   * - top
     - ``spare_ready_and2``
     - AND2x2
     - 3.078, 117.180
     - A: ``net7665``, ``disp_ready[3]`` (``_22692_/A``, 1.24 um); B: NOT
       ``scan_en`` (0.47 um); Y: ``eco_disp_ready_3_gated``
       (``output780/A``, 2.10 um)
   * - top
     - ``spare_ring_inv0``
     - INVx1
     - 41.796, 114.750
     - A: ``scan_enable_0_562066`` (an SE pin, 1.46 um); Y:
       ``eco_spare_ring_scan_en_n`` (the AND2, 1.17 um)
   * - top
     - ``spare_ring_and2``
     - AND2x2
     - 43.038, 114.750
     - A: ``net1975``, ``ring_out_valid`` ahead of its buffer (its driver
       ``_19547_/Y``, 8.44 um); B: NOT ``scan_en`` (1.17 um); Y:
       ``eco_ring_out_valid_gated`` (``output1975/A``, 1.61 um)

In the tile, the inverter ``_22145_`` that drove ``net597`` keeps its place
with its output open and its input on ``spare_valid_lo``. The four
``disp_ready`` bits took their gates in the order of their setup slack at SS
on the frozen layout: ``disp_ready[2]`` (+320.8 ps) the NAND2 and XOR2,
``disp_ready[1]`` (+320.3 ps) the inverter and NOR2, ``disp_ready[0]``
(+313.3 ps) the AO22 and ``disp_ready[3]`` (+282.5 ps) the AND2. The
ECO's lists ``eco/scan_quiet/LEVEL_spares.txt`` mark these cells used, and
the tile's ``spare_valid_tielo`` as well, since its net reaches the old
inverter. The frozen design's lists ``flow/LEVEL/spares.txt`` are those of
release 1.1.

.. image:: ../doc/images/eco_tile_valid.png
   :width: 480
   :alt: Tile, 16 by 18 um at the iss_valid port: the spare group and the port buffer outlined

.. image:: ../doc/images/eco_cluster_ready.png
   :width: 640
   :alt: Top, 48 by 16 um at the west edge: the groups spare_ready and spare_ring outlined

Nets routed again
-----------------

The ECO clears the wires of every net whose pins changed and routes them
with the detailed router. Compared net by net, the ECO's DEF NETS section
differs from the frozen final DEF's in exactly these nets, so the router
moved no other wire:

- tile, 4 nets: ``_03276_``, ``net597``, ``scan_enable_0_5603``,
  ``spare_valid_lo``;
- top, 20 nets: the 9 new nets ``eco_disp_ready_0_gated``,
  ``eco_disp_ready_1_gated``, ``eco_disp_ready_1_n``,
  ``eco_disp_ready_2_gated``, ``eco_disp_ready_2_gated_n``,
  ``eco_disp_ready_3_gated``, ``eco_ring_out_valid_gated``,
  ``eco_spare_ready_scan_en_n``, ``eco_spare_ring_scan_en_n``, and 11 of the
  base: ``net1975``, ``net7665``, ``net777``, ``net778``, ``net779``,
  ``scan_enable_0_552065``, ``scan_enable_0_562066``, ``spare_ready_hi``,
  ``spare_ready_lo``, ``spare_ring_hi``, ``spare_ring_lo``.

The detailed router ended with 0 violations at both levels (3 at the top
after its first pass).

Frozen check
------------

The ECO's configurations (``signoff/LEVEL_scan_quiet.toml``) start sign-off's
``frozen`` check from the frozen design's final DEF,
``build/LEVEL/final/LEVEL.def``, and keep ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``.

.. list-table::
   :header-rows: 1

   * - level
     - items
     - cells added
     - removed
     - resized
     - moved
     - nets rerouted
   * - tile
     - 7 of 7 passed
     - 0
     - 0
     - 0
     - 0
     - 4
   * - top
     - 7 of 7 passed
     - 0
     - 0
     - 0
     - 0
     - 20

Slack of the gated outputs
--------------------------

``make eco-paths-tile`` and ``eco-paths-cluster`` time the gated outputs on
the frozen final layout and on the ECO's layout, each with its extracted parasitics,
in both modes at SS and FF (one session a layout and mode, as sign-off times
them). In mode ``shift``, ``scan_en`` is 1 by case analysis, so after the
change the gated outputs are constant 0 and have no timed path. In mode
``func`` the gates pass the signal. The tables are the output of
``tests/eco_paths.py``.

Tile
~~~~

.. viq_tile: generated by tests/eco_paths.py from tests/eco_paths.tcl reports

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - port
     - before (ps)
     - after (ps)
     - change (ps)
   * - func
     - SS
     - setup
     - ``iss_valid``
     - +340.5
     - +336.1
     - -4.4
   * - func
     - SS
     - hold
     - ``iss_valid``
     - +82.5
     - +86.1
     - +3.6
   * - func
     - FF
     - setup
     - ``iss_valid``
     - +409.2
     - +404.7
     - -4.5
   * - func
     - FF
     - hold
     - ``iss_valid``
     - +38.9
     - +39.6
     - +0.7
   * - shift
     - SS
     - setup
     - ``iss_valid``
     - +5815.5
     - no path
     - n/a
   * - shift
     - SS
     - hold
     - ``iss_valid``
     - +82.5
     - no path
     - n/a
   * - shift
     - FF
     - setup
     - ``iss_valid``
     - +5884.2
     - no path
     - n/a
   * - shift
     - FF
     - hold
     - ``iss_valid``
     - +38.9
     - no path
     - n/a

Top
~~~

.. viq_cluster: generated by tests/eco_paths.py from tests/eco_paths.tcl reports

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - port
     - before (ps)
     - after (ps)
     - change (ps)
   * - func
     - SS
     - setup
     - ``disp_ready[0]``
     - +313.3
     - +284.1
     - -29.2
   * - func
     - SS
     - setup
     - ``disp_ready[1]``
     - +320.3
     - +275.9
     - -44.4
   * - func
     - SS
     - setup
     - ``disp_ready[2]``
     - +320.8
     - +260.4
     - -60.4
   * - func
     - SS
     - setup
     - ``disp_ready[3]``
     - +282.5
     - +253.1
     - -29.4
   * - func
     - SS
     - setup
     - ``ring_out_valid``
     - +5765.5
     - +5741.7
     - -23.8
   * - func
     - SS
     - hold
     - ``disp_ready[0]``
     - +90.8
     - +108.1
     - +17.3
   * - func
     - SS
     - hold
     - ``disp_ready[1]``
     - +85.6
     - +108.6
     - +23.0
   * - func
     - SS
     - hold
     - ``disp_ready[2]``
     - +85.0
     - +122.6
     - +37.6
   * - func
     - SS
     - hold
     - ``disp_ready[3]``
     - +145.0
     - +157.1
     - +12.1
   * - func
     - SS
     - hold
     - ``ring_out_valid``
     - +119.8
     - +142.2
     - +22.4
   * - func
     - FF
     - setup
     - ``disp_ready[0]``
     - +493.8
     - +475.8
     - -18.0
   * - func
     - FF
     - setup
     - ``disp_ready[1]``
     - +497.8
     - +471.9
     - -25.9
   * - func
     - FF
     - setup
     - ``disp_ready[2]``
     - +496.8
     - +462.8
     - -34.0
   * - func
     - FF
     - setup
     - ``disp_ready[3]``
     - +478.3
     - +461.4
     - -16.9
   * - func
     - FF
     - setup
     - ``ring_out_valid``
     - +5856.7
     - +5843.5
     - -13.2
   * - func
     - FF
     - hold
     - ``disp_ready[0]``
     - +45.4
     - +54.6
     - +9.2
   * - func
     - FF
     - hold
     - ``disp_ready[1]``
     - +42.2
     - +53.1
     - +10.9
   * - func
     - FF
     - hold
     - ``disp_ready[2]``
     - +43.4
     - +62.5
     - +19.1
   * - func
     - FF
     - hold
     - ``disp_ready[3]``
     - +72.0
     - +77.1
     - +5.1
   * - func
     - FF
     - hold
     - ``ring_out_valid``
     - +60.5
     - +72.1
     - +11.6
   * - shift
     - SS
     - setup
     - ``disp_ready[0]``
     - +864.7
     - no path
     - n/a
   * - shift
     - SS
     - setup
     - ``disp_ready[1]``
     - +871.7
     - no path
     - n/a
   * - shift
     - SS
     - setup
     - ``disp_ready[2]``
     - +872.1
     - no path
     - n/a
   * - shift
     - SS
     - setup
     - ``disp_ready[3]``
     - +833.9
     - no path
     - n/a
   * - shift
     - SS
     - setup
     - ``ring_out_valid``
     - +1070.1
     - no path
     - n/a
   * - shift
     - SS
     - hold
     - ``disp_ready[0]``
     - +90.8
     - no path
     - n/a
   * - shift
     - SS
     - hold
     - ``disp_ready[1]``
     - +85.6
     - no path
     - n/a
   * - shift
     - SS
     - hold
     - ``disp_ready[2]``
     - +85.0
     - no path
     - n/a
   * - shift
     - SS
     - hold
     - ``disp_ready[3]``
     - +145.0
     - no path
     - n/a
   * - shift
     - SS
     - hold
     - ``ring_out_valid``
     - +119.8
     - no path
     - n/a
   * - shift
     - FF
     - setup
     - ``disp_ready[0]``
     - +1042.2
     - no path
     - n/a
   * - shift
     - FF
     - setup
     - ``disp_ready[1]``
     - +1046.2
     - no path
     - n/a
   * - shift
     - FF
     - setup
     - ``disp_ready[2]``
     - +1045.2
     - no path
     - n/a
   * - shift
     - FF
     - setup
     - ``disp_ready[3]``
     - +1026.7
     - no path
     - n/a
   * - shift
     - FF
     - setup
     - ``ring_out_valid``
     - +1151.4
     - no path
     - n/a
   * - shift
     - FF
     - hold
     - ``disp_ready[0]``
     - +45.4
     - no path
     - n/a
   * - shift
     - FF
     - hold
     - ``disp_ready[1]``
     - +42.2
     - no path
     - n/a
   * - shift
     - FF
     - hold
     - ``disp_ready[2]``
     - +43.4
     - no path
     - n/a
   * - shift
     - FF
     - hold
     - ``disp_ready[3]``
     - +72.0
     - no path
     - n/a
   * - shift
     - FF
     - hold
     - ``ring_out_valid``
     - +60.5
     - no path
     - n/a

The top's worst change is -60.4 ps at SS on ``disp_ready[2]``, whose path now
takes the NAND2 and the XOR2, and every gated output keeps more than
+250 ps of setup. Hold gains at every gated output. In the tile the NOR2
takes the inverter's place, and ``iss_valid`` loses 4.4 ps of setup.

Sign-off and checks
-------------------

Full sign-off runs with ``--record`` on these layouts (``signoff run
signoff/LEVEL.toml -j 8 --record``, commit 418d7c2 records them):

.. list-table::
   :header-rows: 1

   * - figure
     - tile, 1.1
     - tile, 1.2
     - top, 1.1
     - top, 1.2
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
   * - setup at SS, func
     - +110.6 ps
     - +110.6 ps
     - +55.1 ps
     - +55.3 ps
   * - hold at FF, func
     - +5.65 ps
     - +5.65 ps
     - +5.17 ps
     - +5.22 ps
   * - power at TT, virus workload
     - 3.596 mW
     - 3.596 mW
     - 34.625 mW
     - 34.626 mW
   * - excepted endpoints
     - 0
     - 0
     - 1,215
     - 1,210

The top's worst paths do not pass through the changed nets. Its setup and
hold moved by 0.27 and 0.05 ps because sign-off times the tiles by their final
views, in which the ECO changed ``iss_valid``'s arcs and the load on
``scan_en``. Five fewer ends are excepted: in mode ``shift`` the four
``disp_ready`` bits and ``ring_out_valid`` are now constant, so the bound from
the reset ports to them has nothing to time. ``iss_valid`` at the top stays
timed in shift, since the tile's timing model carries no logic function to
hold it constant.

Sign-off's ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and pass at
both levels; the new behaviour rests on the bench. Its ``gatesim`` passes
``+test=ring_reset+scan_quiet`` on the synthesized and the final netlist of
both levels from three random starts and from all ones. The same bench run
on the RTL of release 1.1 (``rtl/`` of 6a80cd2 with the bench of this
release, sign-off's bench check alone at the top) fails::

  BENCH FAIL edge 3732: iss_valid is 10111111 as scan_en rose, with scan_en at 1

The project's checks of ``make checks`` pass on these layouts: scan shift
through all 4 and 37 chains, reset from X, the SLVT share, both spare lists,
29,711 top instances, and flat timing in both modes at SS and FF at both
levels. Flat timing in mode ``shift`` failed first at the top, with
-7,709.4 ps from ``scan_en`` to ``ring_out_valid``: the check held only the
scan flops' SE pins at 1 and left ``scan_en`` free for the clock gates, so the
new gates timed it into the outputs under the bound between ``core_clk`` and
``ring_clk``. It now holds every pin of the scan enable tree at 1 but the
clock gates' (5098c16), 11 such pins at the top (the eight tiles' NOR2 inputs
and three of the top's gates); the shift run at SS then reads +429.9 ps, as
sign-off does.
