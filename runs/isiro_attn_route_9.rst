isiro_attn, run 23: skew, slew and hold patch on run 22's routed top
====================================================================

The machine kept ``/var/cache`` this time, so run 22's databases were
there: the tile signed off (``attn_tile_route_9``) and the top routed,
swapped to SLVT and trimmed (``isiro_attn_final_22``,
``runs/make_signoff_8.rst``). The stage digests of the top's synthesis to
``top-eco`` matched the checkout of 2ef6bb3, in which the global route
step's port chains are on again, so no stage ran again. Run 23 is the patch
``make top-eco-hold`` (variant ``ecoh``) on that database, against the
misses of its sign-off: setup at SS, hold at every corner, slew on 31 pins
and port skew at SS on 26 registers.

The edits
---------

The edit session read run 22's routed SPEF and took 7 minutes
(``6_0_eco.log``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - early port registers (``ECO_SKEW_PORT_EARLY`` = 40)
     - 44 registers behind 14 chains, from a mean arrival of 954.6 ps at SS
   * - useful skew for setup
     - 67 registers delayed by 43 buffers in 31 chains in all; 16
       endpoints had no room, the worst ``u_row_finisher/u_merge_sum``'s
       ``near_step[191]`` (-15.8 ps)
   * - slew and capacitance (``repair_design``)
     - 138 violations, 106 buffers on 117 nets, 22 cells resized
   * - nets split near the slew limit (``ECO_SPLIT_MARGIN`` = 20)
     - ``u_stream_in/net2966`` (7 buffers) and ``net7744`` (1)
   * - hold repair at 3 ps
     - 227 endpoints, 148 buffers
   * - in all
     - 364 cells added, the wires of 741 nets removed

.. code-block:: text

   before:  worst slack max -56.1   worst slack min -35.5   tns max -822.5
   after:   worst slack max -16.7   worst slack min 3.0     tns max -69.0

The block was then routed globally in full and saved as
``6_0_eco_placed.odb`` (155,156 nets with guides).

Detailed routing
----------------

``eco_droute.tcl`` loaded that database alone at 8 threads. Pin access took
11 minutes. The first pass reached 90% with 3,572 violations at 44.9 GB,
and then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_kv_stage/g_value\[0\].g_half\[1\].half_data\[154\]$_DFF_P_/SE does not have access point
   [INFO FLW-0794] eco: wires of net5680 removed for the access of u_kv_stage/g_value\[0\].g_half\[1\].half_data\[154\]$_DFF_P_/SE, retry 1

The retry of that time also ran global routing again, incrementally. In a
session loaded from the database that gave every net new guides, and the
router then rerouted most of the top: 69,807 violations after the first
pass, and in the second pass the kernel stopped it for memory at 49.0 GB
resident. Run 21's retry had read 67,015 violations for the same reason.
e43298d makes the retry remove the named net's wires and run the router
again on the guides it has.

The same database was routed again from its start with that retry (same
thread count, so the first pass stopped on the same pin at the same point).
The retry's first pass then ended with 8,145 violations, and memory stayed
at about 45 GB.
The later passes took the count to 3,573 by the fifth and then held it at
3,572 through the 64th:

.. code-block:: text

   8145 4018 3885 3614 3573 3573 3573 3572 3572 ... 3572
   [INFO FLW-0863] route check: all 155156 signal nets with two or more pins have wires

3,572 is also the count that the first pass had reached at 90% before its
stop, so the router has left untouched, over 60 passes, what its first pass
could not resolve. Most are shorts and end-of-line spacing on M2 to M6
between nets of the patch and old nets (``u_stream_out/oldest[40]`` alone
in 78), several at the west edge beside the scan ports. Their cause was not
found in this run.

After routing
-------------

The strap trim, the final report and the second SLVT swap on the new
extraction (``6_0_swap.log``) followed:

.. code-block:: text

   worst slack max -16.5   worst slack min -0.4   tns max -86.0
   [INFO FLW-0780] vt: round 2, 49 endpoints under 15 ps, 3 cells to SLVT, 34 kept for hold, 0 back; setup -16.5 ps, hold -0.4 ps
   worst slack max -16.5   worst slack min -0.4   tns max -78.9

``signoff run -D variant=ecoh --only slack,clocks,electrical``
(``isiro_attn_ecoh_23``), against ``isiro_attn_final_22``:

.. list-table::
   :header-rows: 1

   * - item
     - ``isiro_attn_final_22``
     - ``isiro_attn_ecoh_23``
   * - setup at SS
     - -56.2 ps, 60 endpoints, 0.83 ns in all
     - -16.5 ps, 8 endpoints, 0.08 ns in all, worst into
       ``u_row_finisher/u_merge_sum/near_step[191]``
   * - hold, worst of SS, TT and FF
     - -20.4 ps, 60 endpoints at FF
     - +0.2 ps, met at every corner in both modes
   * - slew
     - 31 pins over at SS
     - met on every pin
   * - port skew at SS
     - 62.6 ps, 26 of 498 over
     - 55.7 ps, 1 of 498 over (``u_scheduler/unit_ptr[3]``, clocked late
       by the three setup stages that the patch gave it)

The timing figures are those of a routing with 3,572 violations, so they
hold only as far as the wires that the violations involve are close to
their legal shape. The routing check, DRC, LVS and the rest of sign-off
were not run on ``ecoh``, which stays outside ``make signoff``; the judged
top remains ``isiro_attn_final_22``.

Sign-off of the judged top
--------------------------

While the patch was routed and after, ``isiro_attn_final_22`` (variant
``eco``) got its full ``signoff run`` (8 jobs, 4,995 s): SIGNOFF FAIL, 24
checks passed.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 3452 s
           fail pending/shorts: nothing fails under the pending row isiro_attn:routing:shorts: remove the row
   PASS  drc          3 of 3 items passed, 4995 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL isiro_attn (not signed off): 24 passed; failed: routing; open: mutants, size, slack, clocks, electrical

The strap trim thus removed every short, and the routing check fails only on
the pending row that named them, which is now removed. DRC is clean on 388
windows, LVS and the bench pass, IR drop reads 1.32% on VDD and 1.88% on
VSS, and power 192.39 mW. Setup, hold, slew and port skew read as in the
cut-off run of ``runs/make_signoff_8.rst``.

``make flat-timing`` on the same databases: setup -80.5 ps at SS (``sp_valid``
into ``u_scheduler/unit_ptr[3]``), hold -34.6 ps at FF
(``u_bcast_drive/query_data[31]`` into ``u_tile_7/u_bcast_port``), shift
setup +121.6 ps, shift hold -34.6 ps (FAIL). ``make check-floorplan`` and
``make scan-sim`` (all 24 chains shift) pass on them.

What failed or went unchecked
-----------------------------

- The first routing of the patch ran out of memory (49.0 GB) after a
  retry that routed globally again.
- The second routing ended with 3,572 violations; their cause is open.
- ``u_scheduler/unit_ptr[3]`` was delayed three stages for setup and then
  fell out of the port skew limit. The patch's useful skew does not hold
  port registers to that limit.
