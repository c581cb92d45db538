Accuracy of the tile's timing model
===================================

The cluster's layout and its sign-off see each of the eight tiles only through
the tile's Liberty model of the corner (``viq_tile_slow.lib``,
``_typical.lib``, ``_fast.lib``), which ``flow/viq_tile/views.tcl`` writes from
the final tile layout. In the release run, flat timing of both netlists read
hold at ``scan_in[3]`` into tile 0's chain a few picoseconds worse than the
model did. We compared the model with flat timing on every path across the
tile's boundary, by port group, at all three corners, found that the model
left out the derates of its own setup and hold checks, and fixed that.

Method
------

``make model-accuracy`` runs ``tests/model_accuracy.tcl`` in twelve sta
sessions, one for each view, mode and corner, and then
``tests/model_accuracy.py`` pairs the two views and writes the table into
``build/viq_cluster/checks/model_accuracy/model_accuracy.rpt``. Both runs
below were made with::

  make model-accuracy CPUS=8-11 CHECKS_THREADS=2 -j2

on the layouts of the release run (commit 7fcc29a). Each run took 18
minutes, of which a flat session takes about four.

.. list-table::
   :header-rows: 1

   * - view
     - reads
     - a path into the tile ends
     - a path out of the tile
   * - model
     - the cluster's netlist and SPEF, the kit's cells and the tile's model
       of the corner
     - at the check on the tile's input pin
     - starts at the model's clock-to-output arc
   * - flat
     - both netlists, the cluster's SPEF, and the tile's SPEF with
       ``read_spef -path`` for each copy
     - at a register or clock gate inside the tile, reached through the pin
     - starts at a register inside the tile and passes the pin

Each row is the worst path over the eight tiles. The functional groups are
timed with ``func.sdc`` (``scan_en`` held at 0), and ``scan_in``,
``scan_out`` and ``scan_en`` with ``shift.sdc``. In the shift sessions
``scan_en`` is left free after the SDC is read, because at 1 it has no path
of its own and OpenSTA passes no rising edge through the clock gates. The
``iss_*`` group has inputs (``iss_credit``) and outputs (``iss_valid``,
``iss_payload``), which get a row each.

The port delays of the cluster count from the register nearest the mean clock
arrival, which ``at_mean_arrival`` picks in each session. A flat session picks
among the tiles' registers as well: at FF in shift mode it took a register of
``u_tile2``, whose clock arrives 4.45 ps before that of the model session's
``u_ring.iss_valid_q[2]``. That is a property of the constraints, not of the
model, so the flat session reads the constraints as the model session wrote
them, and both views launch the port paths from the same register.

The model counts a tile pin with a check as one end, and flat timing counts
the registers behind the pins, so the two counts of ends differ. The check
fails on a missing file, on a group that matches no tile port or a tile port
that is in no group, and on a group without a path in either view. Run on a
cluster SPEF that does not exist, the model session stopped with ``model
accuracy: missing file build/viq_cluster/final/viq_cluster_missing.spef`` and
status 1. The table step gave status 1 on a results folder without the flat
file and on a flat file whose ``free_count`` rows had been removed (``rows in
one view only``).

Cause
-----

The worst hold of ``scan_in`` at FF is ``scan_in[3]`` into tile 0 in both
views. The model reads it at +16.65 ps and flat timing at +8.01 ps, both
launched from ``u_ring.iss_valid_q[2]/CLK`` at 310.13 ps. The model folds the
tile's side into one check value at the clock pin::

   254.09 ^ u_tile0/core_clk (viq_tile)
     8.00  262.09   clock uncertainty
    55.41  317.50   library hold time
           334.15   data arrival time
            16.65   slack (MET)

Flat timing walks that side, about 96 ps of clock tree from the tile's root
buffer to the flop and about 40 ps of data path from the pin to ``SI``::

   258.80 ^ u_tile0/clkbuf_0_core_clk/A (BUFx16f_ASAP7_75t_SL)
   355.20 ^ u_tile0/u_entry_array.g_entry[2].uop_q[115]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     6.29  369.48   library hold time
           377.49   data arrival time
             8.01   slack (MET)

The cluster's SDC derates every delay by 5% (late 1.05, early 0.95), which in
flat timing stretches the tile's capture clock and shrinks its data path. A
timer derates delays, not the values of checks, so the same stretch never
reaches the model's 55.41 ps. ``views.tcl`` read the tile's SDC with
``::hand_off_views`` set, which drops its derates along with its input
drivers, and the model was written underated. With every cell and net of the
tiles underated in the flat session, this path read +14.69 ps (flop clock at
350.61 ps), 2 ps from the model.

The other candidates do not move these paths. The model's tables are indexed
by the pin's transition and the output load, and the output groups agreed
within 2.3 ps before the fix. The views are written with the tile's clock tree
propagated and its SPEF read, and without a driver on ``core_clk``. The
model's check holds neither the tile's 8 ps hold uncertainty (the top adds its
own) nor the tile's port delays, so the tile's reference register does not
reach it.

Fix
---

``views.tcl`` sets sign-off's derates again after the SDC is read, and
``flow/handoff/model.tcl`` keeps the derate lines of the stand-alone SDC
instead of removing them. The writer puts the derates into the setup, hold,
period and pulse-width checks, and leaves the insertion and the
clock-to-output arcs underated. The top derates the latter as cell delays. Against the old
views, the checks moved as below at the first point of each table, and the
612 clock-to-output arcs and the insertion did not move. With the new model,
``scan_in[3]`` into tile 0 reads +9.31 ps at FF in shift mode.

.. list-table:: Change of the tile's model, ps
   :header-rows: 1

   * - corner
     - setup checks
     - hold checks
     - minimum period
   * - SS
     - +8.9 to +40.9
     - +9.2 to +20.4
     - 1,064.0 to 1,124.7
   * - TT
     - +7.0 to +29.3
     - +7.2 to +14.9
     - 758.8 to 800.7
   * - FF
     - +5.9 to +22.8
     - +6.1 to +11.7
     - 595.7 to 629.0

The tile views were rebuilt alone (``make -f tools/flow.mk LEVEL=viq_tile views
CPUS=8-11``, abstract unchanged), and a hand-off model of the tile at FF
written with the new ``model.tcl`` agreed with the new view within 2.6 ps on
hold and 6.7 ps on setup, where the old view had been 5.6 to 27.5 ps lower.
That hand-off model has its own extraction and holds ``scan_en`` at 0.

Results
-------

The run before the fix was made at commit 9ac9374 with the release's views,
and the run after it at commit fc11248 with the views rebuilt. Flat timing
gave the same figures in both runs. A difference is model minus flat, and a
positive one means the model is optimistic.

.. list-table:: Largest optimism of the model, ps
   :header-rows: 1

   * - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - SS
     - +41.11 (``wr0_*``)
     - +1.00 (``tag_*``)
     - +14.79 (``scan_en``)
     - +2.09 (``scan_in``)
   * - TT
     - +31.38 (``wr0_*``)
     - +1.30 (``scan_en``)
     - +10.87 (``scan_in``)
     - +1.94 (``scan_in``)
   * - FF
     - +24.27 (``wr0_*``)
     - +1.51 (``scan_in``)
     - +8.64 (``scan_in``)
     - +2.32 (``scan_out``)

The tables below give every group at each corner, with the mode it was timed
in.

.. list-table:: SS (0.63 V, 100 C), slack in ps
   :header-rows: 1

   * - group
     - mode
     - check
     - flat
     - model before
     - difference before
     - model after
     - difference after
   * - ``wr0_*``
     - func
     - setup
     - +261.07
     - +302.18
     - +41.11
     - +261.61
     - +0.54
   * - ``wr0_*``
     - func
     - hold
     - +124.72
     - +121.34
     - -3.38
     - +109.49
     - -15.23
   * - ``wr1_*``
     - func
     - setup
     - +262.18
     - +294.52
     - +32.34
     - +262.85
     - +0.67
   * - ``wr1_*``
     - func
     - hold
     - +121.06
     - +131.72
     - +10.66
     - +119.95
     - -1.11
   * - ``tag_*``
     - func
     - setup
     - +429.47
     - +443.04
     - +13.57
     - +430.47
     - +1.00
   * - ``tag_*``
     - func
     - hold
     - +166.77
     - +178.68
     - +11.91
     - +165.87
     - -0.90
   * - ``flush_*``
     - func
     - setup
     - +434.32
     - +443.15
     - +8.83
     - +432.67
     - -1.65
   * - ``flush_*``
     - func
     - hold
     - +150.73
     - +161.08
     - +10.35
     - +149.44
     - -1.29
   * - ``cfg_credits``
     - func
     - setup
     - +476.92
     - +484.76
     - +7.84
     - +467.15
     - -9.77
   * - ``cfg_credits``
     - func
     - hold
     - +164.08
     - +175.48
     - +11.40
     - +162.47
     - -1.61
   * - ``core_rst_n``
     - func
     - setup
     - +683.88
     - +696.84
     - +12.96
     - +684.83
     - +0.95
   * - ``core_rst_n``
     - func
     - hold
     - +194.13
     - +207.06
     - +12.93
     - +192.79
     - -1.34
   * - ``iss_*`` in
     - func
     - setup
     - +112.76
     - +127.92
     - +15.16
     - +105.69
     - -7.07
   * - ``iss_*`` in
     - func
     - hold
     - +53.00
     - +63.60
     - +10.60
     - +51.88
     - -1.12
   * - ``iss_*`` out
     - func
     - setup
     - +347.83
     - +346.30
     - -1.53
     - +346.30
     - -1.53
   * - ``iss_*`` out
     - func
     - hold
     - +79.52
     - +80.45
     - +0.93
     - +80.45
     - +0.93
   * - ``free_count``
     - func
     - setup
     - +865.28
     - +863.30
     - -1.98
     - +863.30
     - -1.98
   * - ``free_count``
     - func
     - hold
     - +97.42
     - +98.86
     - +1.44
     - +98.86
     - +1.44
   * - ``scan_in``
     - shift
     - setup
     - +5378.86
     - +5391.08
     - +12.22
     - +5379.64
     - +0.78
   * - ``scan_in``
     - shift
     - hold
     - +49.00
     - +62.89
     - +13.89
     - +51.09
     - +2.09
   * - ``scan_out``
     - shift
     - setup
     - +5373.57
     - +5371.80
     - -1.77
     - +5371.80
     - -1.77
   * - ``scan_out``
     - shift
     - hold
     - +196.02
     - +196.90
     - +0.88
     - +196.90
     - +0.88
   * - ``scan_en``
     - shift
     - setup
     - +4997.59
     - +5013.89
     - +16.30
     - +4998.48
     - +0.89
   * - ``scan_en``
     - shift
     - hold
     - +389.89
     - +404.68
     - +14.79
     - +388.60
     - -1.29

.. list-table:: TT (0.7 V, 25 C), slack in ps
   :header-rows: 1

   * - group
     - mode
     - check
     - flat
     - model before
     - difference before
     - model after
     - difference after
   * - ``wr0_*``
     - func
     - setup
     - +544.20
     - +575.58
     - +31.38
     - +544.99
     - +0.79
   * - ``wr0_*``
     - func
     - hold
     - +73.44
     - +75.07
     - +1.63
     - +66.06
     - -7.38
   * - ``wr1_*``
     - func
     - setup
     - +542.81
     - +566.53
     - +23.72
     - +543.59
     - +0.78
   * - ``wr1_*``
     - func
     - hold
     - +76.33
     - +83.76
     - +7.43
     - +74.84
     - -1.49
   * - ``tag_*``
     - func
     - setup
     - +656.21
     - +666.09
     - +9.88
     - +657.23
     - +1.02
   * - ``tag_*``
     - func
     - hold
     - +108.81
     - +117.02
     - +8.21
     - +107.49
     - -1.32
   * - ``flush_*``
     - func
     - setup
     - +656.35
     - +663.74
     - +7.39
     - +655.47
     - -0.88
   * - ``flush_*``
     - func
     - hold
     - +96.28
     - +103.42
     - +7.14
     - +94.70
     - -1.58
   * - ``cfg_credits``
     - func
     - setup
     - +680.58
     - +687.43
     - +6.85
     - +674.46
     - -6.12
   * - ``cfg_credits``
     - func
     - hold
     - +110.19
     - +118.35
     - +8.16
     - +108.52
     - -1.67
   * - ``core_rst_n``
     - func
     - setup
     - +833.65
     - +843.72
     - +10.07
     - +834.92
     - +1.27
   * - ``core_rst_n``
     - func
     - hold
     - +127.68
     - +137.06
     - +9.38
     - +125.94
     - -1.74
   * - ``iss_*`` in
     - func
     - setup
     - +244.69
     - +256.85
     - +12.16
     - +240.36
     - -4.33
   * - ``iss_*`` in
     - func
     - hold
     - +22.46
     - +29.81
     - +7.35
     - +20.99
     - -1.47
   * - ``iss_*`` out
     - func
     - setup
     - +413.34
     - +411.57
     - -1.77
     - +411.57
     - -1.77
   * - ``iss_*`` out
     - func
     - hold
     - +57.47
     - +58.75
     - +1.28
     - +58.75
     - +1.28
   * - ``free_count``
     - func
     - setup
     - +966.35
     - +964.42
     - -1.93
     - +964.42
     - -1.93
   * - ``free_count``
     - func
     - hold
     - +70.16
     - +71.71
     - +1.55
     - +71.71
     - +1.55
   * - ``scan_in``
     - shift
     - setup
     - +5553.74
     - +5563.43
     - +9.69
     - +5554.56
     - +0.82
   * - ``scan_in``
     - shift
     - hold
     - +23.05
     - +33.92
     - +10.87
     - +24.99
     - +1.94
   * - ``scan_out``
     - shift
     - setup
     - +5526.94
     - +5524.77
     - -2.17
     - +5524.77
     - -2.17
   * - ``scan_out``
     - shift
     - hold
     - +146.99
     - +148.18
     - +1.19
     - +148.18
     - +1.19
   * - ``scan_en``
     - shift
     - setup
     - +5223.25
     - +5236.55
     - +13.30
     - +5224.55
     - +1.30
   * - ``scan_en``
     - shift
     - hold
     - +272.34
     - +282.53
     - +10.19
     - +270.79
     - -1.55

.. list-table:: FF (0.77 V, 0 C), slack in ps
   :header-rows: 1

   * - group
     - mode
     - check
     - flat
     - model before
     - difference before
     - model after
     - difference after
   * - ``wr0_*``
     - func
     - setup
     - +703.50
     - +727.77
     - +24.27
     - +703.98
     - +0.48
   * - ``wr0_*``
     - func
     - hold
     - +43.20
     - +43.52
     - +0.32
     - +36.13
     - -7.07
   * - ``wr1_*``
     - func
     - setup
     - +699.90
     - +718.89
     - +18.99
     - +700.82
     - +0.92
   * - ``wr1_*``
     - func
     - hold
     - +46.02
     - +51.63
     - +5.61
     - +44.44
     - -1.58
   * - ``tag_*``
     - func
     - setup
     - +783.85
     - +792.31
     - +8.46
     - +785.07
     - +1.22
   * - ``tag_*``
     - func
     - hold
     - +74.58
     - +80.94
     - +6.36
     - +73.23
     - -1.35
   * - ``flush_*``
     - func
     - setup
     - +777.11
     - +783.69
     - +6.58
     - +776.86
     - -0.25
   * - ``flush_*``
     - func
     - hold
     - +65.59
     - +70.88
     - +5.29
     - +63.81
     - -1.78
   * - ``cfg_credits``
     - func
     - setup
     - +803.97
     - +810.14
     - +6.17
     - +799.65
     - -4.32
   * - ``cfg_credits``
     - func
     - hold
     - +75.94
     - +82.35
     - +6.41
     - +74.29
     - -1.65
   * - ``core_rst_n``
     - func
     - setup
     - +916.45
     - +925.21
     - +8.76
     - +917.88
     - +1.43
   * - ``core_rst_n``
     - func
     - hold
     - +84.74
     - +91.86
     - +7.12
     - +82.91
     - -1.83
   * - ``iss_*`` in
     - func
     - setup
     - +322.95
     - +333.16
     - +10.21
     - +319.73
     - -3.22
   * - ``iss_*`` in
     - func
     - hold
     - +5.62
     - +11.28
     - +5.66
     - +4.03
     - -1.59
   * - ``iss_*`` out
     - func
     - setup
     - +448.56
     - +446.73
     - -1.83
     - +446.73
     - -1.83
   * - ``iss_*`` out
     - func
     - hold
     - +46.53
     - +47.97
     - +1.44
     - +47.97
     - +1.44
   * - ``free_count``
     - func
     - setup
     - +1016.81
     - +1014.75
     - -2.06
     - +1014.75
     - -2.06
   * - ``free_count``
     - func
     - hold
     - +54.24
     - +55.87
     - +1.63
     - +55.87
     - +1.63
   * - ``scan_in``
     - shift
     - setup
     - +5645.78
     - +5654.31
     - +8.53
     - +5647.29
     - +1.51
   * - ``scan_in``
     - shift
     - hold
     - +8.01
     - +16.65
     - +8.64
     - +9.31
     - +1.30
   * - ``scan_out``
     - shift
     - setup
     - +5608.94
     - +5607.16
     - -1.78
     - +5607.16
     - -1.78
   * - ``scan_out``
     - shift
     - hold
     - +116.55
     - +118.87
     - +2.32
     - +118.87
     - +2.32
   * - ``scan_en``
     - shift
     - setup
     - +5350.30
     - +5361.89
     - +11.59
     - +5351.79
     - +1.49
   * - ``scan_en``
     - shift
     - hold
     - +201.81
     - +209.62
     - +7.81
     - +200.04
     - -1.77

What remains
------------

The model is still up to 2.3 ps optimistic. These are the boundary nets,
whose part inside the tile the model holds as a pin capacitance at the pin,
while flat timing sees the whole RC tree and the tile's first buffer through
it. On ``scan_in[3]``, for example, the wire from ``input706/Y`` takes 1.78 ps
to the model's pin and 8.99 ps to ``u_tile0/input20/A`` in flat timing, and
the driver is 3.6 ps faster there. ``doc/integration.rst`` gives the margin for
this.

Elsewhere the model is now pessimistic, by up to 15.2 ps on ``wr0_*`` hold at
SS (7.1 ps at FF) and 9.8 ps on ``cfg_credits`` setup at SS. The layout tool's
timer, which writes the model, times some of the tile's write-path cells
slower than OpenSTA. With the same netlist, SPEF, derates and slews, a fall
at ``wr0_uop[114]`` into ``g_entry[10].uop_q[114]`` at FF needs 63.43 ps of
hold at the tile's clock pin in the layout tool and 56.49 ps in OpenSTA, and
the model gives 63.26 ps. The old model had the same pessimism at this pin,
which hid part of the missing derate in the ``wr0_*`` hold rows before the
fix.

The figures after the fix, above, are on the old cluster layout, whose repairs saw
the old model. The cluster was then rebuilt with the new model (commit
bb6fe9b onward), and its layout is the one of release 1.0.1.

Not checked here: the cluster's own hand-off models and the hand-off model of
the tile at SS and TT against flat timing.

On the release 1.0.1 layouts
----------------------------

The same check on the cluster rebuilt with the new models (commit 94646ec,
whose layouts the release run of 1.0.1 rebuilt from a clean clone), with
``make model-accuracy CPUS=8-11 CHECKS_THREADS=2 -j2``, gave::

  largest optimism of the model
    SS setup   +1.06 ps at tag input (func)
    SS hold    +2.12 ps at scan_in input (shift)
    TT setup   +1.31 ps at tag input (func)
    TT hold    +1.94 ps at scan_in input (shift)
    FF setup   +1.49 ps at tag input (func)
    FF hold    +2.31 ps at scan_out output (shift)

The cluster's repairs now see the derated checks, so every boundary path has
its own margin in the model too. ``scan_in`` hold at FF reads +18.75 ps with
the model and +17.47 ps flat (it was +16.65 and +8.01 on the release 1.0
layouts), and the worst hold of a tile input in functional mode at FF is
``iss_credit`` at +9.12 ps with the model and +10.67 ps flat. The worst
remaining optimism stays within the 2 ps of setup and 3 ps of hold that the
integration notes ask an integrator to keep.

On the release 1.1 and 1.2 layouts
----------------------------------

Release 1.1 rebuilt both levels with spare cells and was declared without
this check. It was run on the layouts of both later releases with ``make
model-accuracy CPUS=10-11,14 CHECKS_THREADS=1 -j3``: on release 1.1 as its
clean run of baf461b built it, and on release 1.2 as commit 418d7c2 builds
it (``runs/eco_quiet.rst``). The two tables agree within 0.4 ps on every row
but the ``iss_*`` outputs' setup, where both views moved together by up to
5.3 ps with the ECO's NOR2. Release 1.2::

  largest optimism of the model
    SS setup   +0.89 ps at tag input (func)
    SS hold    +7.45 ps at free_count output (func)
    TT setup   +1.13 ps at tag input (func)
    TT hold    +5.93 ps at free_count output (func)
    FF setup   +1.44 ps at scan_en input (shift)
    FF hold    +5.28 ps at free_count output (func)

Setup stays within the 2 ps that the integration notes ask for, but hold at
``free_count`` exceeds their 3 ps since release 1.1: at SS the model reads
+98.38 ps and flat timing +90.93 ps, on ``u_tile0/free_count[4]`` into
``u_dispatch.g_column[0].u_column.free_count_q[4]``. On the release 1.0.1
layouts the model was 1.63 ps pessimistic on this group at FF.

The two views launch from the same clock, and they part at the tile's
output. The model sees 11.62 fF on ``u_tile0/free_count[4]``, the top's wire
to ``_33205_/B`` and its pin. Flat timing sees 9.76 fF in all on the driving
buffer ``u_tile0/output453``; the tile's own wire from that buffer to its pin
is 9.22 fF of it, as the tile alone reads it. The top's part of the net is
therefore missing from flat timing, which reads the tile's SPEF into each
copy and the cluster's SPEF for the top, and the lighter load makes the
buffer switch earlier. The tile alone, timed with the view's constraints, its
derates and the clock pin's 83.58 ps slew, reaches the pin 255.77 ps after
its clock edge with the top's 2.65 fF as the pin's load, and the model's arc
gives 255.13 ps; flat timing reaches the AND2's input about 5 ps earlier than
the model does. On this net the difference is flat timing's, and the model's
figure is the likelier one. Whether flat timing drops the top's part
of every net that a tile drives, and how much of the other groups' rows that
accounts for, has not been examined.

Until it has, the integration notes give 8 ps of hold (the 7.45 ps rounded
up) beside 2 ps of setup.

``flat_timing_stitch.rst`` examines it. Flat timing did leave out the top's
part of every net that a tile drives, and with both parts joined the
``free_count`` hold rows read +1.12 ps (SS), +1.32 ps (TT) and +1.41 ps (FF).
The other rows moved by 0.05 ps or less, and the integration notes now give
2 ps of hold beside 2 ps of setup.
