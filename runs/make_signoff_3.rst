make signoff from a clean checkout (run 15)
===========================================

The machine came up with an empty ``/var/cache``, so the build folder of
runs 13 and 14 was gone. ``make signoff`` (variant ``ecor``) was started
from a clean checkout of commit 4be1cb8 at 14:14:56, the tile at 6
threads and the top at 8, as in run 13. This machine runs each stage about
twice as long as run 13's did, and the run was stopped after the top's
tree step (18:50), since the top's detailed routing (1 h 40 min at 8
threads and 46.9 GB in run 13) could not have ended inside the working
session, and its memory would have left no room for the trial of the new
global route step below or for CI.

Tile
----

The tile's stages repeat run 13's exactly (run ``attn_tile_route_6``), and
its ``signoff run``, beside the top's synthesis and floorplan from 16:31
to 16:49, gives SIGNOFF PASS with the figures of ``attn_tile_route_3``:

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=====================  ==========  ==========
tile stage             time (min)  run 13
=====================  ==========  ==========
synthesis              3.1         1.2
floorplan              1.5         0.6
placement and report   8.7         3.2
clock tree             8.5         4.3
global routing         14.4
detailed routing       93.1
routing, in all        107.5       35.7
fill, report and GDS   4.0         1.6
three timing views     2.6         1.3
=====================  ==========  ==========

The tile's detailed routing ran beside the top's mutants check (4 jobs)
for its first 40 minutes.

Top
---

Synthesis, floorplan, placement and the tree step repeat run 13's
figures: 133,505 cells placed, -55.1 ps of setup at SS with ideal clocks;
after the tree, its repair and 1,660 hold buffers in 386 chains, -44.9 ps
of setup and 0.0 ps of hold in the flow's timing (runs
``isiro_attn_place_15``, ``isiro_attn_cts_15``):

.. code-block:: text

   [INFO FLW-0776] clock: column registers at 941.3 to 1034.0 ps, median 964.5 after 36 gate delay chains
   [INFO FLW-0772] clock: tiles at 703.3 ps, insertion 402.2 ps, column at 956.8 ps; 2 delay buffers on the column side, ahead of 1 pins
   [INFO FLW-0761] hold: 1660 buffers in 386 chains; 0 endpoints skipped (output ports, or no setup slack to spare)
   worst slack max -44.9
   worst slack min 0.0

=====================  ==========  ==========
top stage              time (min)  run 13
=====================  ==========  ==========
synthesis              12.5        4.6
floorplan              4.5         2.1
placement and report   57          29.9
clock tree and repair  57          24.7
=====================  ==========  ==========

The stamps of every stage up to ``top-cts`` stand in this build folder;
the next ``make signoff`` in it starts at ``top-route``.

Global route step (commit 5c83302)
----------------------------------

``top-route`` now runs ``flow/isiro_attn/grt_balance.tcl`` after global
routing. It times the column's registers by clock gate on global-route
parasitics and writes each gate's arrivals to
``reports/.../clock_gates_grt.csv``, names the gates whose registers
capture paths shorter of setup than any they launch (or the reverse),
with the buffers that a balance would add or take from the tree step's
chains, and repairs setup and hold on those parasitics before detailed
routing. The edits of the balance are off (``GRT_BALANCE=0``).

Trials on the tile's tree (``FLOW_VARIANT`` ``grtb`` to ``grte`` on its
``4_cts.odb``, 3 or 4 threads, not part of the tile's flow):

* Report and repair (the settings of ``top-route``): setup on global-route
  parasitics from -40.0 to +0.5 ps, hold from 11.9 to 15.0 ps (197 setup
  endpoints repaired with 4 buffers and 766 cells resized, 735 of them in
  Vt; 107 hold buffers), 20 minutes.
* Edits forced on, with the condition that one side be short of setup
  taken out so that the tile's tree had something to edit: 28 buffers
  ahead of 9 gates took setup from -40.0 to -112.3 ps, at the enables of
  two clock gates that the script's measure of each gate's launching paths
  had not shown, and hold to -70.3 ps at scan inputs of the delayed
  registers. The repair after it stopped on EST-0104 (inconsistent
  parasitics state), and, in the try before, with the edits made ahead of
  the incremental route, the legaliser crashed in the router's callback.
  Until both are understood, the edits stay off.

On the top (``FLOW_VARIANT=grtb`` on run 15's ``4_cts.odb``, with the
settings of ``top-route``, from 18:54): pin access took 19 minutes and
global routing ended without overflow at 1,357,633 um, run 13's length.
On global-route parasitics at SS the column's registers read as follows
(``clock_gates_grt.csv``; the lowest, 396.6 ps, is a register of the
register bus's own clock):

.. code-block:: text

   [INFO FLW-0843] clock balance: global-route parasitics, column registers at 396.6 to 1225.0 ps, median 1130.6
   worst slack max -146.1
   worst slack min -42.5
   tns max -26270.9

   gate,registers,min_ps,mean_ps,max_ps
   u_row_finisher/g_gclk\[0\].u_clock_gate/u_icg,928,1105.1,1111.3,1117.3
   u_row_finisher/g_gclk\[3\].u_clock_gate/u_icg,414,1087.6,1092.2,1099.8

What this shows:

* Global-route parasitics put the column's clock about 170 ps later than
  the placement estimate of the tree step (median 964.5 ps) and about
  120 ps later than the mean clock arrival of a routed top (1,007.5 ps at
  SS in ``isiro_attn_final_12``, an earlier database), so neither
  estimate stands in for the routed tree.
* The row finisher's ``gclk[0]`` and ``gclk[3]`` branches, 150 ps apart on
  the routed wires of ``isiro_attn_final_13`` (1,009 against 859 ps at the
  two registers of the worst path), stand 19 ps apart here. A balance on
  global-route parasitics would not have seen that split; its cause lies
  in detailed routing, and the routed tree of this database, which this
  run did not reach, is the next thing to read.
* The worst hold path is the scan link into
  ``u_stream_in/g_chain[1].g_entry[1].g_half[0].half_data[115]``, -42.5 ps
  here, the endpoint of sign-off's worst hold miss in
  ``isiro_attn_final_13`` (-80.3 ps at SS), so the hold repair of this step
  works on the right endpoints.
* The worst setup paths here (-146.1 ps into ``u_kv_stage/beat_quarter``,
  and the output ports ``sp_ready`` and ``me_valid``, whose budgets count
  from the later clock) are not those of the routed top, so setup repair
  on these parasitics spends effort that routing may not need.

Setup repair on global-route parasitics took 347 seconds and ended short
(RSZ-0062): -146.1 to -64.8 ps, total -26.3 to -22.1 ns, with 1,910 cells
to another Vt, 32 upsized, 59 buffers added and 6 removed; the worst
endpoint left is ``u_row_finisher/g_beat[3].u_center/near_step[187]``,
the centering adder of sign-off's worst path. Hold repair then found
1,200 endpoints under its 15 ps margin, and was still at work, near
-15.7 ps on a ``u_stream_in`` scan link, when the working session's runs
were stopped for the landing; the incremental reroute after it and the
detailed routing were not reached.
