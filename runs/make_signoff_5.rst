The top routed on the fitted wire model (run 17)
=================================================

The build folder of run 16 survived into this run's working session, so
the top was taken on from the database of run 16's global route step on
the fitted wire model (variant ``rc16b``, commit baeeada, the step in its
final order) rather than rebuilt. The stages after it were run by hand with
the committed scripts of commits baeeada and fdb2cab, outside ``make
signoff``: detailed routing, fill and the final report of ``rc16b``, the
SLVT swap of ``make top-eco`` as the variant ``rc16e``, and the GDS and
``signoff run`` of both. A swap file of 24 GB was added to the machine,
which had none, since the top's detailed routing has always peaked near
47 GB.

Detailed routing
----------------

Detailed routing ran at 12 threads (``NUM_CORES=12``, the flow's setting
is 8) from 03:12 and ended without violations at 05:45, in 30 iterations,
2 h 18 min and a peak of 47.0 GB with 2 GB in swap:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 63325.      (iteration 0; run 13: 64,685)
   [INFO DRT-0199]   Number of violations = 11821.      (iteration 1; run 13: 12,044)
   [INFO DRT-0199]   Number of violations = 10222.
   [INFO DRT-0199]   Number of violations = 666.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1036097 um.
   Total number of vias = 1763882.
   [INFO DRT-0267] cpu time = 24:13:32, elapsed time = 02:17:41, memory = 39499.59 (MB), peak = 47038.51 (MB)

Iteration 0 took 39 minutes and iteration 1 43, against about 12 for
every later one. Fill and the final report with extraction took 12
minutes.

Clock after routing
-------------------

``scripts/clock_arrivals.tcl`` on the routed, extracted top at SS
(``CLOCK_STATE=routed``) puts the column's registers at 401.2 to 1,128.5
ps, median 1,021.2. Every clock gate's registers are clocked later than
the global route step's estimate on the fitted model said, by 5.3 to 82.8
ps a gate (median 29.5 ps over 197 gates). The two gated branches of run
13's worst path now stay together:

=================  =========  ==================  ==============
row finisher gate  registers  global route (ps)   routed (ps)
=================  =========  ==================  ==============
g_gclk[0]          928        965.3               980.2
g_gclk[3]          414        967.6               981.8
g_gclk[5]          416        940.9               946.2
g_gclk[6]          426        985.7               1,018.0
g_gclk[10]         311        1,001.2             1,034.8
=================  =========  ==================  ==============

In isiro_attn_final_13 (platform wire model) the same pair stood 150 ps
apart after routing. The highest register clock slew is 50.7 ps, at the
tiles' clock pins.

Sign-off of the routed top before the swap
------------------------------------------

``signoff run`` on ``rc16b`` (``-j 6``, from 05:58) was stopped after 50
minutes, in DRC, to give its cores to the run on ``rc16e``. The checks
that had ended:

.. code-block:: text

   FAIL  macros       6 of 7 items passed, 600 s
           fail lef/attn_tile: 10 differences from the LEF that the layout was made with: the obstructions on M6, the obstructions on M5, ...
   PASS  gatesim      22 of 22 items passed, 1413 s
   PASS  power        4 of 4 items passed, 1538 s
   FAIL  electrical   13 of 14 items passed, 1657 s
           fail pending/slew/*: nothing fails under the pending row isiro_attn:electrical:slew/*: remove the row
   OPEN  slack        29 of 36 items passed, 1674 s
           fail setup/func/SS: -0.09991 ns (at least 0), u_stream_in/row_data[59]$_DFF_P_/QN to u_kv_stage/beat_quarter[4]$_DFF_P_/D; 198 of 50060 endpoints miss, by 4.282 ns in all
           fail hold/func/SS: -0.019251 ns (at least 0), u_stream_in/g_chain[0].g_entry[1].g_half[0].half_data[147]$_DFF_P_/QN to u_stream_in/g_chain[1].g_entry[1].g_half[0].half_data[115]$_DFF_P_/SI; 5 of 50015 endpoints miss, by 0.03522 ns in all
           fail hold/func/FF: -0.014936 ns (at least 0), (same path); 13 of 50015 endpoints miss, by 0.03594 ns in all
   PASS  lvs          7 of 7 items passed, 2303 s
   FAIL  ir           2 of 3 items passed, 2570 s
           fail pending/drop/*: nothing fails under the pending row isiro_attn:ir:drop/*: remove the row

Design, structure, bench, coverage, crossings, equivalence, grid,
placement, parasitics and corners passed as well. Three fixes of run 16
show here for the first time. Slew is met on every pin (run 13: 20 pins
over, up to 354.9 ps), after the global route step's repair of slew and
capacitance. The VSS drop is within 2% (run 13: 2.50%), with the band's
top row kept free outside the column. Hold misses by 19.3 ps at most on
five scan links of ``u_stream_in`` (run 13: 80.3 ps on 57).

The macros check fails on a fault of the flow. The tree step added the
routed tile's obstructions to the placed tile's master, so the database
held both sets of rectangles, and sign-off compares the master with the
routed tile's LEF shape by shape. OpenDB removes no obstruction from a
master (``odb::dbBox_destroy`` on one left the count unchanged), so
``flow/isiro_attn/tile_obs.tcl`` now reads a run-time copy of the routed
tile's LEF as a library of its own, moves the 16 tiles to its master with
``swapMaster`` and destroys the placed tile's master (commit fdb2cab).
``make top-tile-master`` does the same on a finished database. On a copy
of ``rc16b``'s database the macros check then passed 7 of 7. The script
was seen to fail on a LEF without the tile and on a database that already
held the routed master.

The setup miss is a hold buffer of the global route step on a path that
setup needs. ``u_stream_in/row_data[59]`` drives ``hold10686``, a BUFx2
that drives 21.1 fF into an INVx4 and takes 128.8 ps, ahead of
``u_kv_stage``'s beat select. The hold miss lies between two gated
branches of ``u_stream_in``. At FF the capturing gate
``g_chain[1].g_entry[1].g_half[0].u_gate`` drives 17.4 fF with a 104 ps
slew, and its registers are clocked 124 ps after the launching
``g_chain[0].g_entry[1].g_half[0]`` ones. That gate's registers are the
ones whose routed clock lies furthest (82.8 ps at SS) from the global route
estimate.

SLVT swap and sign-off
----------------------

The SLVT swap of ``make top-eco`` (``flow/isiro_attn/vt_swap.tcl``, 8
threads, 46 minutes with its report) moved 1,466 cells to SLVT in eight
rounds, where run 13's swap moved 3,377. In the flow's timing at SS the
top went from -99.9 to -49.4 ps of setup and from -4.35 to -1.29 ns of
total negative slack. Rounds 1 to 7 gained nothing, because the cells
left on the worst paths are kept in LVT for hold:

.. code-block:: text

   [INFO FLW-0780] vt: round 0, 396 endpoints under 15 ps, 1170 cells to SLVT, 304 kept for hold, 0 back; setup -49.2 ps, hold -21.3 ps
   [INFO FLW-0780] vt: round 7, 93 endpoints under 15 ps, 0 cells to SLVT, 52 kept for hold, 0 back; setup -49.4 ps, hold -21.3 ps
   [INFO FLW-0781] vt: 1466 cells swapped to SLVT for setup

``make top-tile-master TOP_VARIANT=rc16e`` then moved the tiles to the
routed tile's master, and ``signoff run`` on ``rc16e`` started at 06:44
with 8 jobs (``isiro_attn_final_17``).

.. code-block:: text

   PASS  macros       7 of 7 items passed, 1333 s
   PASS  gatesim      22 of 22 items passed, 1351 s
   FAIL  electrical   13 of 14 items passed, 1831 s
           fail pending/slew/*: nothing fails under the pending row isiro_attn:electrical:slew/*: remove the row
   OPEN  slack        29 of 36 items passed, 1862 s
           fail setup/func/SS: -0.049109 ns (at least 0), sp_valid to u_stream_in/span[13]$_DFF_P_/D; 55 of 50060 endpoints miss, by 1.26 ns in all
           fail hold/func/SS: -0.019251 ns (at least 0), u_stream_in/g_chain[0].g_entry[1].g_half[0].half_data[147]$_DFF_P_/QN to u_stream_in/g_chain[1].g_entry[1].g_half[0].half_data[115]$_DFF_P_/SI; 5 of 50015 endpoints miss, by 0.03515 ns in all
           fail hold/func/TT: -0.017199 ns (at least 0), (same path); 4 of 50015 endpoints miss
           fail hold/func/FF: -0.014936 ns (at least 0), (same path); 13 of 50015 endpoints miss
   PASS  lvs          7 of 7 items passed, 2506 s
   FAIL  ir           2 of 3 items passed, 3158 s
           fail pending/drop/*: nothing fails under the pending row isiro_attn:ir:drop/*: remove the row

   PASS  exceptions   3 of 3 items passed, 4664 s
   FAIL  clocks       16 of 17 items passed, 4664 s
           fail pending/slew/*: nothing fails under the pending row isiro_attn:clocks:slew/*: remove the row
   PASS  constrained  19 of 19 items passed, 4665 s
   PASS  sdc          21 of 21 items passed, 4666 s

Lock, design, size (open, as before), placement, structure, bench,
coverage, crossings, equivalence, grid, power, parasitics, corners and rtl
passed as well. The drop solver's own lines read 1.26% on VDD and 1.48% on
VSS (``ir/VDD.log``, ``ir/VSS.log``). Shift mode meets setup, and its hold
misses are the functional mode's.

==========================  ==============  ==============  ==============
sign-off                    run 13 (final)  run 17, rc16b   run 17, rc16e
==========================  ==============  ==============  ==============
setup at SS                 -59.7 ps        -99.9 ps        -49.1 ps
endpoints short, total      96, 1.66 ns     198, 4.28 ns    55, 1.26 ns
setup at TT / FF            +123.9 / +215.3                 +117.7 / +209.0
hold at SS / TT / FF        -80.3 / -62.0   -19.3 / -17.2   -19.3 / -17.2
                            / -50.6         / -14.9         / -14.9
pins over the slew limit    20              0               0
VSS drop                    2.50%           within 2%       1.48%
clock slew at TT            84.0 ps (1 pin)                 within 60 ps
tile LEF comparison         passed          failed          passed
==========================  ==============  ==============  ==============

Run 13's column is ``isiro_attn_final_13``. The pending rows for slew,
clock slew and the VSS drop were removed, as the checks ask. The mutants
check ran again inside this run, with the same 25 of 30.

Of the 55 endpoints short at SS, 26 lie in ``u_stream_in`` (its
``keys``, ``span``, ``gap_last`` and ``queries`` registers, fed by
``sp_valid`` and ``sp_data``), 26 in the row finisher (the centering
adders at -31.9 ps at most, against -59.7 ps in run 13) and 3 in the
scheduler's ``unit_ptr``.

.. image:: isiro_attn_final_17.png

The routed and swapped top (``make top-picture PICTURE_STAGE=6_final
TOP_VARIANT=rc16e PICTURE_NAME=final_17``), coloured by unit. The stream
input (dark olive) and the key and value stage (grey) lie along the
column's north edge, the row finisher (cyan) fills the rest.

Project checks
--------------

The project's own checks ran on ``rc16e`` and the tile's run 16 sign-off:

.. code-block:: text

   flat: func  SS setup worst slack    -64.5 ps
   flat: func  FF hold  worst slack    -14.9 ps
   flat: shift SS setup worst slack    123.3 ps
   flat: shift FF hold  worst slack    -14.9 ps
   SCAN PASS
   check_floorplan: PASS

Flat timing (``make flat-timing SIGNOFF_OUT=...`` with the two sign-off
folders) fails on the same paths as sign-off. Its setup reads 15.4 ps
worse, since its reference register for the port delays, the mean of
every register in both levels, is clocked at 1,034.5 ps where sign-off's
is clocked at 1,019.1 ps. Its hold equals sign-off's at FF. The scan shift
simulation (``make scan-sim TOP_VARIANT=rc16e``) traced and shifted all 16
chains of the top and the tile's 8. The floorplan check passes on the
routed database (column 64.7%, SLVT 5.9%, 8,920 of 150,573 cells).

What was not run or did not end
-------------------------------

* DRC of ``rc16e`` had finished 239 of its 388 windows at 08:42, when the
  working session had to close, so the full run has no DRC verdict and no
  ``report.json`` (routing, levels, goals, faults and record had not
  reported either). Its power check passed, but its power figure is in
  that report only. DRC was run again alone in the next working session
  (``signoff run ... -D variant=rc16e --only drc -j 8``, which makes no
  sign-off) on the same GDS and database: PASS, 3 of 3 items in 7,504 s
  (``runs/make_signoff_6.rst``).
  The deck ran 258 rules on 388 of the die's 1,936 windows and found 0
  violations; 252,592 markers lie in 18 rules that stock blocks break too,
  which the check does not judge. No wire, via, pin or cell differs
  between the GDS and the database.
* The hold patch on ``rc16e`` (``ECO_HOLD_REPAIR=1 HOLD_SLACK_MARGIN=5
  ECO_REROUTE_ALL=0``, variant ``rc16h``) inserted 126 hold buffers, and
  hold read +5.0 ps in the flow's timing with setup unchanged at -49.4 ps.
  Legalisation moved only the new cells, but the step also removed the
  wires of the 14,694 cells within a 2 um bin of them (19,790 nets) for
  rerouting, and its detailed routing reached 33 GB in its
  first iteration while sign-off and flat timing ran. It was stopped to
  keep the machine's memory, and has no routed database.
* None of run 17 came from ``make signoff``. Its stages were run by hand
  from run 16's global route database with the scripts of commits baeeada
  and fdb2cab, and detailed routing ran at 12 threads, not the flow's 8.
