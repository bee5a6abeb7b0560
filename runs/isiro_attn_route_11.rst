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
