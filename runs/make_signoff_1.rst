make signoff from a clean checkout (run 13)
===========================================

The machine came up with an empty ``build/``, so the databases of run 11
and of its repairs were gone. ``make signoff TOP_VARIANT=eco`` was started
from a clean checkout of commit 02092d2 at 21:56:44, with the tile at 6
threads and the top at 8. Each flow stage now keeps a digest of its inputs
(``scripts/stage.py``), so that a stopped run takes up where it stopped.
The variant ``eco`` (the routed top with its SLVT swap) ends the top's
chain here, because the chain to ``ecor`` adds about 3 hours of repair and
routing to a run that already takes most of a working session.

The checkout carries one RTL change since the freeze: the register file
counts a sent row a cycle after its last beat (commit 037445b), because the
worst setup paths of ``isiro_attn_final_12`` ran from ``me_ready`` into the
``ROWS_OUT`` counter.

Tile
----

The tile's stages took 48 minutes, and its ``signoff run`` 8 minutes
beside the top's synthesis and floorplan. The run repeats
``attn_tile_route_3`` and ``attn_tile_route_4`` exactly (run
``attn_tile_route_5``):

.. code-block:: text

   figures: synth_cells=34174 die_area_um2=8296.4 core_area_um2=8203.9 cell_area_um2=5403.3 wire_length_um=1.4727e+05 power_mw=10.514 period_ns=1 setup_slack_ns=0.011964 hold_slack_ns=0.003804 timed_endpoints=22818 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=====================  ==========
tile stage             time (min)
=====================  ==========
synthesis              1.2
floorplan              0.6
placement and report   3.2
clock tree             4.3
routing                35.7
fill, report and GDS   1.6
three timing views     1.3
=====================  ==========

Top
---

Synthesis gave 135,977 cells (``synth_stat.txt``). The placed top reads
-55.1 ps at SS with ideal clocks, all of it in the row finisher's FP32
adders and multipliers (``u_square23``, ``g_beat[0].u_center``,
``g_norm[0].u_scale``). Run 9's placement, from the flow of commit f602b75
on the RTL before the change and before the later changes to the
constraints, read -27.4 ps. The register file's
``rows_out`` counters, the worst endpoints of ``isiro_attn_final_12``, now
have +408 ps, and the worst path from ``me_ready`` +212 ps.

.. code-block:: text

   summary: setup_wns_ps             -55.1
   summary: setup_tns_ps             -5118.2
   summary: cells                    133505
   summary: cell_area_um2            20882.1
   summary: slvt_share_pct           2.9
   summary: utilization_pct          60.3
   summary: grt_overflow             0

The tree step built the tiles' tree (pins at 693.5 to 696.7 ps at SS) and
the column's behind it (956.8 ps before its delay chain). Repair after the
tree added 6,691 hold buffers, and the hold chains 1,660 more in 386
chains:

.. code-block:: text

   worst slack max -44.8
   worst slack min -120.7
   [INFO FLW-0761] hold: 1660 buffers in 386 chains; 0 endpoints skipped (output ports, or no setup slack to spare)
   worst slack max -44.9
   worst slack min 0.0

Global routing took 11.5 minutes and ended without overflow (1,357,633 um,
26.6% of the resources).

Detailed routing ended without violations in 1 h 40 min, in 22
iterations, at a peak of 46.9 GB (run 11: 19 iterations, 1 h 45 min,
47.2 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 64685.      (iteration 0; run 11: 67,165)
   [INFO DRT-0199]   Number of violations = 12044.      (iteration 1; run 11: 13,868)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1051789 um.
   Total number of vias = 1770308.
   [INFO DRT-0267] cpu time = 12:05:27, elapsed time = 01:39:43, memory = 42845.68 (MB), peak = 46949.90 (MB)

Repair on the routed database
-----------------------------

In the flow's timing with the routed parasitics, the routed top read
-213.1 ps of setup at SS, 16.8 ns of total negative slack, and -80.3 ps of
hold. The SLVT swap (``make top-eco``) took 3,378 cells to SLVT in eight
rounds, with no change to placement or wires:

.. code-block:: text

   [INFO FLW-0780] vt: round 0, 832 endpoints under 15 ps, 2419 cells to SLVT, 716 kept for hold, 0 back; setup -133.5 ps, hold -80.3 ps
   [INFO FLW-0780] vt: round 1, 239 endpoints under 15 ps, 317 cells to SLVT, 184 kept for hold, 0 back; setup -101.9 ps, hold -80.3 ps
   [INFO FLW-0780] vt: round 7, 155 endpoints under 15 ps, 43 cells to SLVT, 112 kept for hold, 0 back; setup -101.9 ps, hold -80.3 ps
   [INFO FLW-0781] vt: 3377 cells swapped to SLVT for setup
   worst slack max -101.9
   worst slack min -80.3
   tns max -1828.7

The -101.9 ps is ``rst_n`` into ``me_valid`` through the core reset's
assertion gate, a path that only the flow times, since its constraints
leave ``test_mode`` free. The worst register path after the swap is the
row finisher's centering adder (``g_beat[2].u_center``, -59.7 ps, from
``beat_mean``), against -72.4 ps after run 11's swap, and then
``u_scheduler/unit_ptr[3]`` (-44.0 ps). Twenty pins of a gain-buffer net
in ``u_stream_in`` remain over the slew limit, up to 354.9 ps.

Sign-off
--------

The GDS merge took half a minute, and the top's ``signoff run`` (variant
``eco``) started at 02:28:34, 4 h 32 min after the run's start.

.. code-block:: text

   fail setup/func/SS: -0.05966 ns (at least 0), u_row_finisher/beat_mean[29]$_DFF_P_/QN to u_row_finisher/g_beat[2].u_center/near_step[187]$_DFF_P_/D; 96 of 50060 endpoints miss, by 1.655 ns in all
   fail hold/func/SS: -0.080274 ns (at least 0), u_stream_in/g_chain[0].g_entry[1].g_half[0].half_data[147]$_DFF_P_/QN to u_stream_in/g_chain[1].g_entry[1].g_half[0].half_data[115]$_DFF_P_/SI; 57 of 50015 endpoints miss, by 0.7367 ns in all
   fail hold/func/FF: -0.050596 ns (at least 0), u_stream_in/g_chain[0].g_entry[1].g_half[0].half_data[147]$_DFF_P_/QN to u_stream_in/g_chain[1].g_entry[1].g_half[0].half_data[115]$_DFF_P_/SI; 180 of 50015 endpoints miss, by 1.469 ns in all
   fail slew/func/SS: 20 pins over; worst u_stream_in/_15621_/C 0.3549 ns (at most 0.32), u_stream_in/_15415_/C 0.3549 ns (at most 0.32)
   fail drop/VSS: 2.5029 % (at most 2), 17.5 mV at wire4504 (159.732, 8.37)

The run took 69 minutes, DRC the longest part of it (4,152 s), and ended
at 03:37:47 (``isiro_attn_final_13``):

.. code-block:: text

   figures: bench_cycles=19600 bench_busy_pairs_per_8_cycles=16 synth_cells=1.3596e+05 die_area_um2=1.8062e+05 core_area_um2=1.7991e+05 cell_area_um2=22663 wire_length_um=1.0518e+06 power_mw=192.13 period_ns=1 setup_slack_ns=-0.05966 hold_slack_ns=-0.080274 timed_endpoints=1.0049e+05 exceptions=20 excepted_endpoints=5434 max_delays_ns=11
   SIGNOFF FAIL isiro_attn (not signed off): 23 passed; failed: ir, clocks, record; open: mutants, size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

DRC, LVS, routing, equivalence, the gate-level bench with its latency
check, crossings, power and 16 other checks pass. Clocks fail on one
register's clock slew (84.0 ps at TT against 60 ps,
``u_row_finisher/drain_hop_east[2]``) and on the pending port skew row,
which nothing failed under and which is now removed. The record check
fails because ``runs/signoff.csv`` keeps the figures of
``isiro_attn_final_12``, the best full sign-off on record. The project's
own checks, which ``make signoff`` runs after the sign-off (flat timing,
scan shift, reset simulation, floorplan check), were still running when
the working session ended and are not recorded.

=================================  ==========================  ==========================
sign-off                           run 11, SLVT swap           run 13, SLVT swap
                                   (``isiro_attn_final_11``)   (``make signoff``)
=================================  ==========================  ==========================
setup SS / TT / FF (ps)            -72.9 / +101.9 / +186.4     -59.7 / +123.9 / +215.3
endpoints short of setup at SS     148 (3.73 ns)               96 (1.66 ns)
hold SS / TT / FF (ps)             -21.6 / -10.1 / -14.7       -80.3 / -62.0 / -50.6
pins over the slew limit at SS     23 (419.0 ps)               20 (354.9 ps)
IR drop VSS                        2.14% (3 rows)              2.50% (4 rows)
=================================  ==========================  ==========================

Setup improved on run 11's swap, with the row finisher's centering adder
as the worst path. Hold misses on scan links inside ``u_stream_in`` (QN of
one entry into SI of the next), between registers on different branches
of the tree, which the routed repair (``ecor``) takes up with hold
buffers. The VSS drop peaks at a repeater at the south edge, below the
lowest bump row, where run 12's peaked at the north edge (1.87%). Its
cause was not examined in this run.

Stage times
-----------

=====================  ==========  ==========  ==========
top stage              time (min)  setup (ps)  hold (ps)
=====================  ==========  ==========  ==========
synthesis              4.6
floorplan              2.1
placement and report   29.9        -55.1       -57.2
clock tree and repair  24.7        -44.9       0.0
routing                121.0       -213.1      -80.3
fill and final report  8.1
SLVT swap and report   33.0        -101.9      -80.3
=====================  ==========  ==========  ==========

Routing is global and detailed routing. Its figures, and those of the
swap, are the flow's timing at SS with the routed parasitics, with the
flow-only path from ``rst_n`` in them.
