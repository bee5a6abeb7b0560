isiro_attn, run 9
=================

Run 9 rebuilds the top from synthesis with the fixes that the sign-off run
of run 8 (``isiro_attn_final_8``) called for. The routed tile and its views
are those of ``attn_tile_route_4``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - finding on run 8
     - change in run 9
   * - tiles 8 to 15 without a clock: setup repair after the tree cloned
       ``tile_clock_root`` and left the clone's input open
     - trunk, tile root, delay chains and gate delay chains are kept from
       repair (``set_dont_touch`` in the tree hook)
   * - hold -121 ps at SS and -86 ps at FF, 343 ps between the row
       finisher's gated groups; hold repair stopped at -114.1 ps after 5,841
       buffers
     - each column clock gate whose registers are early gets a chain of
       buffers ahead of its clock pin, up to the column's upper quartile
   * - slew up to 430 ps at SS on register-file and finisher inputs after
       routing, against 320 ps
     - ``SLEW_MARGIN = 30`` for every ``repair_design`` of the top
   * - reset synchronizers' tie nets at 1.73 ns, their tie cells at the west
       end of the band
     - band clean-up moves tie cells too, but for those that drive tile pins
       (already committed, first used here)
   * - setup -277 ps on ``scan_out`` and -229 ps from ``scan_in`` in
       functional mode
     - setup on the scan ports is checked in shift mode only (hold stays in
       both), with the reason in the functional SDC and in the interface
       document

The tie cells of both reset synchronizers now stand within 1 um of their
flip-flops in the placed database.

Clock tree
----------

The gate balancing reads every column register's clock arrival at the slow
corner with placement parasitics, and walks up from each register to the
nearest clock gate:

.. code-block:: text

   [INFO FLW-0774] clock: column registers at 841.2 to 1026.9 ps, median 979.4 before gate balancing, target 994.2 ps
   [INFO FLW-0776] clock: column registers at 955.3 to 1026.9 ps, median 1000.2 after 55 gate delay chains
   [INFO FLW-0772] clock: tiles at 609.2 ps, insertion 402.2 ps, column at 1000.1 ps; 0 delay buffers on the column side, ahead of 1 pins

The 55 chains hold 78 buffers. ``gclk[8]`` of the row finisher, whose 832
registers (20 nested gates among them) stood at 856.1 ps, took the longest
chain, of 6 buffers. Timing repair after the tree then found far fewer hold
misses:

.. list-table::
   :header-rows: 1

   * - after the tree and repair
     - run 8
     - run 9
   * - hold endpoints before repair
     - 13,798
     - 9,699
   * - hold buffers
     - 5,841
     - 386
   * - worst hold
     - -114.1 ps
     - -25.0 ps
   * - worst setup
     - -47.3 ps
     - -71.4 ps

Global route
------------

Global routing ended without overflow (1,341,815 um). Timing read on the
global-route database with its own parasitics, both corners loaded as in the
flow:

.. list-table::
   :header-rows: 1

   * - at global route
     - run 8
     - run 9
   * - worst setup
     - -94.8 ps
     - -119.3 ps
   * - total negative setup
     - -12,497 ps
     - -46,477 ps
   * - worst hold, ``clk``
     - -120.8 ps
     - -17.8 ps

Hold is close to met. Setup is worse, since the row finisher's
``norm_mean`` registers are no longer clocked 100 ps early. The worst path
runs from ``norm_mean[25]`` through its fanout to four normalizers and the
first stage of ``g_norm[2].u_center`` to ``near_step[187]``, about 970 ps of
logic and wire at SS. Skew no longer pays for it, so it needs a change in
the finisher (copies of ``norm_mean`` for each normalizer, or one more stage)
rather than in the tree. The ``scan_en`` paths to the bridge's SE pins
(-28.2 ps) are timed only in the flow, where scan enable is left free.

Detailed routing and GDS
------------------------

The global-route database was routed in detail at 8 threads. The router
converged in 21 iterations and 1 h 49 min, close to run 8's course:

.. list-table::
   :header-rows: 1

   * - iteration
     - run 8
     - run 9
   * - 0
     - 66,440
     - 66,168
   * - 1
     - 13,669
     - 13,182
   * - 2
     - 11,306
     - 11,635
   * - 3
     - 580
     - 544
   * - 4
     - 59
     - 20
   * - last
     - 0 (19th)
     - 0 (21st)

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:19:45, elapsed time = 01:49:28, memory = 40839.12 (MB), peak = 47332.34 (MB)

Wire length is 1,035,594 um with 1,782,961 vias. The stage peaked at 48.5 GB
(the machine has 47 GB and 32 GB of swap, of which 267 MB were used), so a
top run must have the machine to itself. Fill, the final report and the GDS
merge with the tile's GDS took 12 minutes. The routed top is pictured in
``runs/isiro_attn_final.png``.

Sign-off
--------

The full run on run 9's routed database (``signoff run
signoff/isiro_attn.toml -j 10 --record -D variant=base``, configuration of
commit b7d25db) took 73 min, nearly all of it in DRC (4,384 s), which runs
beside the other checks. It ends in SIGNOFF FAIL with 16 checks passed: lock, design, bench,
coverage, placement, grid, macros, routing, DRC (258 rules over the whole
GDS), LVS against the database, parasitics, corners, SDC, exceptions, levels
and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 (``isiro_attn_final_8``)
     - run 9 (``isiro_attn_final_9``)
   * - setup, functional, SS / TT / FF
     - -277 / -144 / -62 ps
     - -118.5 / +92.7 / +184.8 ps
   * - setup endpoints missing at SS
     - 429
     - 922
   * - hold, functional, SS / TT / FF
     - -121 / -99 / -86 ps
     - -17.8 / -18.6 / -24.6 ps
   * - setup, shift, SS
     - -0.3 ps
     - +25.7 ps
   * - pins over the slew limit at SS
     - 1,403
     - 1
   * - port skew at SS
     - 99 ps (7 registers over 50 ps)
     - 29 ps
   * - cell area
     - 22,534 um2
     - 22,768 um2

Two checks failed on configuration, and both were mended after the run:
``crossings`` found the tiles' scan inputs without a crossing entry once the
scan ports lost their functional-mode setup check (an entry of scheme
``other`` for functional mode now names them, and ``--only crossings`` on
the same database passes 8 of 8), and ``clocks`` asked for the pending row
on port skew to be removed, since port skew now passes. The rest stand in
``signoff/pending``: the unclocked tiles (structure, constrained,
equivalence, gate-level bench, power, IR), setup on the row finisher, hold
of up to -24.6 ps, slew on one net, the size and the mutants.

The project's flat timing on this run (``make flat-timing``, one SPEF of
6,508 joined boundary nets): setup -118.5 ps at SS in functional mode, the
same path as the top alone, and hold -56.6 ps at FF from ``u_bcast_drive``
into tile 7's broadcast port registers, 32 ps worse than the top read
through the tile's timing view, and -52.4 ps at FF in shift mode on the
same paths. Shift setup at SS passes (+851.4 ps). Tiles 8 to 15 have no
clock here, so their paths are missing from these figures too.

Tiles without a clock, again
----------------------------

The scan simulation of the routed top stopped at once:

.. code-block:: text

   isiro_attn: ERROR: isiro_attn: clock path through clone_1_tile_clock_root is open
   SCAN FAIL: isiro_attn did not run

Tiles 8 to 15 again have no clock. ``tile_clock_root`` was dont_touch, and a
rerun of the tree step with gate cloning switched off in the repair after the
tree still made ``clone_1_tile_clock_root``, so timing repair is not the
cause. A probe of the tree step shows the net ``tile_clock`` with all 16 tile
pins after the tree hook's preparation and after ``repair_clock_inverters``,
and the tree builder then reports it with 8:

.. code-block:: text

   PROBE after_repair_clock_inverters: tile_clock iterms 17, clone absent
   [INFO CTS-0010]  Clock net "tile_clock" has 8 sinks.

So ``clock_tree_synthesis`` splits the net of 16 tile pins, drives the east
half from a copy of the root at x = 711 um, and leaves the copy's input
unconnected. The same holds for run 8, whose cause was first put down to
setup repair. The tree hook now stops with FLW-0777 on any cell input left
without a net after the tree, so that such a database is never routed.

A trial gave each side of the column a root and a net of its own (8 tile
pins each). The tree builder then built both halves, but the east tiles were
clocked at 852 to 922 ps against 609 to 679 ps in the west, and the delay
chain on the column side (3 buffers, for 82 ps) moved the column by 385 ps,
as one buffer had moved it by 384 ps in run 8. A second trial with both
roots at the middle of the column gave the same figures to 0.1 ps, which
was not explained. The trials were not kept. The
tiles need a tree of their own, built by the hook and balanced by symmetry
about the column, and the delay chain must drive the column's tree from a
buffer as strong as the trunk's.

The repair stage, with hold repair switched off, joined the copy to the
trunk and removed the wires of that one net, and detailed routing on the
routed database still stopped in its first iteration, 5 minutes in, at 47 GB:

.. code-block:: text

   [INFO FLW-0790] eco: 0 cells added, 0 cells beside changed ones, wires of 1 nets removed
   [ERROR DRT-1231] Pin u_reg_file/g_offset\[22\].entry\[15\]$_DFF_P_/D does not have access point

So DRT-1231 comes from routing a routed database again, not from the new
cells of run 8's repair. Run 9's routed database was signed off as it is,
with the fault.
