isiro_attn, placement with end channels, and first clock trees
==============================================================

Global-route overflow
---------------------

The overflow of ``isiro_attn_place_3.rst`` was read from the congestion
report of a global route of its placed database (M2 to M7, adjustment 0.25):

.. code-block:: text

   M2   1191909   507959   42.62%   6 / 0 / 13503
   M3   1589506   566498   35.64%   0 / 7 / 7362
   Total                            14 / 11 / 22214
   violations by x: 0-50 um 7235, 50-100 um 672, 1100-1150 um 847,
   1150-1200 um 6829, column none
   net328: u_tile_15/rs_in_data[98] u_tile_15_329/L
   net20:  u_tile_0/rs_in_data[103] u_tile_0_21/L

Every congested cell lay at one of the strip's ends, and the nets were the
tie nets of tiles 0 and 15. Their result chain inputs face the strip's ends,
where the tiles stood 0.216 um from the core's edge, and synthesis gave each
of the 131 pins its own tie cell, which placement left in the band. The
column itself had no overflow. The tiles now stand one channel (1.728 um) in
from each end, and one tie cell in the band drives all the constant inputs
of its tile over one net (``flow/isiro_attn/floorplan.tcl`` and
``global_place.tcl``). The strip is 1,203.174 um wide (8.01:1).

Placement (run 4)
-----------------

Synthesis of the RTL with registered unit resets (commit 2cd9cdd) gave
137,482 cells. The fan-out trees built before placement now cover only the
175 nets of more than 64 loads (1,074 buffers).

.. code-block:: text

   [INFO FLW-0741] u_tile_0: result chain inputs on 1 tie nets, 130 tie cells removed
   [INFO FLW-0761] u_tile_0: tie u_tile_0_17 for 132 pins placed at the west end
   summary: setup_wns_ps             -344.8
   summary: hold_wns_ps              -63.6
   summary: cells                    134377
   summary: utilization_pct          61.0
   summary: grt_overflow             0

.. list-table::
   :header-rows: 1

   * - figure
     - run 3c
     - run 4
   * - global-route overflow
     - 20,849
     - 0
   * - column utilization
     - 62.9%
     - 61.0%
   * - setup WNS, ideal clocks
     - -81.6 ps
     - -344.8 ps
   * - SLVT share
     - 2.9%
     - 2.8%

The setup figure is not comparable with run 3c. This run read the routed
tile's views, which carry the tile's clock insertion (418 ps at SS) in every
arc, while the top's own registers still had ideal clocks, so every path out
of a tile looked 418 ps late. The flow's placement repair spent 16 minutes on
those paths. Until the top's tree is built, its placement should see the
tile's clock pins that much earlier than its registers.

This reading was wrong. With ideal clocks OpenSTA already moves a macro's
clock pin earlier by the view's clock tree path (``macro clock tree delay``
in its reports). The paths out of the tiles were timed as the designed tree
will clock them, and the -344.8 ps had other causes, which were not read
(``isiro_attn_route_2.rst``).

``scripts/check_floorplan.py isiro_attn`` failed one check: 13 cells of the
register bridge stood in the band, 35 to 85 um west of the column. The band's
clean-up after global placement had moved them into the column, and the
placement improvement that follows legalization pulled them back toward the
APB pins, since it ignores soft blockages. A hook after detailed placement
now moves them back (``flow/isiro_attn/detail_place.tcl``). Run on this
database, it moved 13 cells and the check passed.

Clock tree trials
-----------------

The tree builder was run on this database without repair, in three ways,
and timed with placement parasitics after the SDC was read again:

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS
     - hold WNS
   * - default (tiles' insertion delay counted)
     - -480.4 ps
     - -218.0 ps
   * - ``-balance_levels``
     - -480.4 ps
     - -218.0 ps
   * - ``-no_insertion_delay``
     - -530.2 ps
     - -501.9 ps

With the insertion delay counted, the builder put a chain of 36 ``BUFx8``
(860 ps) ahead of the registers' tree, so that the column's registers are
clocked at about 1.44 ns and the tiles' pins early by their own insertion.
The worst setup path of that tree ran from the core reset synchronizer to
``u_tile_15/rst_n`` over an unbuffered 538 ps wire; the other failing paths
were not yet read. The flow's own tree with its repair, run before these
trials, began at -335 ps on paths inside the column (``u_stream_out/me_data``,
``u_bcast_drive/value_data``, the finisher's centring adders) and reached
only -313 ps after 270 iterations, and was stopped.

The top's first pass to GDS therefore builds the default tree and routes
without repair after placement, so that the tree can be read before any
repair is spent on it.
