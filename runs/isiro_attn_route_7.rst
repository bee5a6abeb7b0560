isiro_attn, run 11 repaired with cells
=======================================

This run adds cells to run 11's routed and SLVT-swapped top (variant
``eco``, ``isiro_attn_final_11``) and routes every signal net again, as the
flow variant ``ecor`` (``make top-eco-route``, commit 3a5b22d). It repeats
the routed repair trial of ``isiro_attn_route_6.rst`` with four changes:
useful skew ahead of the repairs, a split of the two gain-buffer nets that
the slew repair leaves, the flow's dont-use list, and a fresh global route
in place of the incremental one.

Edits
-----

The stage reads run 11's repaired database with its routed parasitics. The
resizer estimates the nets that it makes or changes from placement
(``est::set_parasitics_src placement``). The repair trial had no estimate
(EST-0027) and timed new nets without wires; ``estimate_parasitics`` before
``read_spef`` stopped ``repair_design`` with EST-0104.

In the flow's timing at SS the registers short of setup were mostly clocked
early (``doc/floorplan.rst``, Clocks). The skew step delayed 191 registers
with 112 BUFx4 and BUFx8 in 85 chains. Most registers were held to one or
two buffers by the hold slack at their data pins. (After this run the step's
messages became FLW-0812 to FLW-0819, and its buffers carry the flow
variant in their names, so that a second repair does not meet the first
one's names.)

.. code-block:: text

   [INFO FLW-0774] skew: round 0, 171 endpoints under 10 ps, 155 registers delayed, 110 limited by room, 14 without room
   [INFO FLW-0775] skew: after round 0, setup -55.3 ps, hold -29.5 ps
   [INFO FLW-0774] skew: round 1, 108 endpoints under 10 ps, 36 registers delayed, 83 limited by room, 70 without room
   [INFO FLW-0776] skew: 191 registers delayed by 112 buffers in 85 chains

``repair_design`` then fixed 92 slew misses with 94 buffers, but judged the
two gain-buffer nets of ``u_stream_in`` and ``u_bcast_drive`` by their
placement estimate, under which they do not miss. Their loads were sorted
along the column and split among three and five BUFx12f. Setup repair
(100 iterations) added 35 buffers and resized 238 cells, and hold repair at
a margin of 15 ps added 1,733 BUFx2, most of them on scan inputs.

=====================================  ==========  ==========  ==========
flow's timing, SS, routed parasitics   setup (ps)  TNS (ns)    hold (ps)
=====================================  ==========  ==========  ==========
run 11 after the SLVT swap             -72.4       -3.80       -29.5
after the skew step                    -55.3       -0.68       -32.9
after slew, setup and hold repair      -62.4       -0.69       +15.0
=====================================  ==========  ==========  ==========

The worst endpoint after the repairs is ``me_valid``, from ``rst_n``
through the core reset's assertion gate, a path that only the flow times.
The worst register paths are the register file's ``rows_out`` counters
(-51.9 ps), fed from ``me_ready`` with its 450 ps input delay and clocked
146 ps before the column's mean arrival, and the finisher's squaring and
centering registers (-25 ps and better).

Routing
-------

Every signal net lost its wires (155,780 nets), and global routing ran
afresh with the flow's settings: pin access in 11 minutes, no overflow.
Detailed routing then ran from scratch at 8 threads and ended clean after
22 iterations, in 2 h 1 min, with a peak of 47.8 GB (run 11: 19 iterations,
1 h 45 min, 47.2 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 70125.      (iteration 0; run 11: 67,165)
   [INFO DRT-0199]   Number of violations = 14603.      (iteration 1; run 11: 13,868)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1055680 um.
   Total number of vias = 1820715.
   [INFO DRT-0267] cpu time = 14:45:10, elapsed time = 02:01:17, memory = 42325.36 (MB), peak = 47758.46 (MB)

Fill, the final report and the GDS merge followed. The floorplan check
passes on the routed database (column 66.0%, SLVT 6.7%, 10,400 of 155,304
cells), and the scan shift simulation passes on all 16 chains.

Sign-off
--------

The full ``signoff`` run on the rerouted database (``isiro_attn_final_12``,
variant ``ecor``, 70 min) ends in SIGNOFF FAIL with 24 checks passed, among them DRC, LVS, routing, IR drop,
power, equivalence and the gate-level bench:

.. code-block:: text

   fail setup/func/SS: -0.049141 ns (at least 0), me_ready to u_reg_file/rows_out[15]$_DFF_P_/D; 38 of 50058 endpoints miss, by 0.4852 ns in all
   pass hold/func/FF: 0.004266 ns (at least 0), u_stream_in/g_chain[1].g_entry[1].g_half[1].half_data[68]$_DFF_P_/QN to ...half_data[100]$_DFF_P_/SI
   fail slew/func/SS: 5 pins over; worst u_stream_in/_13684_/A 0.3834 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.061817 ns (at most 0.05), u_stream_in/span[2]$_DFF_P_/CLK at 1.069, mean 1.007; 2 of 514 port registers over
   pass drop/VSS: 1.8667 % (at most 2), 13.1 mV at load_slew3050 (596.538, 149.85)
   SIGNOFF FAIL isiro_attn (not signed off): 24 passed; failed: clocks; open: mutants, size, slack, electrical

==================================  ==========================  ==========================
sign-off                            run 11, SLVT swap           repaired and rerouted
                                    (``isiro_attn_final_11``)   (``isiro_attn_final_12``)
==================================  ==========================  ==========================
setup SS / TT / FF (ps)             -72.9 / +101.9 / +186.4     -49.1 / +115.4 / +202.2
endpoints short of setup at SS      148 (3.73 ns)               38 (0.49 ns)
hold SS / TT / FF (ps)              -21.6 / -10.1 / -14.7       +15.1 / +8.7 / +4.3
shift setup at SS (ps)              +19.7                       +33.0
pins over the slew limit at SS      23 (419.0 ps)               5 (383.4 ps)
port registers past 50 ps           0                           2 (61.8 ps)
IR drop VDD / VSS                   1.94% / 2.14% (3 rows)      1.32% / 1.87% (4 rows)
power at TT                         192.12 mW                   192.39 mW
cell area                           22,785 um2                  23,030 um2
==================================  ==========================  ==========================

What is left:

- Setup at SS misses on 38 endpoints, the worst the register file's
  ``rows_out`` counters, fed from ``me_ready``. The input delay counts from
  the late arrival of the reference register (1,074.1 ps, 67 ps after the
  mean), the counters were given one skew buffer (950.7 ps), which the hold
  slack at their data pins (31 to 41 ps) kept from a second, and the hold
  repair put a BUFx2 (``hold17550``, 42.6 ps) after the first gate of
  ``me_ready``, on a branch that short paths share.
- Slew misses on ``u_stream_in/net1438``, a third BUFx24 gain-buffer net
  with 44 loads, which the flow's estimate had kept under the limit, and on
  ``u_bcast_drive/query_valid[1]/D``.
- The skew step delayed two port registers (``u_stream_in/span[2]`` and
  ``u_scheduler/unit_ptr[1]``) past the port skew limit of 50 ps after the
  mean clock arrival, because it did not count that limit. The step now
  keeps port registers within 45 ps at SS and moves those past it back by
  one chain buffer.
