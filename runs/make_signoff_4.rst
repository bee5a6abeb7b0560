Top started on the placed tile's views, and the wire model (run 16)
===================================================================

The machine again came up with an empty ``/var/cache``. Run 16 rebuilt
both levels from a clean checkout, this time with the chain of ``make
signoff`` reordered so that the top's first three stages run beside the
tile's tree and routing, and with the fixes of the routed repair moved
ahead of the top's detailed routing. It ran from 21:03 to the top's
global route step. The top's detailed routing took 1 h 40 min at 8
threads in run 13, and every stage here takes about twice as long, so it
could not have ended inside the working session and was not started.

Changes to the chain
--------------------

* The top's synthesis, floorplan and placement read views of the placed
  tile (``make tile-views-early``, flow variant ``early``, one corner a
  session, commit d595835). The tile's outline, pins and supply straps are
  fixed at its floorplan, and its abstract LEF obstructs every layer that
  holds a shape, which the placed tile's grid already does on M1 to M6.
  The top's tree step and every stage after it read the routed tile's
  Liberty.
* Before the top's tree step, ``scripts/same_lef.py`` holds the routed
  tile's LEF to the placed tile's. Its first version compared every line,
  and failed run 16's ``top-cts`` at 22:52:

  .. code-block:: text

     same_lef: FAIL: line 6096 differs:
       build/attn_tile/results/asap7/attn_tile/early/attn_tile.lef:      RECT  0 0 58.752 140.963 ;
       build/attn_tile/results/asap7/attn_tile/base/attn_tile.lef:      RECT  0 0 58.752 141.179 ;

  Routing adds shapes up to 0.216 um beyond the placed tile's obstructions
  at its north edge. The check now compares every line but the obstruction
  rectangles, requires each of the placed tile's rectangles to lie inside
  one of the routed tile's on the same layer, and the top's tree step adds
  the routed tile's rectangles to its tile master
  (``flow/isiro_attn/tile_obs.tcl``, commit 9a53fc4). It fails on a
  changed pin line, on swapped arguments (an obstruction outside the
  other's) and on a missing file.
* ``make signoff`` judges the variant ``eco`` (the SLVT swap in place) by
  default, and no longer runs the routed repair (``ecor``), a second
  detailed routing of every net that has never ended inside a working
  session. Its fixes move ahead of the first: the band's top row is
  blocked outside the column from global placement on
  (``global_place.tcl``; 43 stretches between 50 fixed cells), and the
  global route step gives register clock pins over 80 ps at SS a buffer of
  their own, repairs slew and capacitance before setup and hold, and takes
  the row's blockages off for the filler cells (``grt_balance.tcl``,
  commit 127f920).

Tile
----

The tile's stages repeat runs 13 and 15 (run ``attn_tile_route_7``), in
1 h 50 min from synthesis to its three timing views, and its ``signoff
run`` gives SIGNOFF PASS with the figures of ``attn_tile_route_3``:

.. code-block:: text

   figures: synth_cells=34174 die_area_um2=8296.4 core_area_um2=8203.9 cell_area_um2=5403.3 wire_length_um=1.4727e+05 power_mw=10.514 period_ns=1 setup_slack_ns=0.011964 hold_slack_ns=0.003804 timed_endpoints=22818 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=====================  ==========  ==========
tile stage             time (min)  run 15
=====================  ==========  ==========
synthesis              3.0         3.1
floorplan              1.5         1.5
placement and report   6.3         8.7
clock tree             8.0         8.5
global routing         12.4        14.4
detailed routing       73.1        93.1
fill, report and GDS   3.1         4.0
three timing views     2.3         2.6
=====================  ==========  ==========

Top
---

The top's synthesis started at 21:17, 14 minutes into the run, on the
placed tile's views, and its placement ended at 22:35, before the tile's
routing. Placement reads as run 15's on the routed tile's views, so the
early views cost nothing there (``isiro_attn_place_16``):

=======================  ============  ============
placement                run 16        run 15
=======================  ============  ============
setup WNS at SS (ideal)  -55.1 ps      -55.1 ps
setup TNS                -5,175.4 ps   -5,118.2 ps
hold WNS at FF           -0.6 ps
cells                    133,507       133,505
cell area                20,883.0 um2  20,882.1 um2
utilization (column)     60.7%
SLVT share               2.9%
=======================  ============  ============

The tree step (55 minutes) ended at -44.9 ps of setup and 0.0 ps of hold
after 1,654 hold buffers in 384 chains (run 15: -44.9 ps, 1,660 in 386),
with the column's registers at 941.3 to 1,034.0 ps, median 964.5
(``isiro_attn_cts_16``).

Global route step on the platform's wire model
----------------------------------------------

From the tree step's database (``FLOW_VARIANT=grt16``, 8 threads, from
00:03), pin access and global routing took 40 minutes and ended without
overflow at 1,354,072 um. On global-route parasitics the column's
registers read 396.4 to 1,217.9 ps, median 1,130.1 (run 15: 1,130.6),
setup -103.9 ps, total -26.3 ns, and hold -39.9 ps. Among the register
clock pins, one was over 80 ps at SS, the register of sign-off's clock
slew miss:

.. code-block:: text

   [INFO FLW-0849] clock slew: u_row_finisher/drain_hop_east[2]$_DFF_P_/CLK at 121.4 ps on clknet_4_15__leaf_clock_trunk_8_regs (10 pins), now behind clock_slew_grt_0
   repair_design -verbose -slew_margin 30
   [ERROR EST-0104] inconsistent parasitics state

The buffer was made inside an incremental route of its own, and
``repair_design`` after that reroute stopped on EST-0104, as repair had
after the gate edits in run 15's trial on the tile. The buffers are now
made inside the incremental route that follows the repairs (commit
baeeada), and the repairs do not see their 20 ps.

The wire model
--------------

Why the column's clock reads later at global route than on a routed top
was measured on the tile, whose stages and gates are the same kind
(``scripts/clock_arrivals.tcl``, slow corner, every register clock pin, by
the nearest clock gate). From global-route parasitics to the routed,
extracted tree every one of the 5,485 registers is clocked earlier, by 37
to 58 ps, and the change differs by 19 ps between gates (-37.3 to -56.4
ps a gate). Layers and detours are not the cause. Upper tree nets stay on
M4 and M5 and leaf nets on M2 and M3 in both states, and routed nets are
shorter than the global router's (0.61 of its length on leaf nets, 0.78 on
upper ones). The per-layer capacitance is the cause. The extraction gives
M5 0.095 fF/um on the tile's clock nets against the platform's 0.172, and
with only M4 and M5 corrected the estimate came within 1.7 to 9.2 ps a
gate of the routed tree. Most of the change is cell delay, lower on the
lighter load, so gates that drive long M4 and M5 wire gain most.

``scripts/fit_layer_rc.py`` fits the capacitance and resistance of each
layer to the routed tile's extraction over all 40,972 nets (capacitance
R2 0.985, median error 12% a net; resistance R2 1.000) and writes
``flow/isiro_attn/layer_rc.tcl``, which the top's flow now reads
(``LAYER_PARASITICS_FILE``, commit baeeada). It fails on a SPEF cut
short, on nets missing from either input and on an empty length table.

=====  ===================  ===================
layer  platform R / C       fitted R / C
=====  ===================  ===================
M2     0.0462 / 0.1845      0.0297 / 0.1809
M3     0.0363 / 0.1540      0.0313 / 0.1565
M4     0.0203 / 0.1894      0.0180 / 0.1502
M5     0.0193 / 0.1716      0.0190 / 0.1060
M6     0.0119 / 0.1761      0.0119 / 0.1276
=====  ===================  ===================

Resistance in kohm/um, capacitance in fF/um. M1 and M7 carry no wire on
the tile and keep the platform's values.

The tree step and global route were run again from run 16's placement
with the fitted model (``FLOW_VARIANT=rc16``, 8 threads):

=================================  ====================  ====================
                                   platform model        fitted model
=================================  ====================  ====================
column registers after the tree    941.3 to 1,034.0 ps   793.9 to 855.5 ps
tile clock pins after the tree     703.3 ps              590.6 ps
setup after the tree               -44.9 ps              -21.5 ps
hold buffers (chains)              1,654 (384)           1,425 (364)
hold after the tree                0.0 ps                0.1 ps
global route wire length           1,354,072 um          1,330,173 um
column median at global route      1,130.1 ps            992.3 ps
setup at global route              -103.9 ps             -56.9 ps
setup TNS at global route          -26.3 ns              -11.3 ns
hold at global route               -39.9 ps              -15.9 ps
clock pins over 80 ps at SS        1                     0
=================================  ====================  ====================

The median of 992.3 ps at global route lies near the mean arrival of
1,007.5 ps on a routed top (``isiro_attn_final_12``), where the platform
model read 1,130.1. Whether the row finisher's gated branches then stay
together after detailed routing needs a routed top, which this run did
not reach.

The step's repairs on the fitted model (``rc16``, 37 minutes in the hook,
63 minutes for the whole global route stage): slew on 38 nets with 64
buffers, setup with 38 buffers and 1,690 cells resized (1,660 of them in
Vt), ending short (RSZ-0062), and hold with 1,178 buffers in 22 minutes.
The band's 43 blockages came off after the last legalisation:

.. code-block:: text

   [INFO FLW-0843] clock balance: after repair, column registers at 375.5 to 1042.6 ps, median 992.3
   worst slack max -36.4
   worst slack min 7.2
   tns max -2554.6
   u_row_finisher/g_beat[2].u_center/near_step[187]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1857.4 1893.8  -36.4 (VIOLATED)
   [INFO FLW-0852] band: 43 blockages taken off the top row

   gate,registers,min_ps,mean_ps,max_ps
   u_row_finisher/g_gclk\[0\].u_clock_gate/u_icg,928,959.4,965.3,969.8
   u_row_finisher/g_gclk\[3\].u_clock_gate/u_icg,414,961.1,967.6,973.1

The worst paths left are the row finisher's centering adders, whose
launching and capturing branches stand 2.3 ps apart on this estimate, so
what is left is the adders' own delay. The output ports ``sp_ready`` and
``me_valid``, at -114.6 and -86.7 ps in run 15's trial, now meet with 35.0
and 60.6 ps to spare.

The step with its final order (commit baeeada: clock pin buffers inside
the repair's incremental route) ran once more from the same tree
(``rc16b``, 6 threads, with the clock slew limit lowered to 60 ps so as
to make buffers). It ended with the figures of ``rc16`` to the digit
(-36.4 ps, -2,554.6 ps, +7.2 ps), but no register clock pin read over
60 ps on the fitted model, so the buffers' path inside the incremental
route has run on the top only with nothing to insert. It has not been
tried with a buffer since the change.

What was not run
----------------

The top's detailed routing, fill, SLVT swap, GDS and ``signoff run`` were
not run on either wire model, nor were flat timing and the scan
simulation, which need them. No top with this session's changes has been
routed or signed off.
