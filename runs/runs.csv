run,level,stage reached,WNS,TNS,hold,overflow,DRC count,area
attn_tile_synth_1,attn_tile,synthesis,,,,,,4721.1
attn_tile_place_1a,attn_tile,placement,-22.7,-147.1,-0.8,0,,5279.3
attn_tile_place_1b,attn_tile,placement,-26.2,-307.7,-0.8,0,,5273.5
attn_tile_place_1c,attn_tile,placement,-1.5,-5.1,-0.8,0,,5273.5
attn_tile_place_2a,attn_tile,placement,0.2,0.0,-0.8,0,,5270.6
attn_tile_place_2b,attn_tile,placement,-1.2,-1.2,-8.0,0,,5270.7
attn_tile_place_2c,attn_tile,placement,0.0,0.0,-11.1,0,,4847.7
attn_tile_synth_2,attn_tile,synthesis,,,,,,4351.6
attn_tile_place_3a,attn_tile,placement,-1.1,-2.5,-10.8,0,,4841.2
attn_tile_place_3b,attn_tile,placement,-1.5,-1.7,-0.8,0,,4820.8
isiro_attn_synth_1,isiro_attn,synthesis,-305.4,-61611.6,,,,20847.8
isiro_attn_synth_2,isiro_attn,synthesis,-80.8,-4803.5,,,,20643.2
isiro_attn_place_2,isiro_attn,placement,-569.1,-352592.5,-436.7,20689,,24536.5
isiro_attn_synth_3,isiro_attn,synthesis,-80.8,-4803.5,,,,18348.5
isiro_attn_place_3a,isiro_attn,placement,-418.1,-51641.7,-0.6,20899,,21730.9
isiro_attn_place_3c,isiro_attn,placement,-81.6,-13430.1,-0.5,20849,,21790.5
attn_tile_route_1,attn_tile,GDS,12.1,0.0,4.7,0,0,5578.0
isiro_attn_place_4,isiro_attn,placement,-344.8,-341040.0,-63.6,0,,21121.6
attn_tile_route_2,attn_tile,clock tree (stopped: hold buffer limit),,,-2.4,,,
attn_tile_route_3,attn_tile,GDS (SIGNOFF PASS),12.0,0.0,3.8,0,0,5403.3
isiro_attn_place_5,isiro_attn,placement,-732.0,-145897.0,-56.7,,,20757.5
isiro_attn_cts_1,isiro_attn,clock tree (no repair),-994.3,,-194.0,,,,
isiro_attn_route_1,isiro_attn,detailed route stopped (out of memory),,,,0,,
isiro_attn_place_6,isiro_attn,clock tree by design (no repair),-953.8,,-149.6,,,,
attn_tile_route_4,attn_tile,GDS (SIGNOFF PASS),12.0,0.0,3.8,0,0,5403.3
isiro_attn_place_7a,isiro_attn,placement (bridge cells legalized into the band),-1379.4,-238976.3,-481.7,,,20717.3
isiro_attn_place_7b,isiro_attn,placement (column latency in the SDC),-481.5,-113747.0,-456.5,,,20683.5
isiro_attn_cts_7b,isiro_attn,clock tree (tile pins ideal; discarded),-552.3,,-644.6,,,
isiro_attn_place_8,isiro_attn,placement,-31.1,-3363.2,-57.2,0,,20813.5
isiro_attn_cts_8,isiro_attn,clock tree with repair,-47.3,-10110.4,-114.1,,,
isiro_attn_grt_8,isiro_attn,global route,-94.8,-12497.0,-120.8,0,,
isiro_attn_route_8,isiro_attn,detailed route first pass (66440 violations; stopped),,,,0,,
isiro_attn_final_8,isiro_attn,GDS (SIGNOFF FAIL: tiles 8 to 15 without a clock),-277.0,-9473.0,-121.1,0,0,22534.0
isiro_attn_eco_8,isiro_attn,repair on the routed database (stopped: DRT-1231 in detailed route),,,15.0,,,
isiro_attn_place_9,isiro_attn,placement,-27.4,-2033.2,-57.2,0,,20983.8
isiro_attn_cts_9,isiro_attn,clock tree with gate balancing and repair,-71.4,,-25.0,,,
isiro_attn_grt_9,isiro_attn,global route,-119.3,-46477.4,-17.8,0,,
isiro_attn_final_9,isiro_attn,GDS (SIGNOFF FAIL: tiles 8 to 15 without a clock),-118.5,-33610.0,-24.6,0,0,22768.0
isiro_attn_eco_9,isiro_attn,clock join on the routed database (stopped: DRT-1231 in detailed route),,,,,,
isiro_attn_cts_10,isiro_attn,clock tree (tiles' tree built by the hook) and repair,-54.2,,-100.1,,,
isiro_attn_grt_10,isiro_attn,global route,,,,0,,
isiro_attn_final_10,isiro_attn,GDS (SIGNOFF FAIL: setup on the row finisher; hold on the scratchpad inputs; IR drop),-98.5,-16560.0,-95.9,0,0,22657.0
isiro_attn_cts_11,isiro_attn,clock tree with hold chains (trial from run 9's placement),-56.5,,0.2,,,
isiro_attn_grt_11,isiro_attn,global route,-96.6,-24191.8,-15.3,0,,
isiro_attn_route_11,isiro_attn,detailed route and GDS (flow's timing with routed parasitics),-108.3,-20513.9,-29.5,0,0,
isiro_attn_final_11,isiro_attn,GDS after the SLVT swap (SIGNOFF FAIL: setup; hold; slew; IR drop on VSS with three bump rows),-72.9,-3728.0,-21.6,0,0,22784.6
isiro_attn_ecor_12,isiro_attn,routed repair of run 11 before rerouting (flow's timing with routed parasitics; skew; slew; setup and hold repair),-62.4,-685.4,15.0,,,
isiro_attn_final_12,isiro_attn,GDS after the routed repair and a full reroute (SIGNOFF FAIL: setup; slew; port skew),-49.1,-485.2,4.3,0,0,23030.1
attn_tile_route_5,attn_tile,GDS by make signoff from a clean checkout (SIGNOFF PASS),12.0,0.0,3.8,0,0,5403.3
isiro_attn_place_13,isiro_attn,placement (make signoff from a clean checkout),-55.1,-5118.2,-57.2,0,,20882.1
isiro_attn_cts_13,isiro_attn,clock tree with hold chains,-44.9,,0.0,,,
isiro_attn_grt_13,isiro_attn,global route,,,,0,,
isiro_attn_route_13,isiro_attn,detailed route (flow's timing with routed parasitics),-213.1,-16788.7,-80.3,0,,
isiro_attn_eco_13,isiro_attn,SLVT swap on the routed database (flow's timing),-101.9,-1828.7,-80.3,0,,
isiro_attn_final_13,isiro_attn,GDS by make signoff from a clean checkout after the SLVT swap (SIGNOFF FAIL: setup; hold; slew; clock slew; IR drop on VSS),-59.7,-1655.0,-80.3,0,0,22663.0
isiro_attn_ecor_14a,isiro_attn,routed repair edits on run 13's swapped database (flow's estimate; global route at 25% reserve: GRT-0116),-83.6,-596.0,15.0,156,,
isiro_attn_ecor_14b,isiro_attn,routed repair global route at 15% reserve (detailed route in the same session killed for memory),-83.6,-596.0,15.0,0,,
isiro_attn_ecor_14c,isiro_attn,routed repair detailed route on its own at 6 threads (19567 violations after the second iteration; lost with the build folder in the third),,,,0,,
attn_tile_route_6,attn_tile,GDS by make signoff from a clean checkout of commit 4be1cb8 (SIGNOFF PASS),12.0,0.0,3.8,0,0,5403.3
isiro_attn_place_15,isiro_attn,placement (make signoff from a clean checkout; as run 13),-55.1,-5118.2,-57.2,0,,20882.1
isiro_attn_cts_15,isiro_attn,clock tree with hold chains (as run 13; make signoff stopped here),-44.9,,0.0,,,
isiro_attn_grt_15,isiro_attn,global route trial with the clock gate report on global-route parasitics (before repair; setup repair reached -64.8; hold repair not ended),-146.1,-26270.9,-42.5,0,,
attn_tile_route_7,attn_tile,GDS from a clean checkout (run 16; SIGNOFF PASS),12.0,0.0,3.8,0,0,5403.3
isiro_attn_place_16,isiro_attn,placement on the placed tile's views (run 16),-55.1,-5175.4,-0.6,0,,20883.0
isiro_attn_cts_16,isiro_attn,clock tree with hold chains (platform wire model),-44.9,,0.0,,,
isiro_attn_grt_16,isiro_attn,global route step on the platform wire model (stopped on EST-0104 in repair_design after the clock pin buffer's reroute),-103.9,-26298.3,-39.9,0,,
isiro_attn_cts_rc16,isiro_attn,clock tree with hold chains from run 16's placement (fitted wire model),-21.5,,0.1,,,
isiro_attn_grt_rc16,isiro_attn,global route step on the fitted wire model (before repair: -56.9 ps setup, -11.3 ns, hold -15.9 ps; after its repairs),-36.4,-2554.6,7.2,0,,
isiro_attn_route_17,isiro_attn,detailed route of isiro_attn_grt_rc16 on the fitted wire model (run 17; sign-off before the SLVT swap stopped in DRC),-99.9,-4282.0,-19.3,0,0,
isiro_attn_final_17,isiro_attn,SLVT swap of isiro_attn_route_17 and sign-off (run 17; DRC run alone in run 18's session: 0 violations on 388 windows),-49.1,-1260.0,-19.3,0,0,
isiro_attn_patch_18,isiro_attn,useful skew (46 buffers) and hold repair (73 buffers) on isiro_attn_final_17 with incremental routing (run 18; flow timing after the edits; the router's 0 violations left 199 nets without wires and sign-off was stopped),-10.5,-87.7,3.0,,0,
isiro_attn_patch_19,isiro_attn,run 18's edits on isiro_attn_final_17 with the whole block routed globally after them (ECO_GLOBAL_ROUTE=full; every touched net guided; detailed routing cut off when the working session closed),,,,,,
attn_tile_route_8,attn_tile,GDS by make signoff from a clean checkout of a2884a5 (run 20; SIGNOFF PASS),10.8,0.0,11.8,0,0,5416.3
isiro_attn_place_20,isiro_attn,placement on the placed tile's views (run 20; RTL of a2884a5),-27.3,-893.3,-0.6,0,,20834.7
isiro_attn_cts_20,isiro_attn,clock tree with hold chains (run 20),-6.6,,0.3,,,
isiro_attn_grt_20,isiro_attn,global route step (run 20; before repair: -54.3 ps setup, -3.87 ns, hold -21.7 ps; after its repairs),-46.3,-723.2,2.3,0,,
isiro_attn_route_20,isiro_attn,detailed route of isiro_attn_grt_20 (run 20; 26 iterations; flow timing on the routed SPEF),-176.5,-8010.5,-35.2,0,0,
isiro_attn_final_20,isiro_attn,SLVT swap of isiro_attn_route_20 and sign-off (run 20; sign-off cut off in DRC when the working session closed; slew failed on 30 pins and port skew at SS),-54.6,-1374.0,-22.1,0,,
isiro_attn_eco_21,isiro_attn,skew and port chains (108 registers; 31 setup buffers); slew (108 buffers) and hold repair (133 buffers) on isiro_attn_final_20 as variant ecoh (run 21; flow timing after the edits on the routed parasitics; detailed routing cut off in its second iteration when the machine was shut down),-16.7,-64.1,3.0,,,
attn_tile_route_9,attn_tile,GDS by make signoff from a clean checkout of 06c63de (run 22; SIGNOFF PASS; run 20's figures to the digit),10.8,0.0,11.8,0,0,5416.3
isiro_attn_place_22,isiro_attn,placement on the placed tile's views (run 22; as run 20),-27.3,-893.3,-0.6,0,,
isiro_attn_grt_22,isiro_attn,global route step with port register chains (run 22; GRT_PORT_EARLY=30; 77 registers behind 12 BUFx4; after its repairs and the chains),-116.2,-1178.3,-3.3,0,,
isiro_attn_route_22,isiro_attn,detailed routing of isiro_attn_grt_22 (run 22; 0 violations; 1 h 43 min; flow timing on the routed extraction before the SLVT swap),-257.2,,-35.5,0,0,
isiro_attn_final_22,isiro_attn,SLVT swap and strap trim of isiro_attn_route_22 (run 22) and full sign-off (run 23; SIGNOFF FAIL with 24 passed; no short; DRC clean on 388 windows; slew failed on 31 pins and port skew at SS on 26 registers),-56.2,-827.1,-20.4,0,0,
isiro_attn_ecoh_23,isiro_attn,skew (44 port registers; 67 registers for setup) slew (106 buffers; 2 nets split) and hold repair (148 buffers) on isiro_attn_final_22 as variant ecoh; detailed routing again; second SLVT swap (run 23; sign-off's slack clocks and electrical only; hold and slew met; port skew 1 register over; detailed routing left 3572 violations),-16.5,-79.3,0.2,0,3572,
isiro_attn_ecoh_24,isiro_attn,skew (44 port registers; 67 registers for setup; port limit 35 ps) slew (106 buffers; 2 nets split) and hold repair at 8 ps (402 buffers) on isiro_attn_final_22 as variant ecoh; every signal net routed again globally and in detail (0 violations; 1 h 46 min); flow timing after the second SLVT swap (run 24),-16.8,-54.9,-6.4,0,0,
isiro_attn_final_24,isiro_attn,isiro_attn_ecoh_24 judged by make signoff (run 24; SIGNOFF FAIL with 24 passed; DRC clean on 388 windows; port skew met; hold -4.4 ps at SS and -3.0 ps at FF; slew failed on 40 pins),-16.8,-69.9,-4.4,0,0,
attn_tile_route_10,attn_tile,GDS and views from a clean build at be24de8 (run 25; SIGNOFF PASS; input checks of the views timed with the derates),10.8,0.0,11.8,0,0,5416.3
isiro_attn_place_25,isiro_attn,placement on the placed tile's views (run 25; as run 22),-27.3,-893.3,-0.6,0,,20834.7
isiro_attn_cts_25,isiro_attn,clock tree with hold chains on the routed tile's derated views (run 25; 1944 hold buffers; 1012 in 333 chains),-6.6,,0.3,,,
isiro_attn_grt_25,isiro_attn,global route step (run 25; before repair -54.6 ps setup and -27.0 ps hold into the tiles' pins; 709 hold buffers; 72 port registers in 11 chains),-39.0,-862.2,-3.3,0,,
isiro_attn_route_25,isiro_attn,detailed routing of isiro_attn_grt_25 (run 25; 0 violations; 1 h 32 min; peak 47.0 GB; flow timing on the routed extraction before the SLVT swap),-173.6,-7027.7,-35.8,0,0,
isiro_attn_final_25,isiro_attn,SLVT swap (2084 cells) and strap trim of isiro_attn_route_25 (run 25); sign-off's slack and extraction only (-D variant=eco; hold -15.7/-11.4/-13.3 ps at SS/TT/FF); flat timing -60.2 ps setup and -13.3 ps hold with +0.3 ps through the tiles' inputs,-41.4,-313.2,-15.7,0,0,
isiro_attn_ecoh_25,isiro_attn,patch ecoh on isiro_attn_final_25 keeping the wires and guides of 154892 nets (run 25; 386 cells; 778 nets routed again; flow timing after the edits; detailed routing stopped on DRT-1231 at an untouched SE pin and its retry was killed for memory beside flat timing),-13.4,-26.6,8.0,0,,
