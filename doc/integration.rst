Chip integration
================

Isiro-ATTN is delivered as the hardened top ``isiro_attn``, a strip of
1,203.174 x 150.12 um that holds the 16 placements of the hardened tile
``attn_tile``. The strip is placed between the activation scratchpad to the
north and the matrix engine to the south, with the ``sp_`` pins on its north
edge, the ``me_`` pins on its south edge and the APB bus, clocks, resets and
scan on its west edge (:doc:`Floorplan and clocking <floorplan>`).

Views
-----

The Makefile builds the following views, and the constraints are kept in
``constraints/``. The top's files are those of its
final flow variant, ``ecoh`` unless ``TOP_VARIANT`` names another, in which case
the variant's own stage writes its netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - target
     - file
   * - GDS
     - ``attn_tile``
     - ``tile-finish``
     - ``build/attn_tile/results/asap7/attn_tile/base/6_final.gds``
   * - LEF (abstract)
     - ``attn_tile``
     - ``tile-abstract``
     - ``build/attn_tile/results/asap7/attn_tile/base/attn_tile.lef``
   * - Liberty, SS, TT and FF
     - ``attn_tile``
     - ``tile-abstract``
     - ``attn_tile_slow.lib``, ``attn_tile_typical.lib`` and
       ``attn_tile_fast.lib`` beside the LEF
   * - netlist, SPEF
     - ``attn_tile``
     - ``tile-finish``
     - ``6_final.v``, ``6_final.spef`` beside the GDS
   * - GDS, with the tile merged
     - ``isiro_attn``
     - ``top-gds``
     - ``build/isiro_attn/results/asap7/isiro_attn/ecoh/6_final.gds``
   * - netlist, SPEF
     - ``isiro_attn``
     - ``top-eco-hold``
     - ``6_final.v``, ``6_final.spef`` beside the GDS
   * - LEF (abstract)
     - ``isiro_attn``
     - ``top-abstract``
     - ``isiro_attn.lef`` beside the GDS
   * - Liberty, SS, TT and FF
     - ``isiro_attn``
     - ``top-abstract``
     - ``isiro_attn_slow.lib``, ``isiro_attn_typical.lib`` and
       ``isiro_attn_fast.lib`` beside the GDS
   * - SDC, functional and shift mode
     - both
     -
     - ``constraints/attn_tile_func.sdc``, ``constraints/attn_tile_shift.sdc``,
       ``constraints/isiro_attn_func.sdc``, ``constraints/isiro_attn_shift.sdc``

The top's LEF and Liberty views are built from its final database, with the
routed tile's Liberty on the tile instances. The constraints place every
port delay at the mean clock arrival at the level's registers, which they
compute when they are read (in OpenROAD or OpenSTA, with the sign-off tool's
``sdc.tcl``). The port budgets are those of the top ports table in
:doc:`Interfaces <interface>`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``clk``
     - 1.0 ns in functional mode, 10 ns in shift mode
   * - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``, ``apb_rst_n``
     - asserted asynchronously, each alone or both together
   * - ``scan_en``, ``test_mode``
     - 0 in functional mode, 1 in shift mode

``clk`` must run for every APB access to complete, also while ``rst_n`` is
asserted, because the core side of the bridge answers every access. Each
reset is released through a synchronizer in its own clock, so its release
needs no timing against either clock. While ``test_mode`` is 1 the reset pins
bypass the synchronizers and act directly. The bias tables are not reset, so
software must write every entry of both tables after power-up and before the
first ``START``.

Supply
------

The top's static IR drop is analysed with each supply fed at 56 package bumps
above the strip, against the top's share of the limit (Power in
:doc:`Floorplan and clocking <floorplan>`). The specification gives no bump
plan, so the figures below hold only if the package, or the chip's grid above
the strip, feeds the top's M9 straps at the same points.

The bumps stand on every second M9 strap of each supply, 43.2 um apart, in
four rows 37.5 um apart. Positions are measured from the strip's south-west
corner, and ``k`` is 0 to 13.

.. list-table::
   :header-rows: 1

   * - supply
     - bump x (um)
     - rows y (um)
   * - VDD
     - ``7.416 + 86.4 k``
     - 18.765 and 93.825
   * - VDD
     - ``50.616 + 86.4 k``
     - 56.295 and 131.355
   * - VSS
     - ``4.216 + 86.4 k``
     - 56.295 and 131.355
   * - VSS
     - ``47.416 + 86.4 k``
     - 18.765 and 93.825

Each row thus alternates VDD and VSS bumps 40 to 46 um apart. A bump is a
16 um pad and feeds its strap at three points, at ``y - 6``, ``y`` and
``y + 6`` um. ``make power-sources`` writes these points from the top's
floorplan into ``signoff/isiro_attn.power.toml``, which the sign-off reads.

On this feed the sign-off of ``isiro_attn_final_17`` read 1.26% on VDD and
1.48% on VSS. With two rows of bumps the drop reached 3.13%, above the top's
share, so a feed with fewer or sparser bumps must be analysed again with its
own points.
