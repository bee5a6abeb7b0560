Both levels from a clean build, with derated tile views and a patch that keeps the routed wires (run 25)
=========================================================================================================

The machine came up with an empty ``/var/cache``, so run 24's databases
were gone. Run 25 builds both levels again at be24de8, with two mends
against the misses of ``isiro_attn_final_24``: tile views whose input checks
carry the derates, and a patch (``ecoh``) that keeps the routed wires of
every net that it does not touch.

The tile's views
----------------

Flat timing of ``isiro_attn_final_24`` read -20.6 ps of hold at FF from
``u_bcast_drive/query_data[6]`` into ``u_tile_7/u_bcast_port``, where
sign-off, on the tile's Liberty view, found it met. OpenSTA's model writer
sets the SDC's derates aside while it times the block, and it counts an
input's driving cell into the arrival at the pin. A hold value in the view
is therefore the clock latency less the data delay plus the hold time,
without the 5% that sign-off and flat timing give the tile's clock tree and
input paths, and less a BUFx2's delay that the top does not have.

The views are now written with no driver on any input
(``constraints/attn_tile_func.sdc``), and ``flow/view_checks.tcl`` times
each input's setup and hold again in the same session with the derates in
place (input delay 0 at the clock edge, no uncertainty, no output checks)
and writes the margins over the model's values. On the routed tile
(``attn_tile_route_10``):

.. code-block:: text

   [INFO FLW-0898] view checks: 1500 setup and hold values of 375 inputs timed with the derates, raised by up to 33.4   (slow)
   [INFO FLW-0898] view checks: 1500 setup and hold values of 375 inputs timed with the derates, raised by up to 24.9   (typical)
   [INFO FLW-0898] view checks: 1500 setup and hold values of 375 inputs timed with the derates, raised by up to 20.0   (fast)

At FF the hold values rose by 14.2 to 17.6 ps (16.1 on average) over the
model's own, and the setup values by 11.3 to 20.0 ps. ``qc_in_data[31]``
now needs 164.7 ps (rising) and 171.7 ps (falling) of hold, against 152.3
ps in run 22's view. The tile alone in OpenSTA, on sign-off's FF
extraction with the same constraints, gave the same values to the
hundredth of a picosecond on the three pins tried (``qc_in_data[6]``,
``qc_in_data[31]``, ``bc_in_key_valid``).

One difference is left: the view's clock pin has no slew, while the top's
tree drives it with some. On the tile alone, a clock slew of 20 ps raised
``qc_in_data[6]``'s hold value by 4.9 ps, and one of 40 ps by 8.5 ps. The
top's hold repair works at a margin of 8 ps in the patch.

The tile itself is unchanged: ``signoff run signoff/attn_tile.toml`` gave
SIGNOFF PASS (27 passed) with setup +10.842 ps at SS, hold +11.845 ps at
FF and 10.559 mW, as in runs 20, 22 and 24.

The top's flow
--------------

Placement repeated run 22 (-27.3 ps, -0.89 ns, hold -0.6 ps, 20,834.7
um2). The tree step, now on the derated views, inserted 1,944 hold buffers
and 1,012 buffers in 333 chains and ended at -6.6 ps of setup and +0.3 ps
of hold. The global route step read hold misses at the tiles' pins before
its repairs, and repaired them (``5_1_grt.log``):

.. code-block:: text

   before repair:  worst slack max -54.6   worst slack min -27.0   tns max -3852.1
   ... | -17.762 | -1966.258 | u_tile_7/bc_in_key_pos[6]
   ... | -16.408 | -1847.086 | u_tile_7/qc_in_data[31]
   [INFO RSZ-0046] Found 1258 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 709 hold buffers.
   [INFO FLW-0855] port skew: 72 port registers behind 11 chains of 11 buffers
   after:          worst slack max -39.0   worst slack min -3.3    tns max -862.2

Run 22's step had ended at -116.2 ps and -3.3 ps.

The shell that ran the tree step ended, for a reason not found, just
after the step had written ``4_cts.odb`` and before the stage runner wrote
its stamp. The digest of the stage's inputs was the one that the
runner had printed at the start (714d253d10b1), so the stamp was written
with it and the run went on from ``top-route``. The stamp of
``top-synth`` and those of the tile's early views were written before
``flow/view_checks.tcl`` existed, so ``make signoff`` in this ``build/``
would start the top again from synthesis; the later stages were run by
name.

Detailed routing took 1 h 32 min at 8 threads, with a peak of 47.0 GB,
and ended without violations (1,044,714 um of wire). Its extraction read
-173.6 ps of setup and -35.8 ps of hold before the SLVT swap (run 22:
-257.2 and -35.5), and the swap (``top-eco``, 2,084 cells) took setup to
-43.6 ps (run 22: -56.1). The strap trim removed 6 supply shapes from the
tiles' obstructions, as in run 22. The layout is pictured in
``runs/isiro_attn_final_25.png`` (``make top-picture
PICTURE_STAGE=6_final TOP_VARIANT=eco``).

Sign-off of the swapped top
---------------------------

``signoff run signoff/isiro_attn.toml --only slack,parasitics -D
variant=eco`` (``isiro_attn_final_25``, 2 jobs, 699 s) against run 23's
full sign-off of ``isiro_attn_final_22``, the same stage of run 22:

.. list-table::
   :header-rows: 1

   * - item
     - ``isiro_attn_final_25``
     - ``isiro_attn_final_22``
   * - setup at SS
     - -41.4 ps, 30 endpoints, 0.31 ns in all, worst ``sp_valid`` into
       ``u_scheduler/unit_ptr[3]``
     - -56.2 ps, 60 endpoints, 0.83 ns
   * - hold at SS / TT / FF
     - -15.7 / -11.4 / -13.3 ps on 8 / 9 / 18 endpoints, worst a scan
       link into ``u_stream_in``'s ``half_data[78]`` at SS and
       ``u_stream_in/step[2]`` into ``in_step[2]`` at TT and FF
     - -19.7 / -14.3 / -20.4 ps on 5 / 14 / 60

``make flat-timing SIGNOFF_OUT=build/signoff_eco`` on that extraction and
the tile's of run 25:

.. code-block:: text

   flat: func  SS setup worst slack    -60.2 ps
   flat: func  FF hold  worst slack    -13.3 ps
   flat: shift SS setup worst slack    142.8 ps
   flat: shift FF hold  worst slack    -14.4 ps

The worst flat hold is now the top's own ``u_stream_in/step[2]`` path,
which sign-off reads at the same -13.3 ps. A one-off query on the same
flat netlist and SPEF, through all 5,856 input pins of the 16 tiles, gave
+0.3 ps at worst (``u_bcast_drive/query_data[30]`` into
``u_tile_7/u_bcast_port/qc_out_data[30]``), where ``isiro_attn_final_24``
read -20.6 ps on the same kind of path. Shift hold misses flat at the
output port ``me_data[123]`` from ``u_stream_out/me_data[123]``, which
sign-off's output hold check in shift mode finds met (+33.0 ps at FF); the
two were not compared further. Flat setup is worse than run 24's -32.9 ps,
which came after its patch.

The patch
---------

``make top-eco-hold`` on ``isiro_attn_final_25`` (``6_0_eco.log``):

.. code-block:: text

   [INFO FLW-0821] skew: 44 early port registers delayed in 14 chains
   [INFO FLW-0816] skew: 53 registers delayed by 35 buffers in 32 chains
   [INFO RSZ-0038] Inserted 107 buffers in 113 nets.
   [INFO FLW-0808] eco: loads of net16766 split among 6 buffers for slew
   [INFO FLW-0808] eco: loads of net16769 split among 1 buffers for slew
   [INFO RSZ-0032] Inserted 223 hold buffers.
   worst slack max -13.4   worst slack min 8.0   tns max -26.6
   [INFO FLW-0790] eco: 386 cells added, 0 cells beside changed ones, wires of 778 nets removed
   [INFO FLW-0867] eco: 154892 nets keep their wires and 1632571 guides

Detailed routing in its own session stopped 36 s into its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_row_finisher/gate_queue\[3\]\[449\]$_DFF_P_/SE does not have access point

The pin is on a register that the patch did not touch. The retry removes
that net's wires and starts the router again in the same session, which
then held 36.8 GB; with ``make flat-timing`` (12.2 GB) running beside it,
the kernel killed the router for memory. The patch therefore has no
routed result in this run, and the stage has no stamp.

What failed or went unchecked
-----------------------------

- The patch's detailed routing, above. Run alone, its retry needs the
  memory that run 23's needed (about 45 GB).
- No full sign-off of the top ran. The swapped top's slack and extraction
  were judged, with flat timing, and nothing else (no routing, DRC, LVS,
  electrical, clocks or power check).
- The one-off query through the tiles' inputs is not part of
  ``make flat-timing``.
- The flat shift-mode hold miss at ``me_data[123]`` against sign-off's
  output hold check was not traced.
- The view's clock pin is timed without slew (4.9 ps of hold at a 20 ps
  slew, above).
