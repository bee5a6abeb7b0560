Run 17's DRC and an incremental patch on its database (run 18)
================================================================

The build folder of run 17 survived into this run's working session. Two
things were run on its SLVT-swapped top (variant ``rc16e``,
``isiro_attn_final_17``, ``runs/make_signoff_5.rst``), by hand with the
committed scripts of commits 4e5e935 and 97484b9, outside ``make signoff``:
the DRC that run 17's sign-off had not finished, and a patch of useful skew
and hold repair with incremental routing (variant ``rc17h``), which this
record calls run 18.

Run 17's DRC
------------

``signoff run signoff/isiro_attn.toml -j 8 -D variant=rc16e --only drc``
(a partial run, which makes no sign-off) on the GDS and database of
``isiro_attn_final_17``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7504 s
           note: the deck ran on 388 of the die's 1936 windows; --seed draws others
           note: 252592 markers lie in 18 rules that stock blocks break too, and are not judged

The deck ran 258 rules and found 0 violations in the rules that it
judges. No wire, via or pin of the database is missing from the GDS, and
no cell differs between the two. With this, every check of run 17 has a
verdict: DRC from this partial run, the others from the full run of
``runs/make_signoff_5.rst``, whose ``report.json`` was not written.

The patch (run 18, variant ``rc17h``)
--------------------------------------

Settings, those of ``make top-eco-hold`` (commit 4e5e935) on ``rc16e``'s
``6_final.odb``:

.. code-block:: text

   ECO_VT_SWAP=0 ECO_SKEW=1 ECO_SKEW_OWN_LOOPS=1 ECO_SLEW_REPAIR=0
   ECO_SETUP_ITERATIONS=0 ECO_HOLD_REPAIR=1 HOLD_SLACK_MARGIN=3
   ECO_REROUTE_ALL=0 ECO_NEIGHBOURS=0 NUM_CORES=6

``ECO_NEIGHBOURS=0`` is new: run 17's first hold patch also removed the
wires of every cell within a 2 um bin of its new cells (14,694 cells,
19,790 nets), and its detailed routing passed 33 GB in the first
iteration. A first try with detailed routing in a session of its own
(``ECO_ROUTE_APART=1``) stopped with FLW-0832: the globally routed database
that the edit session wrote held no global routes, since incremental global
routing keeps its guides in memory. The second try routed in the edit
session.

Flow timing of the edit session (SS and FF, routed parasitics for the old
nets, placement estimates for new ones):

.. code-block:: text

   worst slack max -49.4          (before the edits)
   worst slack min -21.3
   [INFO FLW-0818] skew: 580 port registers, mean clock arrival 956.3 ps at SS
   [INFO FLW-0815] skew: after round 0, setup -30.2 ps, hold -28.6 ps
   [INFO FLW-0815] skew: after round 1, setup -10.5 ps, hold -28.6 ps
   [INFO FLW-0816] skew: 73 registers delayed by 46 buffers in 32 chains
   [INFO RSZ-0046] Found 167 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 59 hold buffers.
   worst slack max -10.5
   worst slack min 3.0
   tns max -87.7
   [INFO FLW-0790] eco: 199 cells added, 0 cells beside changed ones, wires of 369 nets removed

The -10.5 ps after the edits is ``rst_n`` into ``sp_ready``, a path that
the flow's SDC leaves open through the reset synchronizer's test bypass
and that sign-off reads at +217.3 ps in ``isiro_attn_final_17``. In the
core clock's group the worst were ``u_row_finisher/u_merge_m2/near_step[187]``
at -7.7 ps (its data pin had 5.6 ps of hold, so the skew step gave it no
buffer) and the ``u_stream_in`` keys and span registers at -7.2 ps (held
by the port registers' limit of 45 ps after the mean arrival). The
netlist has 119 new cells: 46 skew buffers and 73 hold buffers.
Legalisation moved only the unlocked cells (199, at most 12.6 um).

Detailed routing took 2 h 2 min at 6 threads with a peak of 47.2 GB, with
up to 6.8 GB in the swap file. Pin access took 31 min,
and iterations 0 and 1, which sweep the whole die however few nets are
open, 61 and 55 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 414.
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:09:52, elapsed time = 02:01:37, memory = 41958.41 (MB), peak = 47247.03 (MB)

Sign-off of ``rc17h`` (stopped)
-------------------------------

A full ``signoff run`` on ``rc17h`` at 10 jobs was stopped after its
timing, once its parasitics check had failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 1682 s
           fail SS: 199 of 154710 loaded nets have no or partial parasitics (unrouted or open?): skew_rc17h_0_0_0_net, ...

``flow/isiro_attn/route_check.tcl``, written after this run, reads the
routed database: 199 of 154,710 signal nets with two or more pins have no
wires. The output nets of all 119 new cells are among them (a scratch
script over the new instances found none of the 119 with wires), and the
other 80 are nets whose wires the edit session removed. So the router's
clean result covered only nets that had guides, and the new cells were
never joined.
Why the incremental global route gave these nets no guides was not traced.
The timing that sign-off read with those nets unannotated (setup -7.8 ps at
SS on 19 endpoints, ``u_merge_m2_sum/sum[28]`` into
``u_merge_m2/near_step[187]``; hold -1.7 ps at FF on one scan link,
``u_bcast_drive/value_valid`` into ``u_kv_stage``) is not a figure of a
routed database, and is not taken into the README.

The checks that passed before the stop read the netlist, placement and
simulation rather than wires: lock, design, placement, bench, structure,
grid, coverage, crossings, equiv, macros, gatesim, power, electrical and
corners. Mutants gave 25 of 30 again, with the same five survivors (the
pending row's tool item, tried again with ``signoff`` 1.6d on commit
4e5e935, 1,170 s). LVS, IR drop, clocks and DRC had not reported.

The route check
---------------

Detailed routing of every repair stage now ends with the route check
(``eco_detail_route.tcl``), which stops the stage with FLW-0862 when any
signal net with two or more pins has no wires. It can also run alone:

.. code-block:: text

   $ ROUTE_CHECK_ODB=.../rc17h/6_final.odb openroad -no_init -exit flow/isiro_attn/route_check.tcl
   [ERROR FLW-0862] route check: 199 of 154710 signal nets with two or more pins have no wires, among them skew_rc17h_0_0_0_net ...
   $ ROUTE_CHECK_ODB=.../rc16e/6_final.odb openroad -no_init -exit flow/isiro_attn/route_check.tcl
   [INFO FLW-0863] route check: all 154511 signal nets with two or more pins have wires

Project checks on ``rc17h``
---------------------------

The floorplan check passes on ``rc17h``'s database (column 64.8%, SLVT 5.9%,
8,920 of 150,772 cells, 22,068 scan flip-flops on chains), and the scan
shift simulation (``make scan-sim TOP_VARIANT=rc17h``) gives SCAN PASS,
since it simulates the netlist without wires. Its layout picture is
``runs/isiro_attn_final_18.png``.

The incremental global route, traced
------------------------------------

Two scratch sessions on ``rc17h``'s routed database (``/tmp`` scripts run
with the flow's ``run`` target, not committed) looked for the cause:

* ``global_route -start_incremental``, each of the 199 open nets' first pin
  taken off and put back, then ``global_route -end_incremental``:
  ``grt::have_routes`` read 0 before and after, no global routing message
  was printed, and none of the 199 nets had a guide.
* A full ``global_route -allow_congestion`` in the same kind of session:
  ``grt::have_routes`` read 1 and all 199 nets had guides, after about a
  minute.

So in a session loaded from a routed database, incremental global routing
routes nothing here, and the detailed router then routes only the nets
whose guides the database still held. Commit 793eed5 adds
``ECO_GLOBAL_ROUTE=full`` (the whole block routed globally after the edits,
and the stage stopped with FLW-0864 if no routes result), and
``make top-eco-hold`` uses it.

Run 19 (variant ``rc18h``) started from ``rc16e`` with that setting at
14:00. Its edits matched run 18's (199 cells placed, 369 nets touched), and
in its globally routed database (``6_0_eco_placed.odb``) all 154,710
signal nets with two or more pins had guides, the 369 touched nets among
them. Its detailed routing, which run 18 showed to take about two hours,
was still running when the working session closed, so it has no routed
database and no sign-off.

What stands
-----------

* The top's best database is still ``rc16e`` (``isiro_attn_final_17``):
  setup -49.1 ps at SS on 55 endpoints, hold -19.3 ps at SS and -14.9 ps at
  FF on scan links in ``u_stream_in``, DRC clean on the windows judged.
* The patch's flow timing (-7.7 ps of setup in the core clock's group, hold
  +3.0 ps) says what skew and 119 cells could give, but a patch needs its
  new nets routed. Run 19 (``ECO_GLOBAL_ROUTE=full``) gives them guides;
  whether the detailed router then routes them, and keeps the other nets'
  wires, is untested.
* None of this came from ``make signoff``.
