isiro_attn, first pass to GDS
=============================

Detailed routing
----------------

Run 8's global-route database (flow of commit 3072919, tile views of
``attn_tile_route_4``) was routed in detail at 8 threads, with the machine
to itself but for a short trial of the repair stage on the tile. The router
converged in 19 iterations and 1 h 59 min, with a peak of 45.6 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 66,440
     - 37 min 37 s
   * - 1
     - 13,669
     - 35 min 36 s
   * - 2
     - 11,306
     - 25 min 6 s
   * - 3
     - 580
     - 13 min 40 s
   * - 4
     - 59
     - 1 min 58 s
   * - 5 to 18
     - 14 to 1
     - 4 min 16 s in all
   * - 19
     - 0
     - 15 s

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:43:19, elapsed time = 01:59:10, memory = 39704.14 (MB), peak = 45609.88 (MB)

The report written after iteration 5 lists the 14 that were left: 9 metal
spacings, 2 shorts, 2 end-of-line spacings and 1 end-of-line keep-out. The
first pass's violations were not read by place, since the router cleared
them. Wire length is 1,034,649 um. The routed top is pictured in
``runs/isiro_attn_final.png`` (``make top-picture PICTURE_STAGE=6_final``
on this database).

Finish and GDS
--------------

The GDS merge stopped on the tile, whose GDS the top's configuration did not
name:

.. code-block:: text

   [ERROR] LEF Cell 'attn_tile' has no matching GDS/OAS cell. Cell will be empty.

The top now names the routed tile's GDS (``ADDITIONAL_GDS``), and the merge
passes with every LEF cell matched.

The first sign-off run on this GDS stopped its netlist checks in Yosys:

.. code-block:: text

   ERROR: Cannot add cell `\clock_trunk_0' because a signal with the same name was already created

The trunk's buffers (``clock_trunk_N``) and the delay chain's buffers drive
nets of their own names, which OpenROAD allows and Yosys does not. The final
report's hook now renames such nets with a ``_net`` suffix before the netlist
is written (``flow/isiro_attn/final_rc.tcl``, 9 nets).

The second sign-off run found an undriven input:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": clone_1_tile_clock_root.A

Setup repair after the tree (``RSZ-0049 Cloned 3 instances``) had cloned the
tiles' clock root and left the clone's input unconnected. The clone drives
two tile clock pins directly and two more through the slew buffers that were
later put on its net, so up to four tiles had no clock in this database. The
flow's timing reports did not show it, since a tile's clock pin without a
clock leaves the tile's arcs untimed rather than failing. That sign-off run
was stopped. The clock tree hook now marks the trunk, the tile root and the
delay chain dont-touch before repair (``flow/isiro_attn/cts.tcl``), and the
repair stage on the routed database joins any clone without an input to its
original's input net.

Sign-off of the routed top
--------------------------

The full run on this database (``isiro_attn_final_8``, GDS of commit
d3111a6, ``signoff run signoff/isiro_attn.toml -j 10 --record``) took 76
minutes, most of it in DRC on 388 of the die's 1,936 windows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4556 s
           note: the deck ran on 388 of the die's 1936 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 1368 s
   FAIL  constrained  15 of 19 items passed, 2354 s
           fail clock/func: 8 register clock pins have no clock: u_tile_10/clk, u_tile_11/clk, u_tile_12/clk, u_tile_13/clk, u_tile_14/clk and 3 more
   SIGNOFF FAIL isiro_attn (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, power, ir, slack, clocks, electrical, constrained; open: mutants, size

Seven of the ten failed checks follow from the clone of the tiles' clock
root. Tiles 8 to 15 have no clock, so the gate-level bench on the final
netlist returns wrong rows from the first one (``me_data`` at cycle 344 to
447 in every run), power and IR drop have no workload to run, and
equivalence and the RTL check find the eight clock pins changed. The other
misses are the design's own:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup
     - -277 ps at SS, 429 endpoints
     - scan ports timed at 1 GHz in functional mode (``scan_in[14]`` to a
       stream register's scan input, stream and finisher registers to
       ``scan_out``), and the row finisher
   * - slack, hold
     - -121 ps at SS, -86 ps at FF (448 endpoints)
     - 343 ps of skew between the row finisher's gated groups: launch on
       ``gclk[8]`` at 756 ps, capture on ``gclk[13]`` at 1,099 ps, behind
       eleven delay buffers of the tree
   * - electrical, slew
     - 1,403 pins at SS over 320 ps
     - the reset synchronizers' tie nets (1.73 ns at
       ``u_core_reset/stage1``, fixed in the band clean-up after this run's
       placement) and 1,333 register-file and finisher inputs at about
       430 ps
   * - clocks, port skew
     - 99 ps at SS against 50 ps
     - 7 of 531 scratchpad-stream input registers clocked late
   * - equiv and rtl, macros
     - 128 tile scan inputs
     - stitched by the flow after placement, and not yet named under
       ``[[inserted]]``

Checks that pass: placement (die 180,620 um2, core 179,906 um2, 150,211
placed cells), grid, macros, routing (1,034,650 um, 1,769,583 vias, no router
violation), DRC, LVS against the database, parasitics, corners, SDC,
exceptions (18, with reasons), crossings, levels, design, bench (16.00
busy pairs per 8 cycles) and coverage (100% of lines and branches). Mutants
(25 of 30) and size stay open as before.

Repair stage on the routed database
-----------------------------------

``make top-eco`` copies the routed database with its extracted parasitics
into a flow variant of its own (``eco``), and there joins input-less clones
to their original's input net, repairs hold at the flow's 15 ps margin with
the routed parasitics, legalizes only the new and resized cells, removes the
wires of every net whose pins changed or moved, and routes again,
incrementally in global routing and then in detail. Its first run on run 8,
with setup repair left out (``ECO_SETUP_ITERATIONS = 0``):

.. code-block:: text

   worst slack max -105.8
   worst slack min -121.1
   [INFO FLW-0791] eco: clone_1_tile_clock_root/A joined to clock_trunk_8_net
   [INFO RSZ-0046] Found 4339 endpoints with hold violations.
       final |       1 |       0 |            0 |    +0.2% |  15.001 |   0.000 | u_stream_in/...half_data[183]$_DFF_P_/SI
   [INFO FLW-0790] eco: 2651 cells added, wires of 5287 nets removed
       Completing 30% with 4809 violations.
   [ERROR DRT-1231] Pin u_reg_file/g_offset\[18\].entry\[13\]$_DFF_P_/SE does not have access point

Hold repair took the flow's worst hold slack from -121.1 ps to +15.0 ps with
2,651 cells (the resizer's own count of 0 buffers in its table is wrong).
Detailed routing then stopped after 10 minutes and 42 GB on a scan enable
pin of a flip-flop that the stage had not touched, beside a new hold buffer.
The stage had written no database before routing, so the repair is lost
with the run. The stage now writes ``6_0_eco_placed.odb`` before detailed
routing, and also removes and re-marks for global routing the wires of every
cell within 2 um of a changed one. A test of that version on the routed tile
(``HOLD_SLACK_MARGIN = 8``: 2 cells added, 389 cells beside them, 549 nets
routed again) stopped the same way in its third routing iteration, after
1,075 and then 428 violations, on a flip-flop's data pin:

.. code-block:: text

   [INFO FLW-0790] eco: 2 cells added, 389 cells beside changed ones, wires of 549 nets removed
   [ERROR DRT-1231] Pin u_bias_lookup/time_table\[11\]\[11\]$_DFF_P_/D does not have access point

Routing the neighbours' nets again is therefore not enough, and removing
every signal wire while keeping the guides is the next thing to try. The
repaired top itself has not been routed.

Project checks on the routed top
--------------------------------

The scan shift simulation (``make scan-sim TOP_VARIANT=base``) passes the
tile's 8 chains and stops on the top, whose chains it cannot trace:

.. code-block:: text

   isiro_attn: ERROR: isiro_attn: clock path through clone_1_tile_clock_root is open
   SCAN FAIL: isiro_attn did not run

Flat timing (``make flat-timing``) first stopped on a command that this
OpenSTA lacks (``suppress_message``), then on 18 cells named ``u_tile_*``
where 16 copies were expected (tile port buffers of the top share the
prefix), and then found every net of every tile copy unannotated, because
the script set OpenSTA's path divider to the parasitics file's own before
reading it, so that names holding a slash no longer matched. All three are
fixed. It now fails on the base database before any slack is read:

.. code-block:: text

   FLAT FAIL func SS setup: 10264 nets without parasitics

The unannotated drivers are the tiles' and the top's dummy clock loads
(``clkload*``, with no fanout), the tiles' output port buffers, whose nets
cross the tile edge and are named by the top, and the two unread address
bits. The check counts every driver, loaded or not, and the boundary nets
of the tile copies are not yet joined to the top's parasitics. Flat timing
therefore stays open.
