Flat timing with the tiles' boundary nets joined
================================================

The project's flat timing of the cluster (``tests/flat_timing.tcl``, ``make
flat-timing-cluster``) and the flat view of the model accuracy check read both
netlists, the cluster's SPEF, and the tile's SPEF once for each of the eight
copies with ``read_spef -path u_tileN``. Each net that crosses a tile's edge
has a part in each file, and the two parts meet at the tile pin: the tile
SPEF's port node (``free_count[4]``) and the cluster SPEF's instance pin node
(``u_tile0:free_count[4]``) are the same point. The cluster has 4,580 such
nets, 244 of which reach two tiles (``core_clk`` and ``tag_*``), so there are
4,824 tile parts in all, 603 a copy.

The figures below are all on the release 1.2 layouts in ``/var/cache/viq/b12``
(built by the flow of commit 8dc0c45). The runs before the change used the
scripts of 8dc0c45. The runs after it used the scripts of commit d346f8b,
and the paths through one pin that of 2bc3f4b.

Cause
-----

OpenSTA keeps one parasitic network for the net of a driver. On the 153 nets
that a tile drives (``iss_valid``, ``iss_payload*``, ``free_count*`` and
``scan_out*``) flat timing kept the tile's part alone. On
``u_tile0/free_count[4]`` at SS the tile's buffer ``u_tile0/output453`` saw
9.76 fF, which is the tile's own wire (9.22 fF) and the AND2's pin, but not the
top's 2.11 fF of wire. The model of the tile sees 11.62 fF at the same pin,
and the difference was the 7.45 ps of hold optimism at ``free_count`` in
``model_accuracy.rst``.

On the nets that the top drives into a tile the parts were already joined.
The clock buffer ``clock_tiles_08481``, which drives ``core_clk`` of
``u_tile0`` and ``u_tile4``, sees 24.00 fF and reaches
``u_tile0/clkbuf_0_core_clk/A`` 10.75 ps after its output, both before and
after the change. The clock insertion and skew therefore do not move.

Method
------

``tests/spef_stitch.py`` reads both SPEF files and writes two new ones into
``build/viq_cluster/stitch/``:

- ``viq_cluster.spef``, in which each boundary net holds the top's part and the
  part of every copy that it reaches. A copy's internal nodes are renumbered
  after the top's (node ``*23:6`` of the tile's ``free_count[4]`` becomes
  ``*6718:30`` in the net of ``u_tile0/free_count[4]``), the port node
  becomes the top's pin node, and the copy's cells and other nets are named
  with the instance path in new name map entries (``u_tile0/output453``). The net's total is the sum of its parts.
- ``viq_tile.spef``, the tile's file without its 603 port nets, which flat
  timing still reads once for each copy.

A coupling capacitor at one of a copy's cell pins is written as a ground
capacitor at that pin (282 a copy). OpenSTA counts a coupling capacitor only
at a node that it finds on the net being read, and it takes a cell pin inside
the tile to be on the tile's own net, so it would have dropped these. OpenSTA
grounds every coupling capacitor by default anyway, so the joined nets are
only meant for a session without ``-keep_capacitive_coupling``.

The script checks that both files use the same units and delimiters, that
every tile port has a net with its port node on a resistor, that every pin of
every copy is on exactly one top net with a node on a resistor, and that no
line is left unparsed. It reads both output files back and compares every
joined net's total and the sum of its capacitors with its parts. The run on
the release layouts printed::

  build/viq_cluster/final/viq_cluster.spef: 31530 nets, 4580 of them joined with viq_tile's part
  build/viq_tile/final/viq_tile.spef: 26892 nets, 603 at its ports left to the top
  copy           nets   added fF  grounded
  u_tile0         603    1997.42       282
  ...
  u_tile7         603    1997.42       282
  all            4824   15979.39      2256
  56568 names added to the top's name map

``tools/checks.mk`` makes these two files from ``$(BUILD)/viq_cluster/final``
and ``$(BUILD)/viq_tile/final`` and passes them to flat timing and to the flat
sessions of ``make model-accuracy``. The model sessions still read the
cluster's own SPEF.

``flat_timing.tcl`` already failed when more than 1% of the drivers lacked
parasitics, which a copy whose SPEF did not attach exceeds. The joined nets
could all go bare without reaching that limit, so it now also lists the
drivers of every net at a copy's pins and fails if any of them is unannotated
or leaves loads unreached. In every run after the change it printed::

  unannotated drivers: 1325 (limit 3579), partially annotated: 0
  drivers of nets across the block copies' edges: 4580, 0 of them without parasitics or with loads unreached

Bad inputs
----------

``tests/cases/spef_stitch`` holds a small top with one copy of a two-port
block, which the script joins, and damaged copies of it. Each damaged case
gave status 1::

  $ python3 tests/spef_stitch.py --top tests/cases/spef_stitch/top_no_pin_node.spef \
      --block tests/cases/spef_stitch/block.spef --top-out OUT/top.spef --block-out OUT/block.spef
  spef stitch: tests/cases/spef_stitch/top_no_pin_node.spef:21: net in_net has no node for u_blk0:a in its *RES

  block_no_port_node.spef: spef stitch: tests/cases/spef_stitch/block_no_port_node.spef:22: net a has no port node a in its *RES
  block_no_port_net.spef:  spef stitch: tests/cases/spef_stitch/block_no_port_net.spef: port y has no net
  block_unparsed.spef:     spef stitch: tests/cases/spef_stitch/block_unparsed.spef:28: line not understood: 2 *1:5 0.002 0.003

On a copy of the release's cluster SPEF in which the first resistor of
``u_tile3/free_count[4]``'s net starts at an internal node instead of the pin,
it stopped with::

  spef stitch: /var/cache/viq/stitch/cases/viq_cluster_damaged.spef:494147: net _04718_ has no node for u_tile3:free_count[4] in its *RES

Flat timing was run once on the cluster's own SPEF with the tile's file
without its port nets, so that no net across a tile's edge had its tile part.
The 1% limit let it through, and the new check failed at once (the session was
stopped after these lines)::

  unannotated drivers: 1325 (limit 3579), partially annotated: 4580
  drivers of nets across the block copies' edges: 4580, 4580 of them without parasitics or with loads unreached
  FAIL: 4580 drivers across the block copies' edges lack parasitics, such as clock_tiles_08481/Y

The command was ``tests/flat_timing.tcl`` in sta with the environment of
``make -n flat-timing-cluster-func-slow`` and ``SPEF_FILE`` set to
``build/viq_cluster/final/viq_cluster.spef``.

The pin u_tile0/free_count[4]
-----------------------------

``tests/boundary_path.tcl`` reports the paths through one tile pin, with the
load and delay of each stage. The tile alone was timed as its views are
written (``func.sdc`` with ``::hand_off_views``, sign-off's derates, and
the 83.58 ps slew that the model session has at the tile's clock pin) with the
top's 2.65 fF on ``free_count[4]``. The other three views time the cluster
with ``func.sdc``. All four are at SS, on the hold path from
``u_tile0/u_entry_array.free_count[4]$_SDFF_PP0_`` to
``u_dispatch.g_column[0].u_column.free_count_q[4]$_DFF_P_``, with the falling
output.

The tile alone was run as below, and the other views with ``VIEW=model`` or
``VIEW=flat``, the cluster's netlists and libraries, and ``SPEF_FILES`` set to
the cluster's own SPEF, to both release files, or to both joined files::

  VIEW=block PIN='free_count[4]' LOAD=2.65 CLOCK_SLEW=83.58 LEVEL=viq_tile \
    LIB_FILES="<the tile's SS libraries>" NETLISTS=build/viq_tile/final/viq_tile.v \
    SPEF_FILES=build/viq_tile/final/viq_tile.spef SDC_FILE=flow/viq_tile/func.sdc \
    OUT=build/viq_cluster/checks/boundary_path/block_slow.rpt \
    taskset -c 12-14 sta -no_splash -threads 1 -exit tests/boundary_path.tcl

.. list-table::
   :header-rows: 1

   * - view
     - load on ``output453/Y``
     - ``output453`` delay
     - clock pin to tile pin
     - arrival at ``_33205_/B``
     - hold slack
   * - tile alone, 2.65 fF on the pin
     - 11.87 fF
     - 42.36 ps
     - 255.76 ps
     -
     -
   * - model
     - 11.62 fF (at the pin)
     -
     - 255.13 ps
     - 598.50 ps
     - +98.38 ps
   * - flat, before
     - 9.76 fF
     - 39.72 ps
     -
     - 593.22 ps
     - +90.93 ps
   * - flat, after
     - 11.62 fF
     - 42.03 ps
     -
     - 597.62 ps
     - +97.26 ps

Flat timing with the joined net now agrees with the tile alone at the top's
load: the buffer is 0.33 ps faster than the tile alone, whose load is lumped at
the pin, where it was 2.64 ps faster before. The clock reaches the tile's root
buffer at 346.54 ps in both flat runs, so the arrival at the AND2 moved by the
stage alone (4.40 ps), and flat timing now reaches it 0.88 ps before the model
instead of 5.28 ps.

Results
-------

Flat timing ran in both modes at SS and FF with::

  taskset -c 12-14 make -k -j3 flat-timing-cluster BUILD=build CHECKS_THREADS=1

from commit d346f8b, and before the change with the same targets from an
export of 8dc0c45 into a second build folder whose ``final`` and ``views``
folders link to the same release layouts. Three sessions a run were used in
place of one session with three threads, to finish in the time available, and
the thread count does not change the figures. Slack is in ps, the worst over
every path.

.. list-table:: Flat timing of the cluster, before and after the change
   :header-rows: 1

   * - mode
     - corner
     - insertion, ps
     - skew, ps
     - setup slack, ps
     - hold slack, ps
   * - func
     - SS
     - 576.1 / 576.1
     - 68.3 / 68.3
     - +55.3 / +55.3
     - +20.9 / +20.9
   * - func
     - FF
     - 356.0 / 356.0
     - 41.1 / 41.1
     - +313.5 / +313.5
     - +5.2 / +5.2
   * - shift
     - SS
     - 576.1 / 576.1
     - 68.3 / 68.3
     - +429.9 / +429.9
     - +20.9 / +20.9
   * - shift
     - FF
     - 356.0 / 356.0
     - 41.1 / 41.1
     - +803.4 / +803.4
     - +5.2 / +5.2

Each cell gives the figure before, then after. Every figure and every worst
path is the same to 0.1 ps: the insertion ends at
``u_dispatch.g_steer[0].uop_q[44]$_DFF_P_/CLK``, the worst hold is
``u_tile1/u_entry_array.g_entry[7].uop_q[124]$_DFF_P_/SI`` at SS and
``u_dispatch.g_steer[2].uop_q[22]$_DFF_P_/D`` at FF, and the worst setup is at
``u_ring.issued[31]`` (func, SS), ``u_tile1/u_select.credit_ok_q`` from
``iss_credit[1]`` (func, FF) and ``u_dispatch.promise_q[0]`` from
``core_rst_n`` (shift). No figure misses its limit (insertion 595 ps, skew
100 ps, slack 0). None of these paths runs through a tile's output, and the
clock nets into the tiles were already whole. The run before the change
matched the release's own reports in ``/var/cache/viq/b12/viq_cluster/checks``
on every line.

The before run of shift mode at SS was killed by the kernel for lack of memory
when other work on the machine took most of it, and was run again alone with
the same command.

The model accuracy check ran its six flat sessions with::

  taskset -c 12-14 make -k -j3 model-accuracy BUILD=build CHECKS_THREADS=1 CPUS=12-14

from commit d346f8b. Its six model sessions were not run again. Their results
(``model_*.txt`` and the constraints they write) were copied from the
release's own run in ``/var/cache/viq/b12/viq_cluster/checks/model_accuracy``,
since the model view reads neither file that this change makes. The figures
before the change are that release run's, which ``model_accuracy.rst`` gives
(section *On the release 1.1 and 1.2 layouts*), and were not run again here. A
difference is model minus flat, and a positive one means the model is
optimistic.

.. list-table:: Largest optimism of the model, ps
   :header-rows: 1

   * - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - SS
     - +0.89 (``tag_*``)
     - +0.89 (``tag_*``)
     - +7.45 (``free_count``)
     - +1.12 (``free_count``)
   * - TT
     - +1.13 (``tag_*``)
     - +1.13 (``tag_*``)
     - +5.93 (``free_count``)
     - +1.32 (``free_count``)
   * - FF
     - +1.44 (``scan_en``)
     - +1.44 (``scan_en``)
     - +5.28 (``free_count``)
     - +1.97 (``scan_out``)

Only the rows of the tile's outputs moved, and only ``free_count`` hold by
more than 0.05 ps::

  SS  free_count   output func   hold       98.38     97.26   +1.12  (flat was 90.93, +7.45)
  TT  free_count   output func   hold       69.32     68.00   +1.32  (flat was 63.39, +5.93)
  FF  free_count   output func   hold       54.98     53.57   +1.41  (flat was 49.70, +5.28)
  FF  scan_out     output shift  hold      122.29    120.32   +1.97  (flat was 120.31, +1.98)

The rows of the inputs, whose nets the top drives, are the same to 0.01 ps,
as the clock nets showed.

Margin for an integrator
------------------------

``doc/integration.rst`` asks an integrator to keep, beyond what a model gives
on every path that starts or ends at a tile's port, the worst optimism over
the three corners rounded up. With release 1.2's flat timing that was 2 ps of
setup and 8 ps of hold, the hold figure being the 7.45 ps at ``free_count``.
With the joined nets the worst hold is +1.97 ps at ``scan_out`` (FF), and the
worst setup stays +1.44 ps at ``scan_en`` (FF), so the margin is now 2 ps of
setup and 2 ps of hold. Note that the hold figure is only 0.03 ps under its
margin. The integration notes give the new figures.

Not run
-------

- Flat timing at TT, which the checks do not run, and the tile's own flat
  timing, which reads no joined net.
- The model accuracy check's model sessions, and the whole check before the
  change (both taken from the release's run, as said above).
- Sign-off, whose timing reads the tiles' models and not these files.
- The cluster's hand-off models against the joined flat timing.
- A session with ``-keep_capacitive_coupling``. The joined nets keep their
  coupling capacitors but for those moved to ground at the tiles' cell pins,
  and the tile's other nets still name the boundary nets' nodes by the tile's
  own numbers, so coupling kept as such would not be consistent across the
  join.
- Why the parts of a net that the top drives were already joined while those
  of a net that a tile drives were not. It was seen in the reports (the clock
  net's load, and the input groups' rows), not in OpenSTA's code.
