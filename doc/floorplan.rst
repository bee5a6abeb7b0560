Floorplan and clocking
======================

The unit is a strip between the scratchpad to the north and the matrix engine
to the south. Sixteen tiles sit in one row, tiles 0 to 7 west of a center
column and tiles 8 to 15 east of it. The west tiles are mirrored about the y
axis (``MY``), so that every tile faces the column with its chain inputs and
result outputs. The column is the top's only placement region. A band of 30
rows along the south edge carries the clock, the resets, ``scan_en``,
``test_mode``, the scan chains and the APB bus from the west edge to the
column.

Sizes
-----

Widths are multiples of 1.728 um, the least common multiple of the placement
site (0.054 um) and the M5 and M7 pitches, and heights are whole rows of
0.27 um. Flip-flops are counted at the area of a scan flip-flop, because the
flow replaces them after synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - tile
     - 58.752 x 141.21 um (34 pitches, 523 rows)
     - 4,752 um2 of cells with scan flip-flops (34,026 cells, ``BIAS_DEPTH``
       16) at 57.9% of its core of 58.32 x 140.67 um; the width keeps the
       strip near 8:1
   * - center column
     - 231.552 um (134 pitches)
     - 19,959 um2 of top cells with scan flip-flops (18,349 um2 and 22,096
       flip-flops from the third synthesis) at 57.6% over the 149.58 um of
       rows beside the tiles
   * - channels
     - 18 of 1.728 um
     - one pitch; 16 carry chain wires, and the two at the strip's ends
       carry the tie nets of the outer tiles' result chain inputs
   * - south band
     - 8.1 um (30 rows)
     - about 130 east-west nets on every other M4 and M6 track
   * - strip
     - 1,203.174 x 150.12 um, 8.01:1
     - 16 x (58.752 + 1.728) + 231.552 + 2 x 1.728, plus the core insets
       and one site that aligns the east tiles to the tracks

The tiles start 8.448 um above the core's south edge, the first height above
the band that is a multiple of both the M4 and the M6 pitch, so that their
chain pins meet the top's tracks.

Tiles 0 and 15 take constants on their result chain inputs (131 pins each),
which face the strip's ends. One tie cell in the band at each end drives all
of them over one net that runs up the end channel. With a tie cell for each
pin and no end channel, those nets had no routing resource between the tile
and the core's edge, and gave 15,500 of the 22,214 global-route overflows of
the earlier floorplan. The top's cell area is far above the plan
(see the README), so the column is about four times the width first planned. The outline is set again when the top's
size changes, and it is frozen at RTL freeze.

Pins
----

The ``sp_`` pins lie on the north edge above the column, inside the middle
third of the strip. The ``me_`` pins lie on the south edge below the column.
APB, clocks, resets and scan lie on the west edge within the band, on every
other M4 and M6 track. A tile has its chain inputs and result outputs on its
west edge in its own orientation, its chain outputs and result inputs on its
east edge at the same heights, so that neighbours line up through the channel,
and its clock, reset and scan pins on its south edge.

Power
-----

The tile's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on its M6 straps. The top continues those M6 straps through the channels and
the column, lays M7 straps over the tiles that land on their M6 pins, and M8
and M9 meshes over the whole strip. The static IR-drop limit of 3% is shared
as 1.0% for the tile and 2.0% for the top, because the drops of the two levels
add.

The tile's drop is taken from its own M6 supply pins on its east and west
edges, where the top's M7 straps land, so it covers only the tile's rails and
straps. The top's drop is taken from the package bumps above the strip. The
bumps stand on every second M9 strap of each supply, 43.2 um apart, in four
rows 37.5 um apart (18.75 um from the north and south edges). At one such
strap a supply has bumps in the first and third rows, at its next one in the
second and fourth, and the other supply the other way round, so each row
alternates VDD and VSS bumps 40 to 46 um apart, and each supply has 56 bumps
over the strip. A bump is a 16 um pad, so it feeds its strap at three points
6 um apart. The rows follow the drop that the runs measured:

.. list-table::
   :header-rows: 1

   * - bump rows
     - bumps a supply
     - run 10, VDD / VSS
     - run 11, VDD / VSS
   * - two, 75 um apart
     - 28
     - 3.13% / 2.80%
     -
   * - three, 50 um apart
     - 42
     - 1.94% / 1.82%
     - 1.94% / 2.14%
   * - four, 37.5 um apart
     - 56
     -
     - 1.31% / 1.88%

The worst point of run 11 lies at the column's north edge, among the hold
chains of the scratchpad inputs (``runs/isiro_attn_route_5.rst``,
``runs/isiro_attn_route_6.rst``). ``scripts/power_sources.tcl`` writes
these points from the top's floorplan into ``signoff/isiro_attn.power.toml``
(``make power-sources``). The top's analysis draws each tile's own current at
its pins, so the two figures add as the limits assume.

Clocks
------

``clk`` enters on the west edge and runs along the band to the column and to
each tile's clock pin. ``apb_clk`` clocks only the APB side of the bridge. In
shift mode both clocks run at 10 ns and each domain has its own chains.

The tile's tree is built by the flow from its clock pin on the south edge,
with clock wires estimated on M5. The tile's registers are clocked 400 ps
after its pin at SS, with 71 ps of skew, and its timing views carry that
insertion. The views are written one corner a session, with no driver on any
input, since the top times its own drivers up to the tile's pins. The setup
and hold values of every input are then timed again with the 5% derates,
which OpenSTA's model writer sets aside, so that a check at a tile pin asks
of the top what flat timing asks of the same path (``flow/view_checks.tcl``). The scan chains take the flip-flops of one clock net in a row, so
that a chain link rarely joins two branches of the tree.

Every chain between neighbouring tiles, and every path between the column
and tiles 7 and 8, is timed from the tiles' internal clock. The top's tree
must therefore reach all 16 tile clock pins at one time T and the column's
registers, gated and free alike, at T plus the tile's insertion. It is built
as a trunk along the band from the west edge to the column, a balanced tree
from the column to the 16 tile pins along the band, and a tree of the column's
own, behind a delay that stands for the tile's insertion. The flow's stock
tree builder does not give this structure (``runs/isiro_attn_route_1.rst``).

The tiles' tree is built by the flow's tree hook, not by the tree builder.
Given the 16 tile pins as a clock of its own in runs 8 and 9, the tree
builder split their net and drove tiles 8 to 15 from a copy of its root with
no input. The hook builds a binary tree in one dimension instead: its root
at the middle of the column, and below it a BUFx12f at the middle of each
half, quarter and pair of tiles, two repeaters on each of the 359 um branches
from the root to the halves, and one pair buffer for every two tile pins. The
tile pins stand one tile pitch (60.48 um) apart at the middle of each tile's
south edge, so every path from the root to a pin has the same buffers, wire
lengths and loads. The tree lies in the band, six rows above the trunk, and
stays unconnected while the tree builder builds the column's tree, which
therefore neither sees nor changes it. On run 9's placement the 16 pins were
reached within 3.3 ps of each other at SS after placement (701.1 to 704.4 ps
from ``clk``). After the trees are built, the hook stops with FLW-0777 if any
cell input is left without a net, and with FLW-0769 unless all 16 tile pins
are clocked.

The column delay is then a chain of BUFx8 on the side that is early. What a
buffer adds depends on what it drives: one buffer ahead of the column's
tree added 384 ps in run 8 and 89 ps on run 9's placement. So one buffer goes
in first, and further ones at the delay that it took, leaving less than half
a buffer's delay.

The tree builder balances each clock gate's own tree against the free
registers only roughly. In run 8 the row finisher's registers behind
``gclk[8]`` and its nested gates were clocked about 100 ps before the column's
median at SS, and hold repair left -114 ps on paths that were also short of
setup. Once the tree is built, every gate whose registers are early by more
than half a buffer delay gets a chain of buffers ahead of its clock pin,
outermost gates first, which brings its registers to the column's upper
quartile. Late groups are left as they are, and the upper quartile rather
than the median keeps them within the port skew limit of the mean.

Balancing moves a gate's registers later, and with them the paths that they
launch. In run 9 the finisher's ``norm_mean`` registers, behind ``gclk[8]``
and its six delay buffers, launched into the normalizers' first adder stage
62 ps after its registers were clocked, and missed setup by 118.5 ps at SS.
So for every delayed gate whose registers launch a path short of setup, the
hook compares the worst setup slack of the paths that they launch and of the
paths that they capture, and takes buffers off the gate's chain until the
two are even or the chain is gone.

On the routed top the worst setup paths still end at registers that are
clocked early. ``u_scheduler/unit_ptr[3]`` is clocked 142 ps before the
column's mean arrival, from which the input delay of ``sp_valid`` counts, and
the finisher's centering registers are clocked up to 134 ps before the gated
branch that launches ``norm_mean``. The repair stage on the routed database
(``make top-eco-route``) therefore delays the clock of each register short of
setup by a chain of BUFx4 ahead of its clock pin, of about 20 ps a buffer at
SS. A register is delayed by what its setup needs, but by no more than the
paths that it launches can give up while keeping 15 ps, nor more than its
data pin's hold slack less 10 ps, and by four buffers at most. Registers on
one leaf net that take the same number of buffers share a chain. Hold paths
from the scan input and the scan enable are left to the hold repair that
follows, since their setup slack is large. Registers at the stream and bus
ports are also held within 45 ps after the mean arrival at SS, inside the
port skew limit of 50 ps, and a port register already past it moves back
by one chain buffer.

Tile budgets
------------

A chain signal leaves one tile from a register and enters the next tile's
input register across a channel of 1.728 um. The cycle is split evenly: 30 ps
of uncertainty, and 450 ps for the launching tile's clock-to-output path and
the wire, leave 1,000 - 30 - 450 = 520 ps for the receiving side, and the same
split holds in the other direction. Each chain input and output of the tile
therefore has an external delay of 520 ps. The synchronized reset reaches the
farthest tile within 600 ps, and the scan ports have 40% of the period.
