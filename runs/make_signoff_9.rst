make signoff, run 24: both levels, the top judged on the patch ecoh
===================================================================

``make signoff`` at 295f811, in the ``build/`` that held run 22's stages
and run 24's ``top-eco-hold`` (``runs/isiro_attn_route_10.rst``). Every
flow stage was up to date by its digest, except the GDS and the views of
the variant ``ecoh``, which the run merged and wrote. The stamp of
``top-eco`` had been written by a dry run (``make -n``) at 57bd2c5; the
database under it is run 22's, built at 10ab094, and the one input of that
stage that changed since, ``flow/isiro_attn/eco_detail_route.tcl``
(e43298d), is not run by it. 47abf16 keeps dry runs from writing stamps.

A first start at b41afa7 was stopped after about two minutes, while the tile's
sign-off ran, since the recipe then waited for the tile's sign-off before
the top's views and sign-off; 295f811 runs them side by side.

The tile
--------

``signoff run signoff/attn_tile.toml`` (5 jobs): SIGNOFF PASS, 27 passed,
with the figures of ``attn_tile_route_9`` to the digit: setup +10.842 ps
at SS, hold +11.845 ps at FF, 10.559 mW.

The top
-------

``signoff run signoff/isiro_attn.toml -j 10 -D variant=ecoh``
(``isiro_attn_final_24``), about 65 minutes, DRC last:

.. code-block:: text

   FAIL  slack        31 of 38 items passed, 1218 s
   FAIL  clocks       16 of 17 items passed, 2335 s
   OPEN  electrical   7 of 13 items passed, 1204 s
   PASS  routing      5 of 5 items passed, 3276 s
   PASS  drc          3 of 3 items passed, 3921 s
   FAIL  record       16 of 17 items passed, 0 s
   SIGNOFF FAIL isiro_attn (not signed off): 24 passed; failed: slack, clocks, record; open: mutants, size, electrical; not applicable: frozen, antenna, rebuilt, faults

Against the database before the patch (run 23's sign-off of
``isiro_attn_final_22``) and the best routed top before the RTL mends
(``isiro_attn_final_17``):

.. list-table::
   :header-rows: 1

   * - item
     - ``isiro_attn_final_24``
     - ``isiro_attn_final_22``
     - ``isiro_attn_final_17``
   * - setup at SS
     - -16.8 ps, 8 endpoints, 0.07 ns in all
     - -56.2 ps, 60 endpoints
     - -49.1 ps, 55 endpoints
   * - hold at SS / TT / FF
     - -4.4 / +2.2 / -3.0 ps, on 1 and 6 functional D pins
     - -19.7 / -14.3 / -20.4 ps
     - -19.3 / -17.2 / -14.9 ps, scan links only
   * - slew
     - 40 pins, 408 ps at SS
     - 31 pins, 370 ps
     - met
   * - port skew at SS
     - met, 41.5 ps, 0 of 498 over
     - 62.6 ps, 26 over
     - met
   * - routing, DRC, LVS
     - 0 router violations, no short, DRC clean on 388 windows, LVS
     - the same
     - the same
   * - flat timing, setup / hold
     - -32.9 / -20.6 ps
     - -80.5 / -34.6 ps
     - -64.5 / -14.9 ps

The slack check's failures are the misses under their pending rows, and two
rows that found nothing to fail: hold at TT in both modes. The clocks check
failed only on the pending row of the port skew, which nothing failed
under. Both kinds of row are now removed from ``signoff/pending``. The
record check failed on the setup figure of ``runs/signoff.csv`` (-54.609
ps, run 22's), which now holds this run's figures.

The hold misses are from ``u_stream_in/row_data[235]`` and ``[130]`` into
``u_kv_stage``'s ``half_data`` registers of the same bit, whose clock comes
139 ps later at FF behind the half gates; the path has three hold buffers
of the patch and one BUFx2 into 12 loads. The slew misses are 35 of the 36
loads of ``net1323`` (the SLVT BUFx24 ``gain1324``, worst
``u_stream_in/_18975_/A`` at 408 ps) and the inputs of five wire buffers
(323 to 339 ps).

IR drop 1.34% on VDD and 1.92% on VSS (limit 2%), power 192.56 mW, cell
area 22,643.9 um2, 100,522 timed endpoints, bench 16 of 16, gatesim 24 of
24, mutants 25 of 30 (the same five survivors).

The project's checks
--------------------

``make flat-timing``, on both levels' sign-off extraction:

.. code-block:: text

   flat: func  SS setup worst slack    -32.9 ps
   flat: func  FF hold  worst slack    -20.6 ps
   flat: shift SS setup worst slack    142.4 ps
   flat: shift FF hold  worst slack    -20.6 ps

The worst flat hold path runs from ``u_bcast_drive/query_data[6]`` into
``u_tile_7/u_bcast_port/qc_out_data[6]``: launch at 526.9 ps, capture at
726.0 ps inside the tile. Sign-off times it on the tile's Liberty view and
finds it met.

``make scan-sim``: SCAN PASS, all 8 of the tile's and 16 of the top's
chains shift. ``make reset-sim``: RESET-X PASS. ``make check-floorplan``:
PASS on both levels; the top's column utilization is 64.9% and its SLVT
share 6.2% (9,459 of 151,523 cells). The target ``make signoff`` therefore
ended with an error, from the top's sign-off and flat timing.

The layout picture of the judged top is ``runs/isiro_attn_final_24.png``
(``make top-picture PICTURE_STAGE=6_final``, copied from
``runs/isiro_attn_final.png``).

What failed or went unchecked
-----------------------------

- Slew got worse than on ``isiro_attn_final_22`` (40 pins against 31):
  the patch judged which nets to split on the extraction before its full
  routing, and that routing changed ``net1323``'s wires.
- Hold still misses on functional D pins at SS and FF, by up to 4.4 ps:
  the full routing took more than the repair's 8 ps of margin on them.
- Flat hold (-20.6 ps) is worse than ``isiro_attn_final_17``'s (-14.9 ps),
  on paths into a tile that sign-off reads as met on the tile's view; the
  gap between the view and the flat run was not traced.
- The run took up from stages built earlier in the same ``build/``; no
  clean checkout ran the whole of ``make signoff`` in one session.
- No integration check read the top's views of ``isiro_attn_final_24``.
