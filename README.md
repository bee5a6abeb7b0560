# Isiro-ATTN

Isiro-ATTN is the jagged pointwise-attention unit of a generative-recommendation
training accelerator. It takes packed user-action sequences from the activation
scratchpad, scores every query against the keys of its own sequence with a fused
BF16 dot product, adds position and log-time biases, applies a piecewise-linear
SiLU, accumulates score times value in FP32, layer-normalizes and gates each
row, and sends BF16 rows to the matrix engine. It is built in ASAP7 for a
1.0 GHz core clock as two levels: the tile `attn_tile`, hardened once and
placed 16 times in one row, and the top `isiro_attn`, which holds the streams,
the scheduler, the register bus and the row finisher in a center column.

![attn_tile routed](runs/attn_tile_final.png)

The picture is the routed tile at its outline of 58.752 x 141.21 um (run
`attn_tile_route_3`), coloured by unit.

The tile `attn_tile` is **signed off**: `signoff run` gives SIGNOFF PASS on
run `attn_tile_route_3` (commit c3bdb81), and again, with the same figures, on
its rebuild `attn_tile_route_4` (commit 49bc678), on `attn_tile_route_5`,
built by `make signoff` from a clean checkout (commit 02092d2), and on
`attn_tile_route_6`, built the same way from commit 4be1cb8, and on
`attn_tile_route_7`, from a clean checkout of commit d0dd23b (run 16). The top
`isiro_attn` is **not signed off**. Its best full `signoff` run is
`isiro_attn_final_12`, on run 11 repaired with 3,118 added cells and routed
again from scratch by `make top-eco-route` (variant `ecor`, commit
3a5b22d). It ends in SIGNOFF FAIL with 24 checks passed, DRC, LVS, IR drop
and hold among them. It fails the port skew limit on 2 of 514 port
registers (61.8 ps against 50 ps), and open in `signoff/pending` are setup
(-49.1 ps at SS on 38 endpoints), slew on 5 pins, the size limit and the
mutants. That database was lost with the machine it was built on, and the
RTL has changed since in one register (commit 037445b). Run 13, the top
rebuilt by `make signoff` from a clean checkout as far as the SLVT swap
(variant `eco`), was routed without violations. Its sign-off reads -59.7
ps of setup at SS (run 11 at the same stage: -72.9 ps), misses hold by
up to 80.3 ps on scan links that the routed repair takes up, and misses
slew on 20 pins, clock slew on one pin and the VSS drop limit (2.50%)
(`runs/make_signoff_1.rst`). Run 14 took run 13's database through the
routed repair with fixes for the last two (commits 0f236be to d3ef2a6,
`runs/make_signoff_2.rst`); its detailed routing was in its third
iteration when its working session ended, and the build folder did not
survive, so it has no sign-off. Run 15 (`runs/make_signoff_3.rst`)
rebuilt both levels from a clean checkout of commit 4be1cb8 as far as the
top's tree step, with the same figures as run 13, and tried the new
global route step of commit 5c83302 on the top. Run 16
(`runs/make_signoff_4.rst`) rebuilt both levels again with the top's
first stages on the placed tile's views (the tile gave SIGNOFF PASS again,
`attn_tile_route_7`) and took the top to global route. It traced the gap
between the flow's clock estimates and the routed tree to the platform's
per-layer capacitance, which puts M5 at 0.172 fF/um where the routed tile
extracts 0.106. The top's flow now estimates wires with values fitted to
the routed tile (`flow/isiro_attn/layer_rc.tcl`). From the same placement
that took the top after its tree from -44.9 to -21.5 ps, and at global
route from -103.9 to -56.9 ps of setup and from -39.9 to -15.9 ps of
hold, and the global route step's repairs then left -36.4 ps of setup, in
the row finisher's centering adders, and +7.2 ps of hold. Run 17
(`runs/make_signoff_5.rst`) routed that database without violations and
swapped it to SLVT (variant `rc16e`, stages run by hand with the
scripts of commits baeeada and fdb2cab, not by `make signoff`). Its sign-off
(`isiro_attn_final_17`) meets slew, clock slew and the VSS drop limit,
which run 13 missed, and reads -49.1 ps of setup at SS on 55 endpoints
and -19.3 ps of hold on 5 scan links. Its DRC, which had not ended
in that session, was run alone in the next (`--only drc`, commit
4e5e935): 0 violations on the 388 windows that the deck samples, and
no wire or cell differs between GDS and database. Run 18
(`runs/make_signoff_6.rst`) patched that database with useful skew and
hold buffers and routed only the changed nets (`make top-eco-hold`,
variant `rc17h`). The flow's timing read -7.7 ps of setup in the core
clock's group and +3.0 ps of hold, and the router ended without
violations, but none of the 119 new cells' nets had wires (199 nets in
all), so its sign-off was stopped at its parasitics check and the patch
has no sign-off figures. Repair stages now end with a check that every
signal net has wires (`flow/isiro_attn/route_check.tcl`, commit 97484b9),
and the patch routes the whole block globally after its edits (commit
793eed5), which run 19 had not finished routing when the session closed.

## Targets and results

Tile figures come from the sign-off run of `attn_tile_route_3` (flow of
commit 6d3f054, RTL and views as committed in c3bdb81), repeated exactly by
`attn_tile_route_4`. Top figures come from run 11: run 9's placement (flow
of commit f602b75 on the RTL of the freeze) taken through the tree step with
hold chains (commit 0adf9d5), routed, repaired in place by the SLVT swap
(commit 05b5846), then repaired with cells and routed again (commit
3a5b22d). The flow's own figures after the tree and at global route are run
11's, and the sign-off figures are those of `isiro_attn_final_12` on the
rerouted database (`runs/isiro_attn_route_7.rst`), with run 11's before the
reroute (`isiro_attn_final_11`, `runs/isiro_attn_route_6.rst`). Run 10's
figures are in `runs/isiro_attn_route_5.rst`, run 9's in
`runs/isiro_attn_route_4.rst`.
Bench, coverage and mutant figures of the top come from CI and from the same
sign-off run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | tile routed: +12.0 ps | `attn_tile_route_3`, `attn_tile_route_4` |
| | | top placed, ideal clocks: -27.4 ps (open) | `isiro_attn_place_9` |
| | | top after its tree, repair and hold chains: -56.5 ps (open) | `isiro_attn_cts_11` |
| | | top routed, sign-off after the SLVT swap: -72.9 ps at SS on 148 endpoints | `isiro_attn_final_11` |
| | | top repaired and routed again, sign-off: -49.1 ps at SS on 38 endpoints, `me_ready` into the register file's `rows_out` counters (open); +115.4 ps at TT, +202.2 ps at FF | `isiro_attn_final_12` |
| | | flat, both levels: -18.8 ps at SS, row finisher (open) | `make flat-timing` on `isiro_attn_final_12` |
| | | run 17 flat, both levels: -64.5 ps at SS on sign-off's worst path, with its port delays from the mean of both levels' registers (open) | `make flat-timing` on `isiro_attn_final_17` |
| | | run 13 (`make signoff`, RTL of commit 037445b): placed -55.1 ps, after its tree -44.9 ps; routed and swapped to SLVT, sign-off -59.7 ps at SS on 96 endpoints, +123.9 ps at TT, +215.3 ps at FF (open) | `isiro_attn_place_13`, `isiro_attn_cts_13`, `isiro_attn_final_13` |
| | | run 16, the wire model fitted to the routed tile: after its tree -21.5 ps, at global route -56.9 ps before the step's repairs and -36.4 ps after them (open, not routed) | `isiro_attn_cts_rc16`, `isiro_attn_grt_rc16` |
| | | run 17, that database routed and swapped to SLVT, sign-off: -49.1 ps at SS on 55 endpoints, `sp_valid` into `u_stream_in/span[13]` (open); +117.7 ps at TT, +209.0 ps at FF | `isiro_attn_final_17` |
| hold at FF, 8 ps | met | tile routed: +3.8 ps | `attn_tile_route_3` |
| | | top after its tree, repair and hold chains: +0.2 ps | `isiro_attn_cts_11` |
| | | top routed, sign-off after the SLVT swap: -14.7 ps at FF, -21.6 ps at SS | `isiro_attn_final_11` |
| | | top repaired and routed again, sign-off: +4.3 ps at FF, +8.7 ps at TT, +15.1 ps at SS | `isiro_attn_final_12` |
| | | flat, both levels: +3.1 ps at FF | `make flat-timing` on `isiro_attn_final_12` |
| | | run 17 flat: -14.9 ps at FF in both modes, as sign-off (open) | `make flat-timing` on `isiro_attn_final_17` |
| | | run 13, routed and swapped to SLVT, before the routed repair: -80.3 ps at SS, -50.6 ps at FF, scan links in `u_stream_in` (open) | `isiro_attn_final_13` |
| | | run 17: -19.3 ps at SS, -17.2 ps at TT, -14.9 ps at FF on 5, 4 and 13 scan links in `u_stream_in` (open) | `isiro_attn_final_17` |
| shift mode, 100 MHz | met | tile routed: setup +5.56 ns, hold +3.8 ps; top repaired and routed again: setup +33.0 ps at SS (flat: +33.0 ps), hold as in functional mode; all 24 chains shift on the routed databases, run 17's too; run 17 shift setup +123.3 ps flat | `attn_tile_route_3`, `isiro_attn_final_12`, `isiro_attn_final_17`, `make scan-sim` |
| throughput, every tile busy | 16 query-key pairs per 8 cycles | 16.00 (`busy_pairs_per_8_cycles`), 19,600 cycles | top bench, `+test=workload` |
| tile size | about 28,000 cells | 34,174 cells after synthesis (`BIAS_DEPTH` = 16), 41,098 placed | `attn_tile_route_3`, `attn_tile_route_5` |
| top size | about 17,000 cells | 137,609 cells after synthesis (open) | `isiro_attn_final_12` |
| SLVT share | at most 25% per level | tile 0.1%, top 2.7% placed and 6.7% after the repairs; run 17 after its swap 5.9% (8,920 of 150,573 cells) | `scripts/check_floorplan.py` on `attn_tile_route_3`, run 9's placement, `isiro_attn_final_12` and `isiro_attn_final_17` |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 of 30 and 17 of 20; top 25 of 30 (open) and 14 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | tile 98.8% and 98.8%, top 100% and 100% | `signoff --only coverage` |
| starting utilization | 58% | tile 57.9%, column 57.6% | `attn_tile_synth_2`, `isiro_attn_synth_3` |
| utilization after placement | | tile 66.4%, column 60.1% placed and 66.0% routed; run 17 column 64.7% routed | `attn_tile_route_3`, `isiro_attn_place_9`, `isiro_attn_final_12`, `isiro_attn_final_17` |
| routing | clean | tile: 0 router and 0 DRC violations; top: 0 router violations, DRC clean, LVS clean; run 17: 0 router violations in 30 iterations, LVS clean, DRC clean (0 violations on 388 windows, `--only drc` in run 18's session) | `attn_tile_route_3`, `isiro_attn_final_12`, `isiro_attn_final_17` |
| outline | strip of about 8:1 | 1,203.174 x 150.12 um, 8.01:1; die 180,620 um2, core 179,906 um2 | `isiro_attn_final_12` |
| channels between tiles | at most 10 um | 1.728 um | floorplan |
| routing layers | tile M1-M6, top M1-M7 | set in the flow, held by the floorplan check | floorplan |
| static IR drop | 3% in all (tile 1.0%, top 2.0%) | tile 0.188% from its pins; top 1.32% on VDD and 1.87% on VSS from 56 bumps a supply in four rows; run 17, with the band's top row kept free: 1.26% on VDD and 1.48% on VSS (run 13: 2.50% on VSS) | `attn_tile_route_3`, `isiro_attn_final_12`, `isiro_attn_final_17` |
| power | | tile 10.51 mW at TT on its workload; top 192.39 mW at TT on its workload (16 tiles at 10.51 mW each and 24.23 mW of the top's own cells) | `attn_tile_route_3`, `isiro_attn_final_12` |
| port skew | registers at ports within 50 ps of the mean clock arrival | top: 2 of 514 port registers over, 61.8 ps at SS (open) | `isiro_attn_final_12` |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool that
judges every level), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA,
KLayout and Python 3 (standard library only for the model).

    make test           # what CI runs (.ci/run)

`make test` checks the model (`model/check_finisher.py`,
`model/check_gate_depth.py`, and that `model/gen_cases.py` reproduces
`tests/cases` exactly), runs the four-state reset simulation of the top in
Icarus (`scripts/reset_sim.sh`), runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes the tile through
placement with `scripts/check_floorplan.py`, writes its views and
synthesizes the top, and runs `signoff run --early` on the placed tile and
the synthesized top.

The flow is run by stage, each from the database of the one before:

    make tile-synth tile-floorplan tile-place tile-cts tile-route tile-finish tile-abstract
    make tile-views-early top-synth top-floorplan top-place
    make top-cts top-route top-finish top-eco top-gds

The top's synthesis, floorplan and placement run on views of the placed
tile (`tile-views-early`, variant `early`), whose LEF is the routed tile's
own, since the tile's outline, pins and supply straps are fixed at its
floorplan. `top-cts` checks that the two LEF files are the same
(`scripts/same_lef.py`) and reads the routed tile's Liberty from there on.
`top-route` repairs the top on global-route parasitics before detailed
routing (`flow/isiro_attn/grt_balance.tcl`), and `top-eco` swaps LVT cells
on paths short of setup to SLVT on the routed top in place, as the
variant `eco`, which is the database that sign-off judges (`-D
variant=base` for the one before). `top-eco-edit` and `top-eco-route`
(variant `ecor`) add cells to that copy and route every net again, and
`top-eco-patch` patches `ecor` with incremental routing (`ecop`); neither
is part of `make signoff` any more.

A stage runs again only when the content of its inputs, its command or a
stage before it has changed (`scripts/stage.py`, with a digest of each
stage in `build/stamps`). The repair stages' scripts are inputs of those
stages alone. The top's GDS is merged by `make top-gds` for the variant
that sign-off judges (`TOP_VARIANT`, `eco` by default) and for no other.

`make signoff` runs all of these from a clean checkout, and takes up where
an earlier run in the same `build/` stopped. The top's first three stages
run beside the tile's tree and routing, the tile's `signoff run` beside
the top's later stages, and then come the top's `signoff run` and the
project's own checks, which are also targets of their own:

| target | check |
| --- | --- |
| `flat-timing` | setup at SS and hold at FF in both modes, in OpenSTA on both levels' final netlists and one SPEF in which every net across a tile edge is joined from its pieces (`scripts/flat_spef.py`, `scripts/flat_timing.tcl`) |
| `scan-sim` | a pattern shifted through every scan chain of both levels (`scripts/scan_sim.py`) |
| `reset-sim` | no control output unknown after reset, in Icarus (`scripts/reset_sim.sh`) |
| `check-floorplan` | utilization, SLVT share, pin sides, tile orientation, channels, outline ratio, chains and routing layers (`scripts/check_floorplan.py`) |

Each of them was seen to fail on a bad input: flat timing on a missing
netlist and on a SPEF with one boundary net taken out, the scan simulation
on a cut chain, the reset simulation on a stream output left without reset,
and the floorplan check on logic left in the band and on a tile with 34%
SLVT cells. So were the two checks inside the chain: `scripts/same_lef.py`
(the routed tile's LEF against the placed tile's, in `top-cts`) on a
changed pin line, on an obstruction outside the other file's and on a
missing file, and `scripts/fit_layer_rc.py` (the top's wire model, from
the routed tile's extraction) on a SPEF cut short, on nets missing from
either input and on an empty length table.

`build/` should be a link to a folder under `/var/cache`, so that clean runs
begin empty. The tile runs at 6 threads and the top at 8 (`TILE_CORES`,
`TOP_CORES`), so that a run repeats exactly.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interfaces and register map, top schedule, row finisher, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model, table generator and vector generator |
| `tb/` | self-checking testbenches of the top and the tile |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | the project's own checks: floorplan, flat timing, scan shift, reset, and the feed points of the supply |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and records |

## Status

Closed:

- Specification, interfaces, register map and design review (`doc/`).
- RTL of both levels at full size, the reference model and both
  testbenches. Every bench run passes on the RTL. The tile's coverage and
  mutants meet their bars, and the top's coverage is 100% of lines and
  branches. The four-state reset simulation finds no unknown control output.
- The tile, signed off (`attn_tile_route_3`, rebuilt as `attn_tile_route_4`
  with the same figures): timing at SS and FF in both modes, clocks, DRC,
  LVS against the database, equivalence, the gate-level bench, power and IR
  drop. Its timing views for the top are written from the routed database,
  one corner a session.
- The top's floorplan and placement: the floorplan check passes on run 9's
  placement (column 60.1%, SLVT 2.7%, no logic outside the column, 16
  chains) and on run 11's repaired database (column 65.3%, SLVT 6.7%),
  placement without global-route overflow.
- The top's clock tree as the floorplan describes it: a trunk along the band,
  the tiles on a tree of their own and the column behind them by the tile's
  insertion. Since run 10 the tree hook builds the tiles' tree itself, a
  binary tree in one dimension about the middle of the column, which reaches
  the 16 tile pins within 3.3 ps of each other (701.1 to 704.4 ps at SS
  after placement), and stops unless every tile pin is clocked and every
  cell input has a net. Each column clock gate whose registers are early
  gets a delay chain ahead of it (since run 9), and gives buffers back where
  its registers launch paths short of setup (since run 10)
  (`runs/isiro_attn_route_5.rst`). Since run 11 chains of BUFx2 close the
  hold misses that repair after the tree leaves (`hold_fix.tcl`): the
  scratchpad inputs, at -95.9 ps in run 10's sign-off, no longer miss.
- The scan shift simulation passes on all 8 chains of the routed tile and
  all 16 of the rerouted top, and fails on a cut chain.
- The top to GDS: runs 8 to 11 routed in detail without violations (run
  11: 19 iterations, 1 h 45 min, 47.2 GB at 8 threads), the tile GDS
  merged, and a full `signoff` run on each. Run 11 is then repaired on its
  routed database by `make top-eco`, which swaps 4,570 LVT cells on paths
  short of setup to SLVT in place, with no change to placement or wires
  (`flow/isiro_attn/vt_swap.tcl`): setup at SS from -108.3 to -72.4 ps and
  total negative slack from -20.5 to -3.8 ns in the flow's timing. On the
  repaired database (`isiro_attn_final_11`, 63 min) 24 checks pass, among
  them DRC, LVS against the database, routing, clocks, equivalence with the
  synthesized netlist and with the RTL, the gate-level bench with its
  latency check, crossings and power (`runs/isiro_attn_route_6.rst`).
- Cells added on the routed top (`make top-eco-route`, variant `ecor`,
  `runs/isiro_attn_route_7.rst`): useful skew on 191 registers clocked
  early (`flow/isiro_attn/skew.tcl`), slew repair with the gain-buffer nets
  split, setup repair and hold repair at a margin of 15 ps, 3,118 cells in
  all; then every signal net routed again, clean in 22 iterations and 2 h 1
  min. Sign-off on it (`isiro_attn_final_12`): hold met at every corner
  (+15.1 ps at SS, +4.3 ps at FF), setup from -72.9 to -49.1 ps at SS and
  from 148 to 38 endpoints, slew misses from 23 pins to 5, with DRC, LVS,
  routing, IR drop and 20 other checks passed.
- IR drop of the top from 56 bumps a supply in four rows 37.5 um apart
  (`scripts/power_sources.tcl`, `doc/floorplan.rst`): 1.32% on VDD and
  1.87% on VSS in the full run on the rerouted database. Three rows had read
  2.14% on VSS at the column's north edge (`isiro_attn_final_11`).
- Flat timing across both levels runs on one SPEF in which every net across
  a tile edge is joined from its pieces, and fails on a missing one. On the
  rerouted top it reads setup -18.8 ps at SS in functional mode (the row
  finisher) and +33.0 ps in shift mode, and hold +3.1 ps at FF in both. Shift mode holds scan enable at the scan
  flops rather than at the port, where it also held every clock gate's SE
  and left the gated registers untimed.
- `make signoff` from a clean checkout (run 13, commit 02092d2,
  `runs/make_signoff_1.rst`): the tile in 48 minutes and its sign-off in 8,
  SIGNOFF PASS with the figures of `attn_tile_route_3` to the last digit;
  the top synthesized, placed, given its tree, routed without violations
  (22 iterations, 1 h 40 min, 46.9 GB) and swapped to SLVT in place in 4 h
  31 min. Each stage keeps a digest of its inputs, so a stopped run
  resumes at the first stage whose inputs changed.
- RTL freeze at commit 902e251, with the outlines of both levels
  (`doc/spec.rst`). One change since, with its report: the register file
  counts a sent row a cycle after its last beat (commit 037445b), after
  the worst setup paths of `isiro_attn_final_12` ran from `me_ready` into
  its `ROWS_OUT` counter.

Open:

- The top's setup at SS on the rerouted database (`isiro_attn_final_12`):
  -49.1 ps on 38 endpoints, 0.49 ns in all (TT +115.4 ps, FF +202.2 ps;
  flat -18.8 ps in the row finisher). The worst paths run from `me_ready` into the
  register file's `rows_out` counters. Their input delay counts from a
  reference register clocked at 1,074.1 ps (its late arrival), the counters
  are clocked at 950.7 ps after one skew buffer, and a hold buffer that the
  repair put after the first gate of `me_ready`, on a branch that short
  paths share, takes 42.6 ps. Commit 037445b counts a sent row a cycle
  later, which takes `me_ready` off these paths (+408 ps on the counters
  in run 13's placement), and leaves the row finisher's FP32 adders as the
  worst paths.
- Slew on 5 pins at SS (383.4 ps) in `isiro_attn_final_12`: a third
  BUFx24 gain-buffer net in `u_stream_in` with 44 loads, which the flow's
  estimate kept under the limit, and `u_bcast_drive/query_valid[1]/D`.
  Run 17, repaired on global-route parasitics, meets slew on every pin.
- Port skew: the useful skew of `isiro_attn_final_12` delayed
  `u_stream_in/span[2]` and `u_scheduler/unit_ptr[1]` to 61.8 and 50.3 ps
  after the mean clock arrival (SS and TT), against 50 ps. The skew step
  now keeps port registers within 45 ps at SS and moves those past it back
  by one chain buffer. Runs 13 and 17, without the skew step, meet the
  limit.
- Run 17 (`isiro_attn_final_17`, `runs/make_signoff_5.rst`), the top
  routed on the fitted wire model and swapped to SLVT: setup -49.1 ps at
  SS on 55 endpoints, worst `sp_valid` into `u_stream_in/span[13]` through
  two hold buffers of the global route step and a 47-load OR2x4, and hold
  -19.3 ps at SS and -14.9 ps at FF on scan links inside `u_stream_in`.
  The capturing clock gate of those links is clocked 82.8 ps later at SS
  than the global route estimate said, the widest error of the fitted
  model over 197 gates (median 29.5 ps late). Slew, the VSS drop (1.48%)
  and the tile's LEF now pass, and its DRC, run alone in run 18's
  session, is clean. A hold patch of 126 buffers with
  incremental routing (`ECO_HOLD_REPAIR=1`) was stopped in its detailed
  routing to keep memory for sign-off. Run 13's clock slew miss (84.0 ps
  at TT on one register) is gone: the clocks check passes every item of
  run 17 but the pending row, which was removed.
- Run 18 (`runs/make_signoff_6.rst`): useful skew on 73 registers and
  73 hold buffers on run 17's database, with only the changed nets routed
  again (`ECO_NEIGHBOURS=0`), would take setup at SS to -7.7 ps and hold
  to +3.0 ps in the flow's timing. Its detailed routing ended without
  violations after 2 h 2 min, but the 119 new cells' nets and 80 others
  had no wires: the router routes only nets with guides, and the
  incremental global route gave none to them, for a reason not yet
  traced. Sign-off found the 199 nets without parasitics and was stopped.
  The route check (`flow/isiro_attn/route_check.tcl`) now stops a repair
  stage on such a database; it fails on `rc17h` and passes on `rc16e`.
  In a scratch session on that database, incremental global routing gave
  the 199 nets no guides and a full global route gave all of them guides
  in about a minute. `make top-eco-hold` now routes the whole block
  globally after the edits (`ECO_GLOBAL_ROUTE=full`, commit 793eed5). Run
  19 started it on run 17's database; its global route gave every touched
  net guides, and its detailed routing was still running when the working
  session closed, so whether the patch routes is untested.
- Run 14, the routed repair of run 13's database with those fixes
  (`runs/make_signoff_2.rst`): its first try met 156 gcell edges of
  global-route overflow at the column's north edge, where 1,597 hold
  buffers went (the reroute now keeps 15% of each layer rather than 25%),
  and its second was killed for memory at 49 GB in detailed routing inside
  the repair's session (detailed routing now runs in a session of its
  own, at 6 threads). That routing was in its third iteration (19,102
  violations) when the working session ended, and its log and database
  were lost with the build folder, so it has no sign-off.
- The cause of the setup misses at SS: in `isiro_attn_final_13` the worst
  path's data take 914 ps of the 1,000 ps period, but its launching
  register (behind the row finisher's `gclk[0]`) is clocked 150 ps after
  its capturing one (behind `gclk[3]`). The tree step balances the gated
  branches on an estimate of the clock wires, and routing moves them
  apart. On the tile, run 16 found the estimate's error in the platform's
  per-layer capacitance (M5 0.172 fF/um against 0.106 extracted). It
  clocks every register 37 to 58 ps too late at global route, unevenly by
  gate, and with M4 and M5 corrected the estimate came within 2 to 9 ps a
  gate of the routed tree. The top's flow now reads capacitance and
  resistance fitted to the routed tile's extraction, with which the
  column's median arrival at global route (992.3 ps) lies near a routed
  top's mean (1,007.5 ps) instead of 1,130.1 ps. Routed in run 17, the
  two gated branches stand 1.6 ps apart (980.2 and 981.8 ps at SS), and
  the centering adders miss by 31.9 ps at most (run 13: 59.7 ps), behind
  the stream input's paths. Of the 55 endpoints short at SS, 26 are in
  `u_stream_in`, 26 in the row finisher and 3 in the scheduler. The global route
  step's gate edits stay off (`runs/make_signoff_3.rst`).
- A patch on the rerouted top for these three (`make top-eco-patch`,
  variant `ecop`) was cut off when its machine was shut down, and the
  databases of run 11 and its repairs were lost with it.
- The top's size: 137,609 cells after synthesis against the limit of 51,000. The row
  finisher, which must finish one FP32 layer-normalized row every 8 cycles to
  keep the tiles busy, takes about 96,000 of them. The specification's
  17,000 cells for the top do not provide for it (`signoff/pending`).
- The top's mutants: 25 of 30 caught against 26; the five survivors change
  no port, and the check's proof that would set them aside still reports the
  design too large with `signoff` 1.6d, tried again in `isiro_attn_final_12`,
  on the RTL of commit 037445b, on commit eadc950, on 9243c27 and, in run
  18, on 4e5e935 (`signoff/pending`).
- `make signoff` from a clean checkout has not run to its end. Run 13
  reached the top's `signoff run` 4 h 32 min after its start with the SLVT
  swap as its last stage, which is again the default (`TOP_VARIANT=eco`).
  The routed repair's second detailed routing is no longer part of the
  chain, and since run 16 the top's synthesis, floorplan and placement go
  beside the tile's tree and routing (the top placed 92 minutes after the
  start, before the tile was routed). On the machines of runs 15 and 16
  every stage takes about twice as long as in run 13, so the top's
  detailed routing alone would take about 3 h 20 min, and the whole
  target longer than one working session. The build folder under
  `/var/cache` survived from run 16 into run 17's session, and run 17
  took the top on from run 16's global route step by hand, with the
  committed scripts but outside `make signoff` (detailed routing at 12
  threads, 2 h 18 min, 47.0 GB). `make signoff` itself would have run
  every top stage again, since the wire model changed the top's inputs
  after run 16's placement.
- Run 13's placement is 28 ps worse than run 9's (-55.1 against -27.4 ps,
  all in the row finisher's FP32 adders), and after the SLVT swap its
  register paths read -59.7 ps in the flow's timing against run 11's
  -72.4 ps.
