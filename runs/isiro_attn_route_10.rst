isiro_attn, run 24: the patch ecoh with every signal net routed again
======================================================================

``/var/cache`` kept run 22's and run 23's databases. The stage digests of
the top's synthesis to ``top-eco`` match this checkout, so no earlier stage
ran again. Run 24 is ``make top-eco-hold`` (variant ``ecoh``) at 57bd2c5, on
``isiro_attn_final_22``.

Why run 23's routing held at 3,572 violations
---------------------------------------------

Run 23's patch removed the wires of the 741 nets whose pins the edits
changed, kept those of the other 154,000, and then routed the whole block
globally, which gave every net new guides. Of the 1,831 nets named in its
3,572 remaining violations, 1,442 still had their wires of run 22 when
detailed routing began (read from ``6_0_eco_placed.odb``); the other 389
were nets of the patch. The violations lay in the column, 3,456 of them
between x = 480 and 720 um, where the patch's cells went. From the fifth
pass on each pass took about ten seconds and changed nothing, so the router
no longer worked on them. Why it left them is not known; the kept wires had
been routed on other guides than the ones that the router then had.

57bd2c5 therefore removes every signal net's wires after the edits and
routes the top globally and in detail as the flow's route stages do
(``ECO_REROUTE_ALL=1``). Since the new routing changes the parasitics that
the hold repair was made on, its margin goes from 3 to 8 ps, and the port
registers' limit in the useful skew from 45 to 35 ps of the flow's mean.

The edits
---------

The edit session read run 22's routed SPEF (``6_0_eco.log``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - early port registers (``ECO_SKEW_PORT_EARLY`` = 40)
     - 44 registers behind 14 chains, from a mean arrival of 954.6 ps at SS
   * - useful skew for setup
     - 67 registers delayed by 42 buffers in 31 chains;
       ``u_scheduler/unit_ptr[3]`` got 2 stages (3 in run 23, at the limit
       of 45 ps)
   * - slew and capacitance (``repair_design``)
     - 138 violations, 106 buffers on 117 nets, 22 cells resized
   * - nets split near the slew limit (``ECO_SPLIT_MARGIN`` = 20)
     - ``u_stream_in/net2966`` (7 buffers) and ``net7744`` (1)
   * - hold repair at 8 ps
     - 516 endpoints, 402 buffers
   * - in all
     - 625 cells added; the wires of all 154,792 routed signal nets removed

.. code-block:: text

   before:  worst slack max -56.1   worst slack min -35.5   tns max -822.5
   after:   worst slack max -16.7   worst slack min 8.0     tns max -69.0

Pin access took 10 minutes, and global routing ended without overflow
(26.60% of the derated resources, against 26.28% for run 22's route
stage):

.. code-block:: text

   Total          6775421       1802300           26.60%             0 /  0 /  0

Detailed routing
----------------

``eco_droute.tcl`` loaded ``6_0_eco_placed.odb`` alone at 8 threads, as the
flow's route stage does. Pin access took 10 minutes and the routing 1 h 46
min, at a peak of 46.8 GB; it ended without violations:

.. code-block:: text

   65329 12591 10340 477 45 17 17 1 ... 9 ... 2 1 0
   [INFO FLW-0863] route check: all 155417 signal nets with two or more pins have wires

Run 22's route stage on the unpatched top had gone 64345 12260 10359 495 88
... 1 in 1 h 43 min. The strap trim found no supply shape inside a tile's
obstruction (``6_0_trim.log``), and the second SLVT swap, on the new
extraction, moved 265 cells to SLVT for setup and 7 drivers for slew
(``6_0_swap.log``):

.. code-block:: text

   worst slack max -16.8   worst slack min -6.4   tns max -68.0
   [INFO FLW-0783] vt: 7 drivers swapped for slew; 272 cells in SLVT by this step
   worst slack max -16.8   worst slack min -6.4   tns max -54.9

The flow's hold figure, -6.4 ps, is of its own multi-corner session; the
edits had left +8.0 ps on run 22's extraction, so the new routing took
about 14 ps of the margin on some path. The database is
``isiro_attn_final_24``, and ``make signoff`` judged it in the same run
(``runs/make_signoff_9.rst``).
