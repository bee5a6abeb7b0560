Both levels again, with port register chains at global route (run 22)
=====================================================================

The machine came up with an empty ``/var/cache`` again, so run 20's
databases and run 21's patch were gone. Run 22 is ``make signoff`` from a
clean checkout of 06c63de (RTL of a2884a5, unchanged), started at 09:26,
with two changes to the top's flow: the supply strap trim
(``strap_trim.tcl``) as the grid is built, and delay chains for early clk
port registers in the global route step (``grt_balance.tcl``,
``GRT_PORT_EARLY`` = 30).

The first start stopped in the top's floorplan: the trim found no piece to
remove there, and the ``check_power_grid`` after it stopped on the
synthesized tie cells, which are not yet placed at that stage. Commit
10ab094 moved the trim to the routed top after the SLVT swap (``top-eco``),
and the top's first three stages ran again from 10ab094 beside the tile's
flow.

The tile
--------

``signoff run signoff/attn_tile.toml`` gave SIGNOFF PASS (27 passed, 7 not
applicable) with run 20's figures to the digit (``attn_tile_route_9``):
setup +10.842 ps at SS, hold +11.845 ps at FF, 10.559 mW, cell area
5,416.3 um2, IR drop 0.21%, mutants 28 of 30.

The top
-------

Placement (-27.3 ps, -0.89 ns) and the tree step (1,008 hold buffers in
331 chains) repeated run 20. The global route step read -54.3 ps of setup
and -21.7 ps of hold before its repairs, as in run 20, and its setup repair
ended at -18.7 ps. Then, from its log (``5_1_grt.log``):

.. code-block:: text

   [INFO FLW-0854] port skew: 579 port registers, 77 to be delayed, 30 early without room, 0 late by more than 30 ps
   [INFO FLW-0855] port skew: 77 port registers behind 12 chains of 12 buffers
   [INFO FLW-0843] clock balance: after repair, column registers at 377.7 to 1045.7 ps, median 983.9
   worst slack max -116.2
   worst slack min -3.3
   tns max -1178.3

Run 20's step ended at -46.3 ps and +2.3 ps. The worst setup endpoints are
now ``u_kv_stage/beat_quarter[17]`` to ``[21]`` (-112.1 to -116.2 ps), and
the worst hold endpoints the scan inputs of chained registers
(``u_stream_in/span[5]``, ``keys[4]``, ``keys[12]``: -3.3 to -2.7 ps).
The registers were 30.3 to 33.5 ps before the mean of 921.0 ps, and each
chain is one BUFx4 placed at the middle of its registers. The step assumes
24 ps a buffer, but its twelve buffers drive 77 clock pins, 6.4 on
average, and the setup loss says they delay far more. The step also
counts the hold room at the D pin only, not at the scan input. The paths
through the chains were not traced: detailed routing had started on this
database at about 11:45, and with the router at 44 GB no second session
could load the top beside it.

Detailed routing was not stopped. It ended at 13:24 without violations
(1 h 43 min at 8 threads, peak 46.9 GB), and the run went on through the
finish, the SLVT swap with the strap trim (``top-eco``), the GDS and the
views. Its routed extraction read far worse than the global route step
before the swap, and the swap recovered it (``6_0_eco.log``):

.. code-block:: text

   worst slack max -257.2
   worst slack min -35.5
   [INFO FLW-0780] vt: round 7, 103 endpoints under 15 ps, 1 cells to SLVT, 65 kept for hold, 0 back; setup -56.1 ps, hold -35.5 ps
   [INFO FLW-0781] vt: 2010 cells swapped to SLVT for setup
   [INFO FLW-0873] strap trim: 6 supply shapes removed from the tiles' obstructions

The top's ``signoff run`` started at about 13:59 and was stopped at 14:33,
after 2,005 s, while the routing check's rule item was still running. The
items it had finished (``isiro_attn_final_22``):

.. list-table::
   :header-rows: 1

   * - item
     - run 22 (chains at global route)
     - run 20 (no chains)
   * - setup at SS
     - -56.2 ps, 60 endpoints, 0.83 ns in all
     - -54.6 ps, 68 endpoints, 1.37 ns in all
   * - hold at SS / TT / FF
     - -19.7 / -14.3 / -20.4 ps on 5 / 14 / 60 endpoints
     - -19.6 / -16.8 / -22.1 ps on 8 / 15 / 60
   * - slew at SS
     - 31 pins, worst 370 ps at ``wire4283/A``
     - 30 pins, worst 379 ps
   * - port skew at SS
     - 62.6 ps, 26 of 498 port registers over, worst ``u_stream_in/k[0]``
     - 63.4 ps, 98 over

Lock, placement, design, structure, bench (16 of 16), crossings, equiv,
coverage, grid, macros, gatesim (24 of 24), parasitics, corners, power,
LVS, rtl, IR drop, exceptions, constrained and sdc passed; size and
mutants failed as in run 20. Four of the routing check's five items had
passed when it was stopped. DRC did not run.

The chains therefore cost nothing at sign-off against run 20, and cut the
port registers over the skew limit from 98 to 26; the global route step's
-116.2 ps was not borne out. Commit d802747, which turned them off, was
made on the step's figure alone before the routed database was read, and
2ef6bb3 turns them on again. Run 22's routed top is the starting point of
run 23.
