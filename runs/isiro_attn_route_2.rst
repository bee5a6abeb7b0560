isiro_attn, second pass through the clock tree
==============================================

Tile rebuilt
------------

The tile was built again from synthesis with the flow of commit 49bc678
(``attn_tile_route_4``), at 6 threads, on an empty work folder. Commit
c36eddc leaves the tile's steps as they were. Its figures repeat those of ``attn_tile_route_3`` exactly: 34,174 cells after
synthesis, 4,559 hold buffers from the tree's repair, setup +12.0 ps at SS,
hold +3.8 ps at FF, 10.51 mW, and SIGNOFF PASS. Its views for the top were
written from this run's routed database, one corner a session.

Placement (runs 7a and 7b)
--------------------------

The synthesized top of commit 902e251 (finisher clocks in 14 groups) was
placed with the routed tile's views. The band clean-up after global placement
moved 30 cells of the register bridge into the column, and legalization then
put 32 others back into the band, 430 to 485 um west of the column:

.. code-block:: text

   [INFO FLW-0760] band: 30 cells of logic moved from the band into the column
   [INFO FLW-0762] band: 32 cells of logic moved back into the column after legalization
   band: u_apb_bridge/_275_ (AO21x2_ASAP7_75t_L, 439.0 um out)
   setup_wns_ps             -1379.4
   u_apb_bridge/read_err -> ... _275_ (437.8 ps, 65 fF) ... -> u_apb_bridge/apb_pslverr

Global placement had put these cells above the band, in the west end channel
and along the lower edge of tiles 0 and 1, close to the APB pins
(``apb_pslverr`` at x = 1.9 um, ``_275_`` at 46.6 um, 8.45 um high). The
clean-up looked only at the band's rows, so they stayed. Once the band's
blockages were soft, legalization moved them down into the band, the
resizer buffered their nets there, and the clean-up after legalization moved
them 440 um east, away from their repeaters. The clean-up now takes every
cell of logic outside the column's x range at any height, and runs after
global placement, after setup repair and after legalization
(``flow/isiro_attn/band.tcl``). Placed again (run 7b):

.. code-block:: text

   [INFO FLW-0760] band: 62 cells of logic moved from the band into the column
   [INFO FLW-0763] band: 0 cells of logic moved into the column after repair
   [INFO FLW-0762] band: 0 cells of logic moved back into the column after legalization

Tile insertion in placement
---------------------------

For these placements the flow SDC gave the column's clock a latency of
400 ps and the tile pins none, so as to stand for the designed tree before
it is built. The timing reports showed that this was wrong. With ideal
clocks OpenSTA already takes a macro's internal registers as clocked at the
ideal edge, and moves its clock pin earlier by the view's clock tree path:

.. code-block:: text

   970.0 ^ u_tile_15/clk (attn_tile)
   -357.8  612.2   macro clock tree delay
    230.9  843.0   library setup time

The extra latency therefore cost every path from the column into a tile
400 ps (``u_tile_15/rst_n`` read -322.2 ps with it and +77.8 ps without it,
on the placement of run 7a). The statement of
``isiro_attn_place_4.rst`` that the views made every path out of a tile look
418 ps late against ideal clocks was wrong for the same reason. The latency
was taken out of the SDC.

The flow writes the SDC that it has read into each stage's results, so the
pin latencies rode along from synthesis into the clock-tree stage. There,
with propagated clocks, a latency set on a pin makes that pin ideal, and the
16 tile pins were timed at 0 ps against a column clocked at 1,019 ps:

.. code-block:: text

   0.0 1000.0   clock network delay (ideal)
   970.0 ^ u_tile_0/clk (attn_tile)
   -607.2   slack (VIOLATED)     u_core_reset/stage2 -> u_tile_0/rst_n
   -693.8                        u_tile_7/rs_out_data -> result_west[4] (hold)
   [INFO RSZ-0032] Inserted 9452 hold buffers.

That tree and its repair were discarded, and the top is run again from
synthesis.

Ports and slew
--------------

Two more faults came out of the same reports. The scan ports were timed at
the core clock in the flow, where scan enable is free, so the path from
``scan_in[7]`` on the west edge to ``u_tile_7/scan_in[3]``, 425 um of band,
failed by 425 ps at placement and by 790 ps after the tree, and setup repair
stalled on it. Sign-off times the scan ports only in the shift mode at
10 ns, so the flow SDC now gives them the shift period with their hold check
kept. That net was also left without a repeater at a slew of 1,335 ps,
because the tile's views carry no slew limit and no other load was on it.
The flow SDC now sets the cells' own library limit, 320 ps, on every pin, and
the resizer runs again after the tree (171 slew and 1 capacitance faults
mended in the discarded run).

Even then the slew report of the discarded tree kept three kinds of net:

.. code-block:: text

   u_tile_15/test_mode                   320.00 9366.39 -9046.39 (VIOLATED)
   u_core_reset/_4_/B                    320.00 6568.41 -6248.41 (VIOLATED)
   apb_prdata[2]                         320.00 1792.01 -1472.01 (VIOLATED)
   u_apb_reset/stage1$_DFF_PN0_/SETN     320.00 1459.58 -1139.58 (VIOLATED)

``test_mode`` ran from its pin to the 16 tiles and both reset synchronizers,
1,100 um, with no buffer at all, and its slew reached the reset
synchronizers' outputs through the test-mode bypass (1,456 ps at
``u_core_reset/_4_/Y``). The flow's port buffering skips an input under case
analysis, and the resizer left the net as it was, so the flow SDC now leaves
test mode free, like scan enable, on the tester's clock. The register bus's read
data left through port buffers that global placement had put in the column,
next to their registers, and the 490 um nets from those buffers to the pins
were not repeated. The buffers of the west-edge ports are now placed at
their pins after global placement (``FLW-0764``), so that the long net lies
on the logic's side, where the resizer repeats it.

Run 8
-----

The top was run again from synthesis with these fixes (commit 75525a0 for
placement). Placement repair now works on the column's own paths, the worst
of them in the row finisher's centring adders, and brings them close:

.. code-block:: text

          0* | ... | -357.154 |  -212636.7 | ... |   1363 | u_row_finisher/u_merge_diff/s1_raw[26]/D
       final | ... |  -20.859 |    -9613.1 | ... |    171 | u_row_finisher/u_pair01/sum[19]/D
   [INFO FLW-0764] ports: 83 buffers placed at their west-edge pins
   [INFO FLW-0762] band: 0 cells of logic moved back into the column after legalization
   summary: setup_wns_ps             -31.1
   summary: hold_wns_ps              -57.2
   summary: utilization_pct          60.1
   summary: slvt_share_pct           2.5

``scripts/check_floorplan.py isiro_attn`` passes on this placement.

The first clock tree of run 8 put the tiles at 610 ps and the column at
978 ps, 34 ps short of the tile's 402 ps of insertion. The hook added one
``BUFx8`` ahead of the column's tree for it, and the column then measured
1,362 ps, 384 ps later, which left the tiles 752 ps ahead of the column.
That tree was discarded too. Why one buffer ahead of a single pin moved the
column so far was not read. The hook
now leaves a difference of less than two buffers as it is, and logs the
number of pins behind the delay. Built again:

.. code-block:: text

   [INFO FLW-0772] clock: tiles at 610.2 ps, insertion 402.2 ps, column at 978.4 ps; 0 delay buffers on the column side, ahead of 1 pins
   [INFO RSZ-0034] Found 44 slew violations.
         final | ... |  -47.282 |   -10110.4 | ... |     83 | u_reg_file/rows_out[15]/D
   [INFO RSZ-0046] Found 13798 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5841 hold buffers.
   worst slack max -47.3
   worst slack min -114.1

Read again with both corners after the step, 717 endpoints still miss hold,
the worst on ``u_tile_0/scan_in[0]`` (-148.5 ps at FF), the row finisher's
scan inputs (-107 ps), the broadcast key exponent into tile 7 (-87 ps) and
the scratchpad stream's input registers in ``u_stream_in`` (-67 ps, 270
endpoints). These are left for repair on the routed database.

Global routing of run 8 met overflow that it could not clear:

.. code-block:: text

   violation type: Horizontal congestion
        srcs: ... net:clknet_0_u_reg_file\/g_offset\[37\].entry_clk ...
        comment: capacity:18 usage:216 overflow:198
        bbox = (499.3200, 60.9900) - (499.8900, 61.5600)
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_reg_file\/g_offset\[15\].entry_clk

Each of the register file's 64 offset-table clock gates got a small tree of
its own (a root and up to two leaf buffers), and 113 of those
buffers stood within a 9 um square near the column's west edge, with their
root nets at the tree's double spacing. Global routing dropped that rule on
one net for every 30 rounds of rerouting (two nets in 25 minutes), and was
stopped after 35 minutes. The rule is now dropped before global
routing on the 441 clock nets behind the clock gates, and kept on the 8 nets
of the trunk, the tiles' tree and the column's tree
(``flow/isiro_attn/global_route.tcl``).

Global routing then took 13 minutes and ended without overflow:

.. code-block:: text

   [INFO FLW-0780] clock: double spacing dropped on 441 nets behind clock gates
   M2             1196764        526044           43.96%             0 /  0 /  0
   M3             1607037        572025           35.60%             0 /  0 /  0
   Total          6773409       1767739           26.10%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.

Timed with global-route parasitics at both corners, without repair at this
stage:

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
   * - setup WNS, endpoints
     - -31.1 ps (ideal clocks)
     - -47.3 ps, 83
     - -94.8 ps, 519 (480 in the row finisher)
   * - hold WNS, endpoints
     - -57.2 ps (ideal clocks)
     - -114.1 ps
     - -120.8 ps, 417 (269 in ``u_stream_in``)
   * - setup TNS
     - -3,363 ps
     - -10,110 ps
     - -12,497 ps

The slew report at this stage has two faults left. The reset synchronizers'
tie cells stood at the west end of the band, 485 um from their flip-flops,
because the clean-up of the band passed over every tie cell, not only the
two that feed the outer tiles (2,366 ps at
``u_apb_reset/stage1$_DFF_PN0_/SETN``). The clean-up now moves every tie cell
that drives no tile; this is not yet run. The tie net of tile 15's result
chain inputs reaches 368 ps at its far pins, against the 320 ps that the
flow SDC sets on tile pins.

Detailed routing of this database ran at 8 threads, with the machine to
itself but for one timing session of 7 GB. Its first pass ended after 34
minutes with 66,440 violations at a peak of 42.2 GB, and 7 GB of swap in
use during the second pass:

.. code-block:: text

   Completing 60% with 26343 violations.
   elapsed time = 00:16:12, memory = 35536.82 (MB).
   [INFO DRT-0199]   Number of violations = 66440.
   [INFO DRT-0267] cpu time = 04:20:57, elapsed time = 00:34:28, memory = 40367.04 (MB), peak = 42229.18 (MB)

The tile's first pass ended with 10,495 violations on 41,098 cells, so the
top has about twice as many for each cell. Where they lie was not read. The
second pass had 51,869 left at 30% when the route was stopped at the end of
this pass of work. The
top therefore still has no GDS, no sign-off run and no flat timing. The
next route needs the memory that this one reached, and the first pass's
violations read by place before it.

Repair after global routing
---------------------------

The flow's repair after global routing (``SKIP_INCREMENTAL_REPAIR = 0``) was
tried on a copy of run 8's tree in a work folder of its own, at 4 threads,
beside the detailed route and partly in swap. Its slew repair inserted 87
buffers on 46 nets, and its setup repair took the worst slack from -94.8 ps
to -75.6 ps and the setup TNS from -23,258 ps to -14,625 ps in 865
iterations, then stalled on ``me_valid``; it was stopped before its hold
repair. The flow still runs without this repair, until it has been run whole.
