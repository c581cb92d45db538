Core reset and the hand-off parasitics
======================================

Release 1.5 mends two faults that a core reset showed at the ports and one in
the hand-off views. Both reset faults lie at the top (``viq_cluster.sv``,
``viq_column.sv`` and ``viq_ring.sv``), so the tile's RTL and its layouts at
both grades are those of release 1.4. The top was laid out again from
synthesis at both grades, and the 0.8 GHz grade's ECO of release 1.2 and its
leakage recovery of release 1.4 ran again on the new top by their own scripts.

Issue payload at a core reset
-----------------------------

The nine reset registers behind the core synchronizer, one at the west end
and one in each column, were plain registers on the synchronizer's output.
They followed its assertion one edge later, so at the first edge after
``core_rst_n`` fell every tile was still out of reset. A tile with a ready
micro-op then granted, and its issue register's clock gate, whose enable is
the segment selected with the tile's reset high, loaded a segment that never
appeared with ``iss_valid`` at 1. ``iss_valid`` itself was already closed by
the synchronizer's output.

We first ANDed each register's output with the synchronizer output. That
mended the payload, but it put a combinational path from the synchronizer at
the west edge into every tile's reset pin and every synchronous reset of the
spine. At 1.0 GHz synthesis then missed its clock by 218 ps by its own layout
estimate (101 ps before), took 20,092 cells with 10.2% SLVT (19,541 and 3.5%),
and the placed top reached -522 ps where release 1.4's reached -66 ps. The
routing stage's setup repair added 4,597 buffers in the middle of the spine
and detailed routing ended with 4,342 violations. The registers now have an
asynchronous clear from the synchronizer output and a constant 1 on their D
input, as the specification describes them. The reset nets start at a
register again, and the registers leave the scan chains like the
synchronizers' own flops (chains 32 to 35 hold 1,136, 1,136, 1,136 and 1,133
flops).

Ring-only requests during a core reset
--------------------------------------

A core reset sets ``config_wanted``, and as soon as the ring side saw it on a
free channel it started the push of its configuration, which the core side
cannot take while it is in reset. A request that the ring side answers alone
was answered only on a free channel, so it waited behind that push for as
long as the reset lasted, and for several ring cycles behind any push under
way after the release. Such a request now waits only for the readback after
a ring reset (``answer_now`` no longer needs ``channel_free``).

Tests
-----

``bench/core_reset.patch`` adds two tests to the locked bench, applied after
the ECO's bench patch in the patched copy. The design files of the ECO, of
its recovery and of the 1.0 GHz grade run them at both levels as
``+test=core_reset+reset_payload`` and ``+test=config+reset_ring_read``.

- ``reset_payload``: every tile issues a segment of a micro-op of ``lmul`` 3
  in every cycle when ``core_rst_n`` falls between two edges, at eight
  different cycles and phases, and stays low for 32 cycles. From the
  assertion until each tile issues again, every tile's ``iss_payload`` must
  equal the payload last seen with its ``iss_valid`` at 1.
- ``reset_ring_read``: with no other traffic, reads of ``TILE_ENABLE``,
  ``ISSUE_CREDITS`` and ``DISPATCH_LIMIT``, a write to ``ISSUED_SEGMENTS``
  and a read of an unused address five ring cycles into a core reset of 60
  ring cycles; configuration reads 0 to 2 ring cycles after the release, and
  0 to 5 ring cycles into a reset of the least length. Each must be answered
  in ring cycle 2, counting the request's own cycle as 0, with the right data.
  On an idle channel, a write to ``ISSUED_SEGMENTS`` and one to an unused
  address must also leave the three configuration registers as they were.
  The worst latency is the bench figure ``bench_reset_ring_read_cycles``,
  which ``viq_cluster_low_leakage`` and ``viq_cluster_1ghz`` hold to 2.

On the sources of release 1.4 (commit 59a7403 with this bench patch and the
design files that run it) both tests fail at both grades, in the cluster's
and the tile's configurations alike. The runs of ``signoff run ... --only
design,bench`` on ``viq_cluster_scan_quiet`` and ``viq_cluster_1ghz`` said::

  fail run/test=core_reset+reset_payload: BENCH FAIL edge 5437: core reset 1,
    asserted at 6794.766 ns: iss_payload of tile 0 changed with iss_valid at 0,
    seen after edge 1 counted from the assertion, in the reset
  fail run/test=config+reset_ring_read: BENCH FAIL edge 6462: read 00 in reset
    was answered in ring cycle 62, expected cycle 2 (answered by the ring side
    alone)

(the 1.0 GHz run reads the same at edges 5628 and 7477). There the payload
changed at 2,656 of 2,688 compares, in every tile at each of the eight resets,
and the ring-only requests took 62 ring cycles in the reset, 4 to 6 after its
release and up to 8 in the reset of the least length. On the mended sources
every payload is held, and every request of ``reset_ring_read`` is answered
in ring cycle 2 at both grades (``bench_reset_ring_read_cycles`` = 2).

The mutant sample of the mended RTL left one survivor in ``viq_cluster`` and
``viq_cluster_scan_quiet``: ``u_ring.config_addr`` stuck at 1 in
``start_write``, which lets a status write push a new ``DISPATCH_LIMIT``. The
two idle writes above were added for it (commit 84b4564, after the release
run): with the mutant written into ``rtl/viq_ring.sv`` by hand the bench fails
with ``ring response 212fffffff8 without a request``, and without it the bench
passes. The frozen configurations run the locked bench without ``bench/``, so
the survivor stays in ``viq_cluster``'s sample.

Layout
------

The tile's RTL did not change, and its layouts of both grades, frozen, ECO and
recovered, equal release 1.4's byte for byte. The top was synthesized and laid
out again at both grades. Two flow faults came out on the way, and both were
mended in the flow rather than worked around:

- The shift pass freed the kit's HB delay cells ahead of ``repair_design``, and
  the cluster's clock tree and routing stages ahead of setup repair. On the
  0.8 GHz top the shift pass then put HB1xp67 cells as repeaters on the 350 um
  ``scan_out[30]`` net from the east tile, 150 to 167 ps each, which missed
  setup in the functional mode by 378.7 ps at global route. Setup repair there
  added 3,173 buffers and the top grew to 32,320 cells, over its ceiling of
  30,000. The delay cells are now freed for hold repair alone. The tiles' shift
  databases came out unchanged.
- Sign-off read 320.7 ps at ``rebuffer6664/A`` in the 1.0 GHz top, where the
  repair stage read it under the kit's 320 ps and left it. The cluster's repair
  stage now repairs slews to 310 ps.
- A first release run, of commit eea8300, failed sign-off's crossings check on
  ``viq_cluster``: the ring chain ended on ``u_ring.u_ack_sync.sync_stage1``,
  which then fed ``scan_out[36]``. The chain end swapped the last two flops
  once and judged a flop by the register that drives its D input directly,
  but the acknowledge reaches that stage through an inverter. The test now
  follows the input back through buffers and inverters, and the flop nearest
  the end that is no first stage moves to the end (commits 17e28bb and
  b2bc95f); the ring chain now ends on ``u_ring.req_data[23]``. The 1.0 GHz
  top's chains already ended on other flops and kept their order. That run
  also showed that the release views step passed the model report its folder
  after ``--modes``, which swallowed it (fixed in b15066f). It was stopped,
  and so were two more whose sources the next fix changed.

Both grades now keep the pin shapes of ``flow/viq_cluster/pins.txt`` (the
0.8 GHz top placed its own pins before, which moved with the new netlist) and
centre the scan enable tree's buffers on their loads (the 0.8 GHz top's tree
reached 0.321 ns at two level-2 inputs without it). The ECO of release 1.2 ran
on the new frozen top by its own script, and sign-off's frozen check counted
20 nets routed again (the goal allows 20), and the leakage recovery swapped 18,653 of the top's cells. The
new layouts' figures were recorded in ``runs/signoff.csv`` with sign-off's
``--record`` on a development build of the same commits. The clusters'
``power_mw`` rows stay as release 1.4 recorded them, since power checked
alone counts no tile.

Hand-off parasitics and models
------------------------------

``flow/handoff/model.tcl`` ran the layout tool's own extraction on the final
database, delivered that as ``LEVEL_CORNER.spef`` and wrote each timing model
on it, while every routed stage, the tile's views and sign-off read the
external extractor's SPEF, whose clock nets the layout tool's extraction reads
about 10% heavier. The model session now reads the level's external SPEF, and
the hand-off delivers that file as ``LEVEL.spef``: the kit's rules hold one RC
corner, so one file serves every corner. The release views step now also
compares the delivered tile models, which hold the functional mode alone,
with flat timing, beside the views that the cluster's sign-off reads
(``doc/integration.rst``, *Timing models*).

What was not run
----------------

- The reset tests run one seed. ``reset_payload`` looks at the outputs once in
  the middle of each core cycle, and ``reset_ring_read`` runs with no core
  traffic. The simulation has no delays, so an assertion of ``core_rst_n``
  close enough to an edge to upset the reset registers or the issue
  register's clock gate is not modelled.
- A change of ``test_mode`` while ``core_rst_n`` is high can pulse the core
  synchronizer's bypass multiplexer and clear the nine registers (synthesis
  warns of it). No test drives that.
- The clusters' ``power_mw`` rows were not recorded again.
