isiro_attn, run 21: skew, slew and hold patch on run 20's routed top
====================================================================

Run 21 patches ``isiro_attn_final_20`` (run 20's routed top after the SLVT
swap, variant ``eco``) as the variant ``ecoh`` (``make top-eco-hold``,
commits ae50ddd and 964f7b3), against the failures of run 20's sign-off:
port skew at SS, setup at SS, hold at every corner, slew on 30 pins and
two supply shorts (``runs/make_signoff_7.rst``). It did not end: the
machine was shut down during detailed routing, and its databases were lost
with the build folder. No sign-off ran on it.

The edits
---------

The edit session (``flow/isiro_attn/eco.tcl`` with ``skew.tcl`` and
``eco_route.tcl``) read run 20's routed SPEF. From its log
(``6_0_eco.log``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - early port registers (``ECO_SKEW_PORT_EARLY`` = 40)
     - 108 registers behind 28 BUFx4 chains; four got no stage for want of
       room (``u_stream_out/count[0]``, ``count[3]``, ``head_valid``,
       ``row_taken[0]``) and stay 55 to 60 ps early
   * - useful skew for setup
     - 52 registers, 31 buffers
   * - slew and capacitance (``repair_design``)
     - 130 violations, 108 buffers on 110 nets, 21 cells resized
   * - nets split near the slew limit (``ECO_SPLIT_MARGIN`` = 20)
     - ``u_stream_in/net2966`` (7 buffers) and ``u_row_finisher/net2726``
       (9)
   * - hold repair at 3 ps
     - 214 endpoints, 133 buffers
   * - in all
     - 371 cells added, the wires of 738 nets removed

The flow's timing after the edits, on the routed parasitics with the new
nets estimated from placement:

.. code-block:: text

   setup -16.7 ps (8 endpoints), TNS -64.1 ps; hold +3.0 ps

The worst setup endpoints were ``u_row_finisher/u_merge_sum``'s
``near_step[191]`` (-16.7 ps) and ``s1_raw[26]`` (-10.9 ps), and
``u_stream_in``'s ``gates`` and ``k[0]`` registers (about -6 ps). The block
was then routed globally in full (``ECO_GLOBAL_ROUTE=full``) and saved as
``6_0_eco_placed.odb``.

The first try ran the edits and detailed routing in one session, beside the
project's flat timing (12 GB) and a sign-off run (12 GB), and was killed
for memory at 29 GB. The edits and the routing now run in sessions of their
own (``ECO_ROUTE_APART=1``, ``make top-eco-hold-route``), and nothing
else was run beside the routing.

Detailed routing
----------------

``flow/isiro_attn/eco_droute.tcl`` loaded the globally routed database
alone at 8 threads. Pin access took 9 minutes. The first routing stopped
on ``DRT-1231`` (no access point) at ``u_stream_out/slot[1465]/SE``, a pin
of a net that the edits had not touched; the retry removed that net's
wires too. The retry then routed nearly every net again:

.. code-block:: text

   67,015 violations after iteration 0
   iteration 1 at 50%: 38,620 violations, 46.9 GB resident

The machine was shut down in iteration 1. At that rate the routing needed
about as long as the first detailed routing of run 20 (1 h 42 min), and
its memory was at the machine's 47 GB.

What follows
------------

The patch's parts that a full run can take before its one detailed routing
went into the top's flow for run 22: the supply strap trim as the grid is
built (``POST_PDN_TCL``) and the early port registers' clock chains in the
global route step (``grt_balance.tcl``, ``GRT_PORT_EARLY`` = 30). The
skew, split and hold edits stay in the ECO target, which is not part of
``make signoff``.
