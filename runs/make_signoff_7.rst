Both levels on the mended RTL (run 20)
======================================

The machine came up with an empty ``/var/cache``, so the routed top of run
17 and the patch of run 19 were gone. Commit a2884a5 mends five faults of
the top's behaviour at its ports and registers, one of them in the tile
(the bias write enable of ``bcast_port``), so both levels had to be laid
out again. Run 20 is ``make signoff`` from a clean checkout of a2884a5,
started at 00:47 in ``/work/clean`` with ``build/`` under ``/var/cache``.
At 02:49, with the top in its detailed routing, the checkout was moved to
c818965. The commits between change no input of a flow stage (the bench,
its run list, the documents, ``signoff/pending``, sign-off's default
variant, the new view script, which the stages exclude, and the Makefile),
so no stage ran again, and the checks after the top's flow read the newer
files.

The tile
--------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - synthesis, floorplan, placement, early views
     - 00:53
   * - tree
     - 00:58
   * - routing
     - 01:42
   * - GDS and views
     - 01:45
   * - ``signoff run`` (6 jobs)
     - 01:54

``signoff run signoff/attn_tile.toml`` gave SIGNOFF PASS on the routed tile
(``attn_tile_route_8``), 27 checks passed and 7 not applicable:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 82 s
   PASS  drc          3 of 3 items passed, 462 s
   PASS  ir           2 of 2 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 528 s
   figures: synth_cells=34173 die_area_um2=8296.4 core_area_um2=8203.9 cell_area_um2=5416.3 wire_length_um=1.4853e+05 power_mw=10.559 period_ns=1 setup_slack_ns=0.010842 hold_slack_ns=0.011845 timed_endpoints=22818 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``attn_tile_route_7`` (RTL of the freeze)
     - ``attn_tile_route_8`` (a2884a5)
   * - setup at SS
     - +12.0 ps
     - +10.8 ps
   * - hold
     - +3.8 ps
     - +11.8 ps
   * - cell area
     - 5,403.3 um2
     - 5,416.3 um2
   * - power at TT
     - 10.514 mW
     - 10.559 mW
   * - IR drop, VSS
     -
     - 0.21%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The mend takes the core reset off one register a tile, so the synthesized
cell count (34,173) is one below the freeze's. The floorplan check passes
on the routed tile (utilization 66.0%, SLVT 623 of 41,262 cells, 1.5%).

The top up to its detailed routing
----------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - setup at SS
     - hold
     - run 16 (RTL of 037445b)
   * - synthesis and floorplan
     - 01:01
     -
     -
     -
   * - placement, ideal clocks
     - 01:32
     - -27.3 ps, -0.89 ns
     - -0.6 ps
     - -55.1 ps
   * - tree with hold chains
     - 02:11
     - -6.6 ps
     - +0.3 ps
     - -21.5 ps, +0.1 ps
   * - global route, before the step's repairs
     - 
     - -54.3 ps, -3.87 ns
     - -21.7 ps
     - -56.9 ps, -15.9 ps
   * - global route, after them
     - 02:44
     - -46.3 ps, -0.72 ns
     - +2.3 ps
     - -36.4 ps, +7.2 ps

Placement reads 133,304 cells, a column utilization of 60.6%, 2.8% SLVT
and no global-route overflow. The tree step placed 1,008 hold buffers in
331 chains. At global route the clock balance found the column registers
between 377.7 and 1,045.7 ps, median 983.9 ps. It named four gates whose
registers capture short of setup and seven delay buffers for them, and
changed none, since the step's gate edits stay off. The step's setup
repair took 217 s and its hold repair 884 s.

Detailed routing and the SLVT swap
----------------------------------

Detailed routing started at about 02:48 and ended at 04:40 without
violations, after 26 iterations (63,911 violations after the first, 12,519
after the second, 624 after the fourth):

.. code-block:: text

   [INFO DRT-0267] cpu time = 12:23:20, elapsed time = 01:42:15, memory = 41028.04 (MB), peak = 46535.88 (MB)
   Total wire length = 1045098 um.
   Total number of vias = 1771510.

On the routed database before the swap, a scratch OpenROAD session
(``report_checks`` with the flow's constraints and the routed SPEF at the
slow corner) reads -176.5 ps of setup and -35.2 ps of hold, as the swap's
own first report does. The worst setup path runs from
``u_stream_in/row_data[186]`` into ``u_kv_stage/beat_quarter[21]``:

.. code-block:: text

     1    9.2  116.6   60.3  830.6 ^ u_stream_in/u_in_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
                22.8    0.9  994.7 ^ u_stream_in/row_data[186]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2   16.1  210.6  143.5 1138.2 ^ u_stream_in/row_data[186]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    2.2   25.0   66.3 1204.6 ^ u_stream_in/hold7807/Y (BUFx2_ASAP7_75t_L)
     1    3.1   23.7   31.2 1235.7 ^ u_stream_in/hold7697/Y (BUFx2_ASAP7_75t_L)
     1   14.2   94.2   56.5 1292.2 ^ u_stream_in/hold7808/Y (BUFx2_ASAP7_75t_L)
     8   36.0  174.3  122.2 1474.3 v hold7698/Y (BUFx2_ASAP7_75t_L)
                16.2    0.5 1866.6 ^ u_kv_stage/beat_quarter[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            -176.5   slack (VIOLATED)

The launching register, behind the input register's clock gate
``u_stream_in/u_in_gate``, is clocked at 994.7 ps, and the capturing one,
behind ``u_kv_stage/u_quarter_gate``, at 866.6 ps, 128 ps apart. Four
BUFx2 hold buffers lie on the path, the last of them driving 36.0 fF at a
174 ps slew. The global route step had
named the quarter gate as capturing short of setup (``FLW-0844``, 4
buffers) and changed nothing, since its gate edits are off. Of the 244
endpoints short of setup, 126 are in the row finisher, 58 in
``u_stream_in`` and 28 in ``u_kv_stage``. The worst hold paths run into
the same input registers: ``u_stream_in/step[2]`` into ``in_step[2]`` at
-25.5 ps in the core clock's group. The -35.2 ps is ``scan_en`` into
``u_apb_bridge/acc_wdata[20]`` in the APB clock's group, a path of the
flow's constraints, in which ``scan_en`` is left free.

The SLVT swap (``top-eco``) took the flow's setup from -176.5 ps to -124.8
ps in its first round and to -55.9 ps in its third, and left hold at
-35.2 ps.

The top's sign-off
------------------

``make signoff`` started ``signoff run signoff/isiro_attn.toml -j 10 -D
variant=eco`` at 05:15 (``isiro_attn_final_20``). The LEF and Liberty
views of the top were written by hand beside it with ``make top-abstract``
(the target came after the run's start): about two minutes a corner,
509 pins in each view. The checks that had ended when the working session
closed, at about 05:45:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 61 s
           fail cells: 1.2709e+05 cells (at most 51000), buffers and ties aside; 34000 planned
   PASS  bench        16 of 16 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  macros       7 of 7 items passed, 244 s
   PASS  gatesim      24 of 24 items passed, 785 s
   PASS  power        4 of 4 items passed, 877 s
   FAIL  electrical   7 of 13 items passed, 974 s
           fail slew/func/SS: 30 pins over; worst u_stream_in/_15991_/C 0.379 ns (at most 0.32), u_stream_in/_15579_/C 0.3787 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 981 s
           fail setup/func/SS: -0.054609 ns (at least 0), sp_valid to u_scheduler/unit_ptr[3]$_DFF_P_/D; 68 of 50078 endpoints miss, by 1.374 ns in all
           fail hold/func/SS: -0.019554 ns (at least 0), u_stream_out/write_ptr[3]$_DFF_P_/QN to u_stream_in/g_gate[1].g_half[0].half_data[78]$_DFF_P_/SI; 8 of 50033 endpoints miss, by 0.06473 ns in all
           fail hold/func/TT: -0.016818 ns (at least 0), u_stream_in/step[2]$_DFF_P_/QN to u_stream_in/in_step[2]$_DFF_P_/D; 15 of 50033 endpoints miss, by 0.1463 ns in all
           fail hold/func/FF: -0.022149 ns (at least 0), u_stream_in/step[2]$_DFF_P_/QN to u_stream_in/in_step[2]$_DFF_P_/D; 60 of 50033 endpoints miss, by 0.3582 ns in all
   PASS  ir           2 of 2 items passed, 1222 s
   PASS  lvs          7 of 7 items passed, 1233 s
   OPEN  mutants      1 of 2 items passed, 2147 s
   PASS  rtl          7 of 7 items passed, 2172 s
   PASS  exceptions   3 of 3 items passed, 2373 s
   PASS  constrained  19 of 19 items passed, 2375 s
   FAIL  clocks       15 of 16 items passed, 2375 s
           fail port_skew/func/SS/clk: 0.063427 ns (at most 0.05), u_stream_in/span[13]$_DFF_P_/CLK at 0.8917, mean 0.9551; 98 of 498 port registers over
   PASS  sdc          21 of 21 items passed, 2376 s

Lock, design, structure, grid, placement, coverage, crossings, parasitics
and corners passed as well. The shift-mode items of slack fail as the
functional ones do. The drop solver read 1.31% on VDD and 1.85% on VSS.
Mutants read 25 of 30 with the same five survivors as before. Port skew
fails at SS only, on 98 of 498 port registers, the worst the stream
input's ``span[13]`` at 63.4 ps before the mean. DRC, routing and the
project's own checks after the sign-off (flat timing, scan shift, reset
simulation) had not ended, so the run has no verdict. The floorplan check, run by hand on
both final databases with the Makefile of c818965, passes: column 64.8%,
SLVT 9,266 of 150,886 cells (6.1%), 16 chains; tile 66.0%, SLVT 1.5%.

.. list-table::
   :header-rows: 1

   * - figure
     - ``isiro_attn_final_17`` (RTL of 037445b)
     - ``isiro_attn_final_20`` (a2884a5)
   * - setup at SS
     - -49.1 ps, 55 endpoints, 1.26 ns
     - -54.6 ps, 68 endpoints, 1.37 ns
   * - hold at SS, TT, FF
     - -19.3, -17.2, -14.9 ps
     - -19.6, -16.8, -22.1 ps
   * - slew
     - met
     - 30 pins over at SS
   * - IR drop, VDD and VSS
     - 1.26%, 1.48%
     - 1.31%, 1.85%
   * - port skew at SS
     - met
     - 63.4 ps, 98 of 498 port registers over
   * - DRC
     - 0 violations
     - not ended

Both misses have the same cause as in run 17. The registers behind
``u_stream_in``'s clock gates are clocked late against the column after
routing, which costs setup on their paths out (the worst before the swap)
and hold on their paths in (``step`` into ``in_step``, and the scan links).
The gate-balancing edits of the global route step, which named the
capturing gate of the worst path, stay off since run 15. The slew misses
are the 40 loads of one BUFx24 wire buffer in ``u_stream_in``, which the
global route step's estimate kept under the limit. The skew and hold
patch on a routed database (``make top-eco-hold``) has not yet completed
a routing, and no patch was tried on this database.

The top's sign-off read the bench list of c818965, whose twelve runs
include ``start_and_reset`` with the five tests of a2884a5's mends, and
passed it on the RTL (bench) and on the final netlist (gatesim).

The top's sign-off to its end
-----------------------------

In the next working session the build folder had survived, and ``signoff
run signoff/isiro_attn.toml -j 6 -D variant=eco`` ran again on the same
database from the checkout of 15b112c (which changes only the README,
``runs/`` and ``signoff/pending``), from 06:18 to 07:59 with its own
output folder. The checks that had ended before gave the same figures.
The rest:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 3513 s
           fail shorts: 2 shorts: VSS to the obstruction of u_tile_1 on M6 at 120.966 149.539 um, VSS to the obstruction of u_tile_6 on M6 at 423.365 149.539 um
   OPEN  mutants      1 of 2 items passed, 4426 s
   PASS  drc          3 of 3 items passed, 6053 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 5462, recorded as 5464 (within 0.02)
           fail hold_slack_ns: -0.022149, recorded as 0.004266 (within 0.02)
   SIGNOFF FAIL isiro_attn (not signed off): 23 passed; failed: routing, record; open: mutants, size, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

DRC is clean on all 388 windows. The two shorts are pieces of the top's
grid. The M6 straps in the channels end in a via to the M7 strap above
them, and at ``u_tile_1`` and ``u_tile_6`` that M7 strap crosses the
tile's edge, so the via and the strap's end lie 0.43 um inside the tile's
M6 obstruction, in the top row (y 149.487 to 149.775 um, above the tile's
own pins). ``flow/isiro_attn/strap_trim.tcl`` removes such pieces with
their vias. On this database it found exactly these two (six shapes), and
``check_power_grid`` still read every VDD and VSS shape connected. The
routed ECO of run 21 (``runs/isiro_attn_route_8.rst``) was to run it after
its routing, which did not end; from run 22 on, the top's flow runs it as
the grid is built. The record fails because ``runs/signoff.csv`` still
held run 17's hold figure.

The project's own checks ran by hand on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim``
     - SCAN PASS, the 16 chains of the top and the 8 of the tile shifted
   * - ``make reset-sim``
     - RESET-X PASS, control outputs known for 400 core cycles after reset
   * - ``make flat-timing`` (with both levels' sign-off outputs)
     - FLAT FAIL: setup -80.1 ps at SS in functional mode, hold -35.6 ps at FF in both modes; shift setup passes
   * - ``make check-floorplan``
     - passed, as above

Flat timing reads the same worst setup path as sign-off, ``sp_valid`` into
``u_scheduler/unit_ptr[3]``, but counts the input delay from a reference
clocked at 1,042.0 ps, the mean over both levels' registers, against
sign-off's 1,016.5 ps. Its worst hold path runs from
``u_bcast_drive/query_data[31]``, clocked at 539.7 ps at FF, into
``u_tile_7/u_bcast_port/qc_out_data[31]`` inside the tile, clocked at
735.6 ps. The top's sign-off, which reads the tile's Liberty view there,
gives that path -10.9 ps at FF, one of its 60 misses.
