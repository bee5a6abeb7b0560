Routed repair of run 13 (run 14)
================================

Run 13 (``runs/make_signoff_1.rst``) built both levels from a clean
checkout of commit 02092d2 as far as the SLVT swap (variant ``eco``) and
its sign-off. Its build folder survived to the next working session, and
``make signoff`` (default variant ``ecor``) was started again in the same
clean checkout, brought to later commits, on that folder. Every stage
from the tile's synthesis to the SLVT swap was skipped by its input
digest, and the tile's ``signoff run`` passed again (SIGNOFF PASS, 27
passed, the figures of ``attn_tile_route_3``). Run 14 is the routed
repair (variant ``ecor``) of run 13's swapped database; the stages before
it are run 13's.

Changes to the routed repair
----------------------------

Four changes came from run 13's sign-off and from two tries of this run.
They are scripts of the routed repair alone, so the stages before it keep
their digests (``ECOR_SCRIPTS`` in the Makefile).

* Clock slew (``flow/isiro_attn/eco_prepare.tcl``, commit 0f236be).
  ``isiro_attn_final_13`` read 84.0 ps of clock slew at TT, against 60 ps,
  on ``u_row_finisher/drain_hop_east[2]``. Its clock net is a level of the
  register tree whose BUFx8 also drives eight leaf buffers, about 80 um
  away; the flow read 93 ps at SS on the routed database. A trial that took
  the driver to BUFx12f read 98 ps on its loads for 107, since the wire
  sets the slew. Registers whose clock pin reads over 80 ps at SS now get a
  BUFx4 of their own beside the pin; on run 13's database that is this one
  register. The limit lies above the slow-corner slews that passed at TT in
  ``isiro_attn_final_13`` (up to 93.9 ps at clock gates whose load is gate
  input, while this register's pin is at the end of a long wire).
* VSS drop (``eco_prepare.tcl`` and ``flow/isiro_attn/eco_fill.tcl``,
  commit e641e12). ``isiro_attn_final_13`` read 2.50% on VSS, against 2%,
  at ``wire4504``, a scan-out repeater at (159.7, 8.4) um. Sign-off's
  voltage map reads 16 to 17.5 mV all along the band's top row between
  x = 40 and 200 um, and about 7 mV one row below. That row's VSS rail
  (y = 8.37 um) runs along the tiles' lower edge (8.448 um); the grid's M5
  straps in the band end at 7.85 um, clear of the tiles, so outside the
  column the rail has via stacks only at x = 0, 280 and 1,080 um, and the
  144 repeaters in the row drew their current along up to 100 um of M1 and
  M2 rail. Placement blockages between the row's tap cells now send those
  cells, and any that the repairs add, to the rows below (144 cells moved,
  96 um in all, 1.4 um at most); after routing the blockages come off and
  the row is filled.
* Global routing reserve (``flow/isiro_attn/eco_fastroute.tcl``, commit
  a65a178). The first try of this run, on commit e641e12, added 3,639
  cells, 1,597 of them hold buffers, and its global routing ended with 156
  gcell edges over capacity (GRT-0116), all at the column's north edge
  (x = 580 to 620 um, y = 130 to 150 um, the scratchpad inputs and
  ``u_stream_in``), at most 2 tracks over, at 27.0% of the resources. The
  router proposed a reserve of 11% for the platform's 25%; the reroute
  keeps 15%. With it, the same edits routed globally without overflow
  (1,353,991 um, 23.6% of the resources).
* Detailed routing in a session of its own (``flow/isiro_attn/eco_droute.tcl``,
  commit d3ef2a6). The second try, on commit a65a178, routed in detail in
  the repair's own session, which still held the timing graph, the routed
  parasitics of 154,483 nets and global routing. The kernel killed it for
  memory at 49 GB (8 threads) at 80% of the first iteration, 30 minutes in.
  The repair now ends with the globally routed database
  (``6_0_eco_placed.odb``, stage ``top-eco-edit``), and a new session loads
  it alone and routes it at 6 threads (stage ``top-eco-route``), as the
  flow's own route stage does from ``5_1_grt.odb``. The split changes
  ``eco_route.tcl``, an input of the SLVT swap too, so a later ``make
  signoff`` runs the swap again.

The database that this run routed in detail is the second try's
``6_0_eco_placed.odb``: the edits and global routing of commit a65a178,
which the split leaves as they were, written before the router started.
Its detailed routing, fill and report ran by ``make top-eco-route-run``
(the recipe of stage ``top-eco-route`` without its digest) on commit
d3ef2a6, so no stamp records them, and a ``make signoff`` on that commit
repeats the SLVT swap, the edits and the routing.

Routed repair
-------------

The second try started at 05:18:58 from run 13's swapped database. The
register at the clock slew miss got its buffer and the band's top row was
cleared in 2 minutes:

.. code-block:: text

   [INFO FLW-0824] clock slew: u_row_finisher/drain_hop_east[2]$_DFF_P_/CLK at 93.1 ps on clknet_4_15__leaf_clock_trunk_8_regs (10 pins), now behind clock_slew_ecor_0
   [INFO FLW-0827] band: 144 cells in the top row (8.1 to 8.37 um) outside the column, 43 blockages between 50 fixed cells

The edits took 12 minutes, from the end of the useful skew step at 05:26
to 05:33:44: useful skew on 118 registers (80 buffers in 61
chains), slew repair (82 buffers, 12 cells resized) with five nets split
(24 buffers), setup repair (25 buffers, 289 cells resized, 247 of them to
SLVT) and hold repair at a margin of 15 ps (1,597 buffers for 4,248
endpoints), 3,639 cells in all:

.. code-block:: text

   [INFO FLW-0816] skew: 118 registers delayed by 80 buffers in 61 chains
   [INFO RSZ-0046] Found 4248 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1597 hold buffers.
   worst slack max -83.6
   worst slack min 15.0
   tns max -596.0

The -83.6 ps is the flow-only path from ``rst_n`` into ``me_valid``; the
worst register path after the edits read -49.5 ps
(``g_norm[2].u_center/near_step[191]``), in the flow's estimate for the
new wires. Every signal net was then routed again; global routing took 12.5
minutes and ended without overflow.

Detailed routing
----------------

``make top-eco-route-run`` started at 06:42 on the second try's
``6_0_eco_placed.odb``, at 6 threads. The first iteration took 41 minutes
and left 76,908 violations (run 13's route stage at 8 threads: 64,685),
the second 40 minutes and 19,567 (run 13: 12,044), at a peak of 47.1 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 76908.
   [INFO DRT-0199]   Number of violations = 19567.
   [INFO DRT-0267] cpu time = 03:48:45, elapsed time = 00:39:54, memory = 43779.82 (MB), peak = 47084.90 (MB)

The third iteration was under way, its progress count at 19,102
violations, at 08:28, 1 h 46 min after the start, when the working
session ended. The machine came up for the next working session without
the build folder, so the end of this routing, its log and every database
of runs 13 and 14 were lost, and run 14 has no sign-off. The next run
(run 15) starts again from a clean checkout.

Stage times
-----------

=================================  ==========
step                               time (min)
=================================  ==========
tile and top stages to the swap    skipped (digests of run 13)
tile ``signoff run``               10 (beside the second try)
first try, edits                   14
first try, global routing          22 (GRT-0116)
second try, prepare and edits      15
second try, global routing         12.5
second try, detailed routing       killed at 30
detailed routing on its own        over 106, not ended
=================================  ==========
