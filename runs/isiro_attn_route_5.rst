isiro_attn, run 10
==================

Run 10 rebuilds the top from run 9's placement (``3_place.odb`` of run 9,
flow of commit f602b75) with a new clock tree hook (commit 2297f7a). The
routed tile and its views are those of ``attn_tile_route_4``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - finding on run 9
     - change in run 10
   * - tiles 8 to 15 without a clock: given the 16 tile pins as a clock of
       their own, the tree builder drove the east half from a copy of the
       root with no input
     - the hook builds the tiles' tree itself, as a binary tree in one
       dimension about the middle of the column, and keeps it out of the
       tree builder's sight; it stops unless all 16 tile pins are clocked
   * - one buffer of the column delay chain assumed at 24 ps moved the column
       by 384 ps in run 8
     - one buffer goes in first and is measured; the rest follow at its
       delay
   * - setup -118.5 ps from ``norm_mean`` (behind ``gclk[8]`` and its six
       delay buffers) into the normalizers' first adder stage, clocked 62 ps
       earlier
     - a delayed gate whose registers launch a path short of setup loses
       buffers from its chain until launch and capture slack are even

Clock tree
----------

The tiles' tree is 19 BUFx12f: the root at the middle of the column, two
repeaters on each of the 359 um branches to the middles of the west and east
halves, then one buffer for each quarter and each pair of tiles. From the
tree step's log:

.. code-block:: text

   [INFO FLW-0770] clock: trunk of 9 repeaters in place of 0, 1350 column sinks, 16 tile pins on a tree of 19 buffers
   [INFO FLW-0774] clock: column registers at 836.7 to 1022.3 ps, median 974.9 before gate balancing, target 989.6 ps
   [INFO FLW-0776] clock: column registers at 950.8 to 1022.3 ps, median 995.7 after 55 gate delay chains
   [INFO FLW-0767] clock: u_row_finisher/g_gclk\[8\].u_clock_gate/u_icg launches at -114.3 ps and captures at -35.3 ps of setup slack; 1 of 6 delay buffers removed
   [INFO FLW-0765] clock: 6 gate delay buffers removed for setup
   [INFO FLW-0768] clock: tile pins at 701.1 to 704.4 ps
   [INFO FLW-0779] clock: the first delay buffer took 88.9 ps; 0 more
   [INFO FLW-0772] clock: tiles at 702.7 ps, insertion 402.2 ps, column at 990.8 ps; 1 delay buffers on the column side, ahead of 1 pins
   [INFO FLW-0773] clock: tiles at 695.4 ps, column at 1072.3 ps after the delay

The 16 tile pins are reached within 3.3 ps of each other at SS with
placement parasitics, against 609 to 679 ps in run 9 (half of them through
the input-less copy). The hand-built tree is about 90 ps slower than the
tree builder's was, so the column now needs a delay: one BUFx8 ahead of the
column's tree took 88.9 ps, and a second would have overshot, which leaves
the column's registers 25 ps before the tiles' (1,072.3 against 695.4 +
402.2 = 1,097.6 ps). Gates trimmed for setup: ``gclk[0]`` (1 of 1),
``gclk[8]`` (1 of 6), ``gclk[5]`` (3 of 3) of the row finisher and one gate
of ``u_stream_out`` (1 of 1); six others launch short of setup but capture
shorter still, and keep their chains.

.. list-table::
   :header-rows: 1

   * - after the tree and repair
     - run 9
     - run 10
   * - hold endpoints before repair
     - 9,699
     - 10,952
   * - hold buffers
     - 386
     - 4,133
   * - worst hold
     - -25.0 ps
     - -100.1 ps
   * - worst setup
     - -71.4 ps
     - -54.2 ps

Hold repair stopped (RSZ-0064) at -100.1 ps on the scratchpad inputs
(``sp_data`` into ``u_stream_in/row_data``), whose setup slack is 329 ps.
Their input delay counts from the register nearest the mean arrival, early
at 0.95, while ``row_data`` is clocked behind the stream input's gate and
its two delay buffers, late at 1.05, with no common path credited to a port.
Run 9 had the same structure and ended at -25.0 ps. A step that puts chains
of BUFx2 ahead of the endpoints that repair leaves (``hold_fix.tcl``) was
tried on run 10's tree database afterwards: with the chains placed at the
load pins, legalization spread them up to 25 um and cost up to 180 ps of
setup; placed along each net's line from driver to load and legalized after
each of three rounds, 3,858 buffers took hold from -114.4 to -1.9 ps and
left worst setup at -71.1 ps (setup as read with the SDC sourced again on
the saved database). The step is in the flow for the next run
(``TOP_HOLD_CHAINS = 1``); run 10 was built without it.

Global route
------------

Global routing ended without overflow (1,308,054 um, run 9: 1,341,815 um).

Detailed routing and GDS
------------------------

The global-route database was routed in detail at 8 threads, in 19
iterations and 1 h 46 min:

.. list-table::
   :header-rows: 1

   * - iteration
     - run 9
     - run 10
   * - 0
     - 66,168
     - 64,327
   * - 1
     - 13,182
     - 12,125
   * - 2
     - 11,635
     - 10,444
   * - 3
     - 544
     - 448
   * - 4
     - 20
     - 48
   * - last
     - 0 (21st)
     - 0 (19th)

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:02:28, elapsed time = 01:45:47, memory = 41136.57 (MB), peak = 46652.09 (MB)

Wire length is 1,005,074 um with 1,756,543 vias. Fill, the final report and
the GDS merge took 8 minutes. The routed top is pictured in
``runs/isiro_attn_final.png``.

Sign-off
--------

The full run on run 10's routed database (``signoff run
signoff/isiro_attn.toml -j 10 --record -D variant=base``, configuration of
commit 532dc4b) took 57 min, most of it in DRC (3,419 s), which runs beside
the other checks. It ends in SIGNOFF FAIL with 18 checks passed: lock,
design, bench, coverage, crossings, placement, grid, macros, routing, DRC,
LVS against the database, parasitics, corners, clocks, SDC, exceptions,
levels and goals. Six more, structure, equivalence with the synthesized
netlist, equivalence with the RTL, the gate-level bench, power and
constraints, failed only because their pending rows, written for run 9's
unclocked tiles, no longer had a miss under them; the rows were removed and
those six checks run again on the same database with ``--only`` (below).
Open: setup, hold, IR drop, slew on one pin, the size and the mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9 (``isiro_attn_final_9``)
     - run 10 (``isiro_attn_final_10``)
   * - tiles clocked
     - 8 of 16
     - 16 of 16
   * - setup, functional, SS / TT / FF
     - -118.5 / +92.7 / +184.8 ps
     - -98.5 / +102.2 / +189.8 ps
   * - setup endpoints missing at SS
     - 922 of 47,051
     - 603 of 50,058
   * - hold, functional, SS / TT / FF
     - -17.8 / -18.6 / -24.6 ps
     - -95.9 / -80.3 / -71.6 ps
   * - setup, shift, SS
     - +25.7 ps
     - +34.8 ps
   * - timed endpoints
     - 94,476
     - 100,482
   * - pins over the slew limit
     - 1 (332 ps)
     - 1 (331.9 ps)
   * - port skew at SS
     - 29 ps
     - 31.8 ps
   * - clock skew at SS
     -
     - 127.0 ps
   * - power at TT
     - not measured
     - 191.35 mW (16 tiles at 10.51 mW, 23.13 mW of the top's cells)
   * - static IR drop, VDD / VSS
     - not measured
     - 3.13% / 2.80% (limit 2.0%)
   * - cell area
     - 22,768 um2
     - 22,657 um2
   * - wire length
     - 1,035,594 um
     - 1,005,074 um

Setup misses by 98.5 ps on the same path as in run 9: ``norm_mean[30]`` of
the row finisher, clocked at 1,065.6 ps (late, behind ``gclk[8]``'s five
remaining delay buffers and a nested gate), into
``g_norm[1].u_center/s1_raw[26]``, clocked at 923.1 ps (early), with 60.8
ps of common path credited: 82 ps of skew against about 960 ps of logic
and wire. Hold misses on the scratchpad inputs, as the tree step left them
(see Clock tree).

The scan shift simulation (``make scan-sim``) traced all 16 chains of the
routed top and shifted a pattern through each: SCAN PASS, with the tile's 8
chains. In run 9 it stopped on the open clock path.

The project's flat timing on this run (``make flat-timing``, one SPEF of
6,510 joined boundary nets): setup -98.5 ps at SS in functional mode, the
same path as the top alone; hold -62.1 ps at FF in functional mode on the
scratchpad inputs (the top alone: -71.6 ps). The broadcast into tile 7,
-56.6 ps flat in run 9, is no longer the worst; its own slack on this run
was not read. In shift mode setup passes (+851.9 ps) and hold reads -0.9 ps
(tile 8's result chain into the top's ``result_east`` registers), but shift
mode holds ``scan_en``, and with it every clock gate's SE, at 1, through
which OpenSTA passes no rising edge, so the gated registers, the scratchpad
input registers among them, are most likely untimed in those two figures.

The floorplan check on the routed database passes: column 64.9%, SLVT
3.7% (5,626 of 150,444 cells), 16 chains, no logic outside the column.

Pending rows
------------

Six checks failed in the full run only because their pending rows,
written for run 9's unclocked tiles, no longer had a miss under them:

.. code-block:: text

   FAIL  structure    7 of 8 items passed, 132 s
           fail pending/undriven: nothing fails under the pending row isiro_attn:structure:undriven: remove the row

The rows of structure, equivalence, RTL equivalence, gate-level bench, power
and constraints were removed, as were the scan simulation's, and the six
checks were run again on the same database (``signoff run
signoff/isiro_attn.toml --only structure,equiv,rtl,gatesim,power,constrained
-j 6 -D variant=base``), each passing:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  gatesim      22 of 22 items passed, 632 s
   PASS  power        4 of 4 items passed, 748 s
   PASS  rtl          7 of 7 items passed, 982 s
   PASS  constrained  19 of 19 items passed, 1857 s
   SIGNOFF PARTIAL isiro_attn (not signed off): 6 passed; not run: lock, design, ...

In that run the pending file still held the open rows (slack, IR, slew, size,
mutants), whose checks were not run.

IR drop with three bump rows
----------------------------

The full run measured the static drop for the first time: 3.13% on VDD
(21.9 mV, at tile 1, x = 91.8 um, y = 77.1 um) and 2.80% on VSS, against the
top's 2.0%, from 28 bumps a supply in two rows 75 um apart. The worst point
lies at the middle of the strip, between the rows. The bump plan now has
three rows 50 um apart, a supply's bumps in the outer rows at one of its
alternate M9 straps and in the middle row at the next, 42 bumps a supply
(``scripts/power_sources.tcl``, ``make power-sources``). ``signoff run
signoff/isiro_attn.toml --only ir -j 4 -D variant=base`` on the same routed
database then reads:

.. code-block:: text

   drop/VDD pass 1.9374 % (at most 2), 13.6 mV at u_tile_15 (1171.82, 77.115)
   drop/VSS pass 1.8203 % (at most 2), 12.7 mV at hold7535 (599.103, 149.85)

The margin against 2.0% is small (0.06 points on VDD). The layout is
unchanged; only the feed points moved.

Run 11 trial: hold chains in the tree step
------------------------------------------

Run 9's placement was taken through the tree step again with
``TOP_HOLD_CHAINS = 1`` (flow of commit 2f50007; the first attempt stopped
on an unset global in the step, now mended) and through global routing, in
a work area of its own. The tree and the repair before the chains repeat
run 10 to the picosecond (setup -54.2 ps, hold -100.1 ps after 4,133 hold
buffers). The chains then took hold to +0.2 ps:

.. code-block:: text

   [INFO FLW-0760] hold: round 0, 346 endpoints short of hold
   [INFO FLW-0760] hold: round 1, 41 endpoints short of hold
   [INFO FLW-0760] hold: round 2, 0 endpoints short of hold
   [INFO FLW-0761] hold: 1750 buffers in 387 chains; 0 endpoints skipped (output ports, or no setup slack to spare)
   worst slack max -56.5
   worst slack min 0.2

Global routing ended without overflow (1,358,109 um). Timing on the
global-route database, read as for run 9:

.. list-table::
   :header-rows: 1

   * - at global route
     - run 9
     - run 11 trial
   * - worst setup
     - -119.3 ps
     - -96.6 ps
   * - total negative setup
     - -46,477 ps
     - -24,192 ps
   * - worst hold, ``clk``
     - -17.8 ps
     - -15.3 ps (``u_tile_0/scan_in[0]``); scratchpad inputs -2.6 ps

The worst hold of all, -31.9 ps, is on ``scan_en`` into the bridge's SE
pins in ``apb_clk``, which only the flow times, since it leaves scan enable
free (run 9 at global route: -28.2 ps). The trial was not routed in detail
in this session.
