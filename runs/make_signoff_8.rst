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

Detailed routing was stopped at 14:33 (it was in its first optimization
iteration at 12:20, with 64,332 violations at 10%), since the
database it routed was already 70 ps short of run 20's at global route, and
neither it nor a sign-off could end within the working session.
d802747 turns the chains off (``GRT_PORT_EARLY`` = 0), so ``make
signoff`` is run 20's flow again, with the strap trim after the swap.
