isiro_attn, run 11
==================

Run 11 rebuilds the top from run 9's placement with the hold chains of the
tree step switched on (``TOP_HOLD_CHAINS = 1``, commit 0adf9d5), routes it,
and repairs setup on the routed database by swapping cells to SLVT in place
(``make top-eco``, commit 05b5846). The tree step and global routing are
the run 11 trial of ``isiro_attn_route_5.rst``, repeated by the committed
flow. The routed tile and its views are those of ``attn_tile_route_4``.

Detailed routing and GDS
------------------------

The global-route database (1,358,109 um, no overflow) was routed in detail
at 8 threads in 19 iterations and 1 h 45 min, 1,051,208 um of wire and
1,794,445 vias:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:50:53, elapsed time = 01:44:43, memory = 41570.50 (MB), peak = 47188.82 (MB)

Fill, the final report and the GDS merge took 10 minutes.

Setup repair on the routed database
-----------------------------------

With the routed parasitics of the final report, the routed database read
-108.3 ps of setup and -20.5 ns of total negative slack at SS in the flow's
own timing. A repair that adds or moves cells needs the database routed
again, and on the top the router stops on pins without an access point
(DRT-1231, ``isiro_attn_route_4.rst``). An SLVT cell of ASAP7 has the LVT
cell's outline and pins and differs only in its implant layers, so the
repair stage (``flow/isiro_attn/vt_swap.tcl``) takes, round by round, the
worst path to every endpoint short of +15 ps and swaps the LVT cells on it
to SLVT, unless an output of the cell has less than 25 ps of hold slack;
a swapped cell whose output falls under 12 ps of hold goes back. Placement
and wires stay as they are, and the stage writes the database for the final
report and the GDS without routing.

.. code-block:: text

   [INFO FLW-0780] vt: round 0, 909 endpoints under 15 ps, 3630 cells to SLVT, 615 kept for hold, 0 back; setup -84.6 ps, hold -29.5 ps
   [INFO FLW-0780] vt: round 1, 259 endpoints under 15 ps, 273 cells to SLVT, 160 kept for hold, 0 back; setup -80.1 ps, hold -29.5 ps
   [INFO FLW-0780] vt: round 2, 239 endpoints under 15 ps, 187 cells to SLVT, 143 kept for hold, 0 back; setup -76.4 ps, hold -29.5 ps
   [INFO FLW-0780] vt: round 3, 223 endpoints under 15 ps, 177 cells to SLVT, 142 kept for hold, 0 back; setup -72.4 ps, hold -29.5 ps
   ...
   [INFO FLW-0783] vt: 3 drivers swapped for slew; 4570 cells in SLVT by this step

A first version reported the worst slack from the search's own record,
which ``replace_cell`` leaves stale: on the tile it read -4,784.8 ps where
the worst path had +31.8 ps. Arrivals are now found again after each round.

After eight rounds the flow reads -72.4 ps at SS and -3.8 ns in all. The
worst path left, ``sp_valid`` into ``u_scheduler/unit_ptr[3]``, is SLVT from
end to end: the input delay of 400 ps counts from the column's mean clock
arrival (1,078.9 ps), the capturing register is clocked at 937.2 ps, and one
INVx4 drives 59 loads with a slew of 149 ps. The row finisher's centering
adders follow at -66.5 ps, where cells that also carry short paths were kept
in LVT for hold. Only the flow times ``rst_n`` into ``me_valid`` and
``sp_ready`` (-55.3 ps); sign-off does not report these paths.

Sign-off
--------

The full run on the repaired database (``signoff run
signoff/isiro_attn.toml -j 10 --record -D variant=eco``, 63 min, DRC 3,791
s) ends in SIGNOFF FAIL with 24 checks passed, among them DRC, LVS against
the database, routing, equivalence with the synthesized netlist and with
the RTL, the gate-level bench with its latency check, crossings, clocks and
power. IR drop fails on VSS; slack, slew, the size and the mutants are open
in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (``isiro_attn_final_10``)
     - run 11 with the SLVT swap
   * - setup, functional, SS / TT / FF
     - -98.5 / +102.2 / +189.8 ps
     - -72.9 / +101.9 / +186.4 ps
   * - setup endpoints missing at SS, and their sum
     - 603 of 50,058, -16.56 ns
     - 148 of 50,058, -3.73 ns
   * - hold, functional, SS / TT / FF
     - -95.9 / -80.3 / -71.6 ps
     - -21.6 / -10.1 / -14.7 ps
   * - hold endpoints missing at SS
     - 288
     - 44
   * - setup, shift, SS
     - +34.8 ps
     - +19.7 ps
   * - pins over the slew limit
     - 1 (331.9 ps)
     - 23 (419.0 ps at SS)
   * - static IR drop, VDD / VSS
     - 3.13% / 2.80% (two bump rows)
     - 1.94% / 2.14% (three bump rows; limit 2.0%)
   * - power at TT
     - 191.35 mW
     - 192.12 mW
   * - cell area
     - 22,657 um2
     - 22,785 um2
   * - wire length
     - 1,005,074 um
     - 1,051,208 um

The hold chains took the scratchpad inputs out of the hold misses. The 44
endpoints left at SS lie inside ``u_stream_in``, between registers on
different branches of the column's tree (``step[1]`` into ``in_step[1]``
through one inverter at FF, ``row_data[94]`` into a chain entry at SS),
whose hold slack after the tree step lay within the chains' margin of 10 ps
and fell in routing. The slew misses are two nets driven by BUFx24 gain
buffers, with 24 and 35 loads spread over 110 um of the column (``net1289``,
``net1296``); in run 10 the same logic had one pin over. The swap of their
drivers to SLVT did not bring them under 320 ps.

The VSS drop of 2.14% lies at the column's north edge (``hold7530``, x =
598.7 um), among the hold chains of the scratchpad inputs, 25 um from the
northern bump row. With the same three-row plan, run 10 read 1.82%.

IR drop with four bump rows
---------------------------

The bump plan now has four rows 37.5 um apart, each rail's bumps at every
second one of its M9 straps, in the first and third rows at one strap and
in the second and fourth at the next, 56 bumps a supply
(``scripts/power_sources.tcl``). ``signoff run signoff/isiro_attn.toml
--only ir -j 4 -D variant=eco`` on the same database reads:

.. code-block:: text

   drop/VDD pass 1.3063 % (at most 2), 9.14 mV at clkbuf_leaf_12_u_stream_in/in_clk (604.368, 149.58)
   drop/VSS pass 1.8777 % (at most 2), 13.1 mV at load_slew3050 (596.538, 149.85)

The worst point is still the column's north edge, now 18.6 um from the
nearest row.

Project checks
--------------

The scan shift simulation (``make scan-sim TOP_VARIANT=eco``) traced and
shifted all 16 chains of the repaired top: SCAN PASS, with the tile's 8.

Flat timing (``make flat-timing`` on the sign-off run above) reads setup
-66.5 ps at SS in functional mode (``norm_mean[29]`` into
``g_norm[2].u_center``), hold -14.7 ps at FF in both modes (``step[1]`` into
``in_step[1]``, as the top alone) and setup +19.7 ps at SS in shift mode.
Shift mode now holds ``scan_en`` at the SE pins of the 109,827 scan flops
rather than at the port, which leaves the clock gates' SE free, so that the
gates pass their clocks. Shift setup then equals sign-off's +19.7 ps; in run
10, held at the port, it read +851.9 ps against sign-off's +34.8 ps.

The floorplan check on the repaired database passes: column 65.3%, SLVT
6.7% (10,196 of 152,194 cells), 16 chains.

Routed repair trial
-------------------

The misses left need cells added, so the repair stage's routing part
(``flow/isiro_attn/eco_route.tcl``) was tried on run 11's routed database
in a variant of its own (``FLOW_VARIANT=eco2 ECO_SLEW_REPAIR=1
ECO_SETUP_ITERATIONS=100 ECO_HOLD_REPAIR=1``), after the same SLVT swap.
The first attempt stopped before routing, when the step that marks touched
nets for global routing disconnected a pin of a ``dont_touch`` delay buffer
(ODB-0370); such a cell is now released for the reconnection alone. In the
second, with the flow's timing on the routed parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - result
   * - slew repair (margin 30 ps)
     - 94 buffers, 11 resized
     - 93 slew misses, none left
   * - setup repair, 100 iterations
     - 21 buffers, 617 resized (537 in Vt)
     - -72.4 to -52.3 ps
   * - hold repair (margin 15 ps)
     - 2,587 HB4xp67
     - -29.5 to +0.65 ps

The hold repair's message gives 82 hold buffers, but the database holds
2,587 new HB4xp67 cells named as hold buffers. The stage's session does not
apply the flow's list of cells not to use, which bars ``*xp*``. New and resized cells were legalized with every other cell
locked (largest move 26.7 um), and the wires of every net on a changed
cell, or on a cell in the 2 um bins around one, were removed:

.. code-block:: text

   [INFO FLW-0790] eco: 2702 cells added, 105807 cells beside changed ones, wires of 112130 nets removed

That is most of the design, and detailed routing of it ran as long as a full
route. Seventeen minutes into its first iteration, at 60% and 42.8 GB, the
router stopped on a pin of a net whose wires had been kept:

.. code-block:: text

   [ERROR DRT-1231] Pin u_stream_in/g_chain\[1\].g_entry\[0\].g_half\[0\].half_data\[88\]$_DFF_P_/SE does not have access point
   [INFO FLW-0794] eco: wires of net5375 removed for the access of u_stream_in/g_chain\[1\].g_entry\[0\].g_half\[0\].half_data\[88\]$_DFF_P_/SE, retry 1

The retry starts the router again from pin access, and routed on without
the error, but far more slowly than a full route from global routing:

.. list-table::
   :header-rows: 1

   * - violations after iteration
     - run 11, full route
     - repair trial, retry 1
   * - 0
     - 67,165
     - 102,757
   * - 1
     - 13,868
     - 47,897

It was still routing when the session ended, and its result is not
recorded. Since the neighbour rule
already reroutes two thirds of the nets, the next attempt should remove
every signal wire and keep the global routes, which leaves the router no
kept wire to block a pin; that costs a full detailed route (about 1 h 45 min
at 8 threads).

Not done
--------

The setup, hold and slew misses need cells added on the routed database,
and the routed repair above has not completed. Sign-off after the four-row
bump plan was run for IR drop alone.
