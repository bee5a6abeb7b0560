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
its rebuild `attn_tile_route_4` (commit 49bc678). The top `isiro_attn` is
**not signed off**. Its latest build, run 10 (run 9's placement with the
tree hook of commit 2297f7a), is routed without violations and streamed to
GDS, with all 16 tiles clocked. Its full `signoff` run
(`isiro_attn_final_10`) ends in SIGNOFF FAIL: 18 checks pass, 6 more failed
only on pending rows written for run 9's unclocked tiles and pass once the
rows are removed (`--only` on the same database), and 5 are open in
`signoff/pending`: slack (setup on the row finisher, hold on the scratchpad
inputs), IR drop, slew on one pin, the size limit and the mutants. IR drop
passes since on the same database with a denser bump plan (see Status).

## Targets and results

Tile figures come from the sign-off run of `attn_tile_route_3` (flow of
commit 6d3f054, RTL and views as committed in c3bdb81), repeated exactly by
`attn_tile_route_4`. Top figures come from run 10, rebuilt from run 9's
placement (run 9: flow of commit f602b75 on the RTL of the freeze) with the
tree hook of commit 2297f7a: the flow's own estimates after its tree and at
global route, and the sign-off run on its routed database
(`isiro_attn_final_10`, configuration of commit 532dc4b), in which all 16
tiles are clocked. Run 9's figures are in `runs/isiro_attn_route_4.rst`, run
8's in `runs/isiro_attn_route_3.rst`. Bench, coverage and mutant figures of
the top come from CI and from the same sign-off run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | tile routed: +12.0 ps | `attn_tile_route_3`, `attn_tile_route_4` |
| | | top placed, ideal clocks: -27.4 ps (open) | `isiro_attn_place_9` |
| | | top after its tree and repair: -54.2 ps (open) | `isiro_attn_cts_10` |
| | | top routed, sign-off: -98.5 ps at SS on 603 endpoints, row finisher (open); +102.2 ps at TT, +189.8 ps at FF | `isiro_attn_final_10` |
| | | flat, both levels: -98.5 ps at SS (open) | `make flat-timing` on `isiro_attn_final_10` |
| hold at FF, 8 ps | met | tile routed: +3.8 ps | `attn_tile_route_3` |
| | | top after its tree and repair: -100.1 ps (open) | `isiro_attn_cts_10` |
| | | top routed, sign-off: -71.6 ps at FF on 336 endpoints, -95.9 ps at SS, scratchpad inputs (open) | `isiro_attn_final_10` |
| | | flat, both levels: -62.1 ps at FF, scratchpad inputs (open) | `make flat-timing` on `isiro_attn_final_10` |
| shift mode, 100 MHz | met | tile routed: setup +5.56 ns, hold +3.8 ps; top routed: setup +34.8 ps at SS, hold as in functional mode (open); all 24 chains shift on the routed databases | `attn_tile_route_3`, `isiro_attn_final_10`, `make scan-sim` |
| throughput, every tile busy | 16 query-key pairs per 8 cycles | 16.00 (`busy_pairs_per_8_cycles`), 19,600 cycles | top bench, `+test=workload` |
| tile size | about 28,000 cells | 34,174 cells after synthesis (`BIAS_DEPTH` = 16), 41,098 placed | `attn_tile_route_3` |
| top size | about 17,000 cells | 137,609 cells after synthesis (open) | `isiro_attn_final_10` |
| SLVT share | at most 25% per level | tile 0.1%, top 2.7% placed and 3.7% routed | `scripts/check_floorplan.py` on `attn_tile_route_3`, run 9's placement and `isiro_attn_final_10` |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 of 30 and 17 of 20; top 25 of 30 (open) and 14 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | tile 98.8% and 98.8%, top 100% and 100% | `signoff --only coverage` |
| starting utilization | 58% | tile 57.9%, column 57.6% | `attn_tile_synth_2`, `isiro_attn_synth_3` |
| utilization after placement | | tile 66.4%, column 60.1% placed and 64.9% routed | `attn_tile_route_3`, `isiro_attn_place_9`, `isiro_attn_final_10` |
| routing | clean | tile: 0 router and 0 DRC violations; top: 0 router violations, DRC clean, LVS clean | `attn_tile_route_3`, `isiro_attn_final_10` |
| outline | strip of about 8:1 | 1,203.174 x 150.12 um, 8.01:1; die 180,620 um2, core 179,906 um2 | `isiro_attn_final_10` |
| channels between tiles | at most 10 um | 1.728 um | floorplan |
| routing layers | tile M1-M6, top M1-M7 | set in the flow, held by the floorplan check | floorplan |
| static IR drop | 3% in all (tile 1.0%, top 2.0%) | tile 0.188% from its pins; top 1.94% on VDD and 1.82% on VSS from 42 bumps a supply in three rows (3.13% and 2.80% from the earlier 28 in two rows) | `attn_tile_route_3`, `isiro_attn_final_10` and `--only ir` on its database |
| power | | tile 10.51 mW at TT on its workload; top 191.35 mW at TT on its workload (16 tiles at 10.51 mW each and 23.13 mW of the top's own cells) | `attn_tile_route_3`, `isiro_attn_final_10` |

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
    make top-synth top-floorplan top-place top-cts top-route top-finish

`make signoff` runs all of these from a clean checkout, then `signoff run`
on both levels and the project's own checks, which are also targets of
their own:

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
SLVT cells.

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
  chains) and on run 10's routed database (column 64.9%, SLVT 3.7%),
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
  (`runs/isiro_attn_route_5.rst`).
- The scan shift simulation passes on all 8 chains of the routed tile and
  all 16 of run 10's routed top, and fails on a cut chain.
- The top to GDS: runs 8, 9 and 10 routed in detail without violations (run
  10: 19 iterations, 1 h 46 min, 46.7 GB at 8 threads), the tile GDS
  merged, and a full `signoff` run on each. On run 10
  (`isiro_attn_final_10`, 57 min) 24 checks pass, among them clocks, DRC,
  LVS against the database and, in a rerun with `--only` once their stale
  pending rows were removed, structure, equivalence with the synthesized
  netlist, equivalence with the RTL, the gate-level bench with its latency
  check, power and constraints; 5 are open (below). IR drop, open in the
  full run at 3.13% from 28 bumps a supply in two rows, passes at 1.94%
  (VDD) and 1.82% (VSS) with 42 bumps a supply in three rows 50 um apart
  (`--only ir` on the same database; `doc/floorplan.rst`), with little
  margin against the top's 2.0%.
- Flat timing across both levels runs on one SPEF in which every net across
  a tile edge is joined from its pieces, and fails on a missing one. On run
  10 it reads setup -98.5 ps at SS and hold -62.1 ps at FF in functional
  mode. Its shift figures (setup +851.9 ps, hold -0.9 ps) most likely leave
  the gated registers untimed, since shift mode holds every clock gate's SE
  at 1 (`signoff/pending`).
- RTL freeze at commit 902e251, with the outlines of both levels
  (`doc/spec.rst`).

Open:

- The top's setup at SS on run 10: -98.5 ps on 603 endpoints (TT +102.2 ps,
  FF +189.8 ps; flat timing of both levels gives the same -98.5 ps). The
  worst path runs from `norm_mean` of the row finisher, behind `gclk[8]` and
  a nested gate, into the first stage of the normalizers' centering adders:
  about 960 ps of logic and wire, and 82 ps of skew against it. The hook
  took one of `gclk[8]`'s six delay buffers back; the rest stayed, since
  its registers also capture paths short of setup.
- The top's hold on run 10: -95.9 ps at SS, -80.3 ps at TT and -71.6 ps at
  FF on the scratchpad inputs (`sp_data` into `u_stream_in/row_data`),
  where hold repair after the tree stopped at -100 ps. Chains of buffers
  ahead of the endpoints that it leaves (`flow/isiro_attn/hold_fix.tcl`)
  took run 10's tree database to -1.9 ps without losing setup; they are off
  (`TOP_HOLD_CHAINS = 0`) in the committed flow so that it rebuilds run 10.
  A trial with them from run 9's placement (run 11, not routed in detail)
  reached +0.2 ps of hold after the tree with 1,750 buffers, and at global
  route setup -96.6 ps and hold -15.3 ps in `clk`
  (`runs/isiro_attn_route_5.rst`). Slew 331.9 ps on one pin (wire4388/A).
- The repair stage on the routed database (`make top-eco`): its detailed
  routing stops on a pin without an access point (DRT-1231) even when a
  single net is rerouted, so `make signoff` leaves it out.
- The top's size: 137,609 cells after synthesis against the limit of 51,000. The row
  finisher, which must finish one FP32 layer-normalized row every 8 cycles to
  keep the tiles busy, takes about 96,000 of them. The specification's
  17,000 cells for the top do not provide for it (`signoff/pending`).
- The top's mutants: 25 of 30 caught against 26; the five survivors change
  no port, and the check's proof that would set them aside still reports the
  design too large with `signoff` 1.6d, tried again in `isiro_attn_final_10`
  (`signoff/pending`).
- `make signoff` from a clean checkout has not been run.
