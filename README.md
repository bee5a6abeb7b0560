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

## Status

The RTL is that of commit a2884a5: the freeze (902e251), the row counter of
037445b, and five mends of the top's behaviour at its ports and registers
with a test each (`doc/spec.rst`, RTL freeze). One of them, the bias write
enable that a core reset no longer clears, is in the tile.

- The tile `attn_tile` is **signed off** on this RTL: `signoff run` gave
  SIGNOFF PASS with the same figures (setup +10.8 ps at SS, hold +11.8 ps,
  10.56 mW) on every build of it, the last from a clean build at be24de8
  (run 25, `attn_tile_route_10`, `runs/isiro_attn_route_11.rst`), whose
  views carry input checks timed with the derates.
- The top `isiro_attn` is **not signed off**, and the current flow has not
  yet laid it out to its end. The last top that finished its layout and a
  full sign-off is `isiro_attn_final_24`, from `make top-eco-hold` at
  57bd2c5 on run 22's stages (10ab094), judged by `make signoff` at
  295f811 (run 24, `runs/make_signoff_9.rst`): SIGNOFF FAIL on setup at
  SS (-16.8 ps on 8 endpoints), hold at SS and FF (-4.4 and -3.0 ps on
  functional D pins), slew on 40 pins (408 ps against 320), the size and
  the mutants. Its routing, DRC, LVS, port skew, IR drop, bench and
  gatesim pass; flat timing reads -32.9 ps of setup and -20.6 ps of hold.
  The layout: `runs/isiro_attn_final_24.png`. That patch routed every
  signal net again, which its recipe at 57bd2c5 still does with
  `ECO_REROUTE_ALL=1`.
- Run 25 built both levels at be24de8 (`runs/isiro_attn_route_11.rst`)
  up to the routed, swapped top `isiro_attn_final_25`. Sign-off's slack
  and extraction alone read -41.4 ps of setup at SS and hold of -15.7,
  -11.4 and -13.3 ps at SS, TT and FF (final_22, the same stage before:
  -56.2, -19.7, -14.3, -20.4). Flat hold reads -13.3 ps, on the top's own
  path that sign-off also reads, and +0.3 ps at worst through the tiles'
  inputs. The patch `ecoh`, which now keeps the wires and guides of the
  nets that it does not touch, edited that top (386 cells, +8.0 ps of hold
  and -13.4 ps of setup in the flow), but its detailed routing stopped on
  a pin without access and was then killed for memory, so it has no
  routed result.

The ECO targets `top-eco-edit`, `top-eco-route` (variant `ecor`) and
`top-eco-patch` (`ecop`) are not part of `make signoff` or CI; `ecor` last
ran at 3a5b22d (`isiro_attn_final_12`), and `ecop` has never run to its
end. `top-eco-hold` (`ecoh`) is part of `make signoff`.

## Targets and results

Run 20 is of the RTL of a2884a5. The runs before it are of the RTL before
that commit: `attn_tile_route_3` to `_7` of the freeze, run 13 and later of
037445b. Bench, coverage and mutant figures come from CI on the landing
commit.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | tile: +10.8 ps | `attn_tile_route_8` (run 20) to `_10` (run 25) |
| | | top placed, ideal clocks: -27.3 ps; after its tree -6.6 ps; at global route -46.3 ps after the step's repairs | `isiro_attn_place_20`, `isiro_attn_cts_20`, `isiro_attn_grt_20` |
| | | top routed, swapped to SLVT, patched (`ecoh`), routed again and swapped again, sign-off: -16.8 ps on 8 endpoints, into `u_row_finisher/u_merge_sum/near_step[191]` (open); +141.3 ps at TT, +224.7 ps at FF | `isiro_attn_final_24` |
| | | the same top before the patch: -56.2 ps on 60 endpoints | `isiro_attn_final_22` |
| | | RTL before a2884a5, routed and swapped: -49.1 ps on 55 endpoints (open); +117.7 ps at TT, +209.0 ps at FF | `isiro_attn_final_17` |
| | | flat, both levels: -32.9 ps at SS (open); -80.5 ps on `isiro_attn_final_22`, -64.5 ps on `isiro_attn_final_17` | `make flat-timing` on `isiro_attn_final_24` |
| | | the swapped top of run 25, before its patch, sign-off's slack alone: -41.4 ps on 30 endpoints; flat -60.2 ps | `isiro_attn_final_25` |
| hold at FF, 8 ps | met | tile: +11.8 ps | `attn_tile_route_8` |
| | | top: -4.4 ps at SS and -3.0 ps at FF on 1 and 6 endpoints, from `u_stream_in/row_data` into `u_kv_stage` (open); +2.2 ps at TT | `isiro_attn_final_24` |
| | | the same top before the patch: -19.7, -14.3 and -20.4 ps at SS, TT and FF on 5, 14 and 60 endpoints | `isiro_attn_final_22` |
| | | flat, both levels: -20.6 ps at FF, from `u_bcast_drive` into a tile's `bcast_port` (open); -34.6 ps on `isiro_attn_final_22` | `make flat-timing` on `isiro_attn_final_24` |
| | | the swapped top of run 25, before its patch, sign-off's slack alone: -15.7, -11.4 and -13.3 ps at SS, TT and FF (open); flat -13.3 ps on the same path, +0.3 ps through the tiles' inputs | `isiro_attn_final_25` |
| | | RTL before a2884a5: -19.3 ps at SS, -14.9 ps at FF (open) | `isiro_attn_final_17` |
| | | top repaired and routed again: +4.3 ps at FF, +15.1 ps at SS | `isiro_attn_final_12` |
| shift mode, 100 MHz | met | tile met; top setup met, hold as in functional mode (open); all 24 chains shift on the routed databases | `attn_tile_route_9`, `isiro_attn_final_24`, `make scan-sim` on both |
| throughput, every tile busy | 16 query-key pairs per 8 cycles | 16.00 (`busy_pairs_per_8_cycles`), 19,600 cycles | top bench, `+test=workload` |
| tile size | about 28,000 cells | 34,173 cells after synthesis (`BIAS_DEPTH` = 16) | `attn_tile_route_8` |
| top size | about 17,000 cells | 127,092 cells without buffers and ties, against sign-off's limit of 51,000 (open) | `isiro_attn_final_24` |
| SLVT share | at most 25% per level | tile 1.5% routed; top 2.8% placed, 6.2% after the repairs, the patch and the swaps (9,459 of 151,523 cells) | `attn_tile_route_9`, `isiro_attn_place_22`, `isiro_attn_final_24` |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 of 30 and 17 of 20; top 25 of 30 (open) and 14 of 20 | CI, `signoff --only mutants` |
| coverage | 90% of lines and branches | tile 98.8% and 98.8%, top 100% and 100% | CI, `signoff --only coverage` |
| starting utilization | 58% | tile 57.9%, column 57.6% | `attn_tile_synth_2`, `isiro_attn_synth_3` |
| utilization after placement | | tile 66.0% routed; column 60.6% placed, 64.9% routed | `attn_tile_route_9`, `isiro_attn_place_22`, `isiro_attn_final_24` |
| routing | clean | tile: 0 router and 0 DRC violations; top: 0 router violations, no short, LVS clean, DRC clean on 388 windows | `attn_tile_route_9`, `isiro_attn_final_24` |
| outline | strip of about 8:1 | 1,203.174 x 150.12 um, 8.01:1; die 180,620 um2, core 179,906 um2; tile 58.752 x 141.21 um | floorplan, unchanged since the freeze |
| channels between tiles | at most 10 um | 1.728 um | floorplan |
| routing layers | tile M1-M6, top M1-M7 | set in the flow, held by the floorplan check | floorplan |
| static IR drop | 3% in all (tile 1.0%, top 2.0%) | tile 0.21% from its pins; top 1.34% on VDD and 1.92% on VSS, from 56 bumps a supply in four rows (`doc/integration.rst`); the top's figure holds only for a package or chip grid that feeds the strip at those points | `attn_tile_route_8`, `isiro_attn_final_24` |
| power | | tile 10.56 mW at TT on its workload; top 192.56 mW | `attn_tile_route_8`, `isiro_attn_final_24` |
| port skew | registers at ports within 50 ps of the mean clock arrival | met: 41.5 ps at SS, 0 of 498 port registers over, the worst `u_stream_in/row_data[27]` | `isiro_attn_final_24` |
| slew | 320 ps | tile met; top 40 pins over, 408 ps at SS, 35 of them the loads of `net1323` (open); 31 pins on `isiro_attn_final_22`, met on `isiro_attn_final_17` | `attn_tile_route_9`, `isiro_attn_final_24` |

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
    make top-cts top-route top-finish top-eco top-eco-hold top-gds top-abstract

The top's synthesis, floorplan and placement run on views of the placed
tile (`tile-views-early`, variant `early`), whose LEF is the routed tile's
own, since the tile's outline, pins and supply straps are fixed at its
floorplan. `top-cts` checks that the two LEF files are the same
(`scripts/same_lef.py`) and reads the routed tile's Liberty from there on.
`top-route` repairs the top on global-route parasitics before detailed
routing (`flow/isiro_attn/grt_balance.tcl`), and `top-eco` swaps LVT cells
on paths short of setup to SLVT on the routed top in place, as the
variant `eco`. `top-eco-hold` (variant `ecoh`) patches that database on
its routed parasitics (useful skew for setup and for early port registers,
slew repair and load splits, hold repair at 8 ps of margin, load splits
again), removes the wires of the nets whose pins changed or moved, routes
the block globally for their guides, gives every other net back the guides
that its wires were routed in, routes in detail in a session of its own,
and swaps to SLVT once more on the new extraction; `ecoh` is the database
that sign-off judges (`-D variant=eco` or `base` for the ones before).
`top-eco-edit` and `top-eco-route` (variant `ecor`) and `top-eco-patch`
(`ecop`) are older repairs that are not part of `make signoff`.
`top-abstract` writes the top's LEF and a Liberty view per corner from the
judged variant's final database, one corner a session
(`flow/isiro_attn/abstract.tcl`). The tile's views are written the same
way (`flow/abstract.tcl`), with no driver on any input, and the setup and
hold of each input are then timed again with the derates, which OpenSTA's
model writer sets aside (`flow/view_checks.tcl`).

A stage runs again only when the content of its inputs, its command or a
stage before it has changed (`scripts/stage.py`, with a digest of each
stage in `build/stamps`). The repair stages' scripts are inputs of those
stages alone. The top's GDS is merged by `make top-gds` for the variant
that sign-off judges (`TOP_VARIANT`, `ecoh` by default) and for no other.

`make signoff` runs all of these from a clean checkout, and takes up where
an earlier run in the same `build/` stopped. The top's first three stages
run beside the tile's tree and routing, and the tile's `signoff run`
beside the top's later stages and the top's `signoff run`; then come the
project's own checks, which are also targets of their own:

| target | check |
| --- | --- |
| `flat-timing` | setup at SS and hold at FF in both modes, in OpenSTA on both levels' final netlists and one SPEF in which every net across a tile edge is joined from its pieces (`scripts/flat_spef.py`, `scripts/flat_timing.tcl`) |
| `scan-sim` | a pattern shifted through every scan chain of both levels (`scripts/scan_sim.py`) |
| `reset-sim` | no control output unknown after reset, in Icarus (`scripts/reset_sim.sh`) |
| `check-floorplan` | utilization, SLVT share, pin sides, tile orientation, channels, outline ratio, chains and routing layers (`scripts/check_floorplan.py`), on both levels' final databases |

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
| `doc/` | specification, interfaces and register map, top schedule, row finisher, floorplan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model, table generator and vector generator |
| `tb/` | self-checking testbenches of the top and the tile |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | the project's own checks: floorplan, flat timing, scan shift, reset, and the feed points of the supply |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and records |

## Open

- The top's sign-off fails on `isiro_attn_final_24`, the last top laid out
  to its end (SIGNOFF FAIL in run 24's `make signoff`): setup -16.8 ps at
  SS, hold -4.4 and -3.0 ps at SS and FF on functional D pins
  (`u_stream_in/row_data` into `u_kv_stage`), slew on 40 pins (408 ps,
  35 of them the loads of `net1323`), size and mutants; flat hold -20.6
  ps into a tile. Its patch judged hold and slew on the extraction before
  it routed every net again, which took 11 to 12 ps of the hold margin and
  changed `net1323`'s wires.
- The current flow mends those causes but has not finished a layout. The
  tile's views now carry the derates, and on run 25's swapped top flat
  hold through the tiles' inputs is met (+0.3 ps). The patch `ecoh` now
  reroutes only the nets that it changed, so that its hold margin and slew
  splits hold on the final wires; on the routed tile such a patch routed
  to 0 violations, but on run 25's top its detailed routing stopped on a
  pin without access (`u_row_finisher/gate_queue[3][449]`'s SE, a
  register that the patch did not touch) and its retry was killed for
  memory beside a flat timing run. It needs a run of its own; the
  routed, swapped top of run 25 misses hold by -15.7 ps and setup by
  -41.4 ps at sign-off until then.
- The tile's views time its clock pin without slew; on the tile alone a
  clock slew of 20 ps raised an input's hold value by 4.9 ps, which the
  patch's hold margin of 8 ps has to cover.
- The top's own LEF and Liberty views are written by the same model writer,
  without the derates on their input checks, and no integration check has
  read them.
- `make signoff` from a clean checkout does not fit in one working
  session: run 25 took 4 h 40 min from an empty `build/` to the swapped top
  (27 min of them lost when the shell that ran the tree step ended),
  the patch takes about 1 h 30 min more when its routing converges, and the
  top's sign-off about 1 h 5 min. In run 25's `build/`, the stamps of the
  top's synthesis and of the tile's early views predate
  `flow/view_checks.tcl`, so `make signoff` there starts the top again;
  the later stages are run by name.
- The top's size: 127,092 cells without buffers and ties, against
  sign-off's limit of 51,000. The row finisher, which must finish one FP32
  layer-normalized row every 8 cycles to keep the tiles busy, takes about
  96,000 of them.
- The top's mutants: 25 of 30 caught against 26 (run 24, and CI on
  2ef6bb3 and be24de8). The five survivors change no port, and the check's proof that
  would set them aside reports the design too large (`signoff/pending`, a
  fault of the tool).
