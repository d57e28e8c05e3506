====
Runs
====

Each row is one run of the flow from a clean build folder. Timing is at the slow corner (SS,
0.63 V, 100 C) with placement parasitics, 5% derate and the stated uncertainty, before any clock
tree (ideal clocks). Hold, overflow and DRC need later stages and are left empty until run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS core_clk (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Core area (um2)
   * - 01
     - df575a9
     - placement
     - 85,957
     - -1,351
     - -776.7
     - not run
     - not run
     - not run
     - 63,611
   * - 02
     - 39ccdf5
     - placement
     - 90,904
     - -593
     - -173.0
     - not run
     - not run
     - not run
     - 64,380
   * - 03
     - ee45d58
     - placement, global route
     - 93,269
     - -1,441
     - -488.3
     - not run
     - 5,945
     - not run
     - 65,181
   * - 04
     - 26f1993
     - placement, global route
     - 100,510
     - -406
     - -245.3
     - not run
     - 9,767
     - not run
     - 67,269
   * - 05
     - 26f1993 (RTL), 3135ad5 (stages)
     - final database, full sign-off
     - 100,510
     - -746 (routed, SS)
     - -1,377.1
     - -233 ps at FF
     - 0
     - 16,962 (router)
     - 67,269
   * - 07
     - 62ffa29 (RTL), a059ac9 (stages)
     - placement
     - 101,390
     - -295
     - -99.3
     - not run
     - not kept
     - not run
     - 67,269
   * - 08
     - 0dda0f2 (RTL), 04fe6cc (stages)
     - placement
     - 100,955
     - -125
     - -67.6
     - not run
     - not kept
     - not run
     - 67,269
   * - 09
     - e72f1d0 (RTL, reverted in 32e1493), 04fe6cc (stages)
     - placement
     - 103,043
     - -179
     - -74.6
     - not run
     - not kept
     - not run
     - 67,269
   * - 06
     - c3c61c8 (RTL), 04fe6cc (stages)
     - final database, full sign-off
     - 100,663
     - -757 (routed, SS)
     - -2,300.6
     - -269 ps at FF
     - 0
     - 28,697 (router)
     - 67,269
   * - 10
     - 0dda0f2 (RTL), 233ce3f (floorplan), 02da099 (route stage)
     - final database, full sign-off
     - 100,955
     - -629 (routed, SS)
     - -1,027.5
     - -126 ps at FF
     - 0
     - 4,285 (router)
     - 67,168
   * - 11
     - 8d64549
     - placement
     - 100,909
     - -257
     - -122.6
     - not run
     - 4,033
     - not run
     - 67,168
   * - 12
     - dccad2a (RTL), 0f2b2b9 (placement)
     - placement
     - 103,263
     - -283
     - -85.8
     - not run
     - 5,084
     - not run
     - 67,823
   * - 13
     - ba3c126 (RTL), 0f2b2b9 (placement)
     - placement
     - 103,939
     - -152
     - -22.2
     - not run
     - 3,417
     - not run
     - 67,924
   * - 14
     - ba3c126 (RTL), 0f2b2b9 with the send pins over the state assembly (not committed)
     - placement
     - 103,939
     - -92
     - -5.7
     - not run
     - 4,429
     - not run
     - 67,924
   * - 15
     - 337063f (RTL), eb21d96 (stages), 2697c0d (clock tree)
     - routed database; the ECO stage failed in detailed routing
     - 104,149
     - -106 (placement); -207 (routed, SS)
     - -13.3; -149.2
     - -82 ps at FF (routed)
     - 2,938; 0 at routing
     - 169 (router)
     - 68,024
   * - 16
     - 337063f (RTL), eb21d96 with blockages over the state pairs' channel mouths (not committed)
     - placement
     - 104,149
     - -229
     - -85.1
     - not run
     - 4,539
     - not run
     - 68,024
   * - 17
     - 337063f (RTL), 5944f27 (placement with bounded setup repair)
     - placement
     - 104,149
     - -3.2
     - -0.018
     - not run
     - 2,989
     - not run
     - 68,024
   * - 18
     - 337063f (RTL), run 15's routed database, f5c3404 (final stage with ECO=0)
     - final database; sign-off run ended by the machine's memory limit after 28 of its checks
     - 104,149
     - -207 (routed, SS, sign-off)
     - -144.6
     - -82 ps at FF, -77 ps at SS (sign-off)
     - 0
     - 169 (router); deck: 11 markers in 3 of 6 judged items; 29 LVS shorts
     - 68,024
   * - 19
     - 337063f (RTL), run 15's routed database, 6bb577d (ECO repair and full reroute)
     - final database, full sign-off (SIGNOFF OPEN)
     - 104,149
     - -225 (routed, SS, sign-off)
     - -24.6
     - -51 ps at FF in func, -95 ps at FF in shift (sign-off)
     - 0
     - 147 (router); 138 router-checker markers; deck: 4 markers in 2 of 5 judged items; 20 LVS shorts
     - 68,024
   * - 20
     - 337063f (RTL), 41d2dcc (placement repair, wide clock leaves split)
     - routed database (no ECO yet)
     - 104,149
     - -3.2 (placement); -82.0 after the clock tree's repair; -137.4 on global routes
     - -0.018 (placement)
     - -63 ps at FF after the clock tree's repair
     - 0 at routing
     - 177 (router)
     - 68,024
   * - 21
     - 337063f (RTL), run 20's routed database, 3919fa6 (shift-mode hold repair, ECO repair and full reroute)
     - final database, full sign-off (SIGNOFF OPEN)
     - 104,149
     - -218 (routed, SS, sign-off)
     - -40.3
     - -47 ps at FF in func, -70 ps at SS in shift (sign-off)
     - 0
     - 245 (router); 233 router-checker markers; deck: 2 markers in 1 of 4 judged items; 45 LVS shorts
     - 68,024
   * - 22
     - 337063f (RTL), 3919fa6 with clock branches balanced by measured arrival (not committed)
     - clock tree
     - 104,149
     - -97.9 after the clock tree's repair (run 20: -82.0)
     - -1.99
     - -74.5 ps at FF after the clock tree's repair (run 20: -63.2)
     - not run
     - not run
     - 68,024
   * - 23
     - 337063f (RTL), adc8f2c (extraction apart, changed nets routed alone), empty build folder
     - ECO's detailed routing of the changed nets, not finished
     - 104,149
     - -3.2 (placement); -82.0 after the clock tree's repair; -137.4 on global routes; -152.6 after the ECO's repairs (own extraction)
     - -2.0 (after the ECO's repairs)
     - met at FF after the ECO's repairs, before routing
     - 0 at routing and at the ECO's global route
     - 177 (routing stage); ECO routing 50,448, 5,651, then 4,389 at 60% of its third iteration (stopped by DRT-1231)
     - 68,024
   * - 24
     - 337063f (RTL), cb8bae9 (scan nets routed again), run 23's build folder from 7_eco
     - final (no sign-off)
     - 104,149
     - -243.1 after the ECO's routing (own extraction)
     - -69.0
     - -149.0 ps at FF (3,692 endpoints), from clock nets that the repair's Vt swaps had sent to be rerouted
     - 0 at the ECO's global route
     - 2 after 12 iterations of the ECO's routing (57 minutes)
     - 68,024
   * - 25
     - 337063f (RTL), 237ec18 (clock tree kept in the ECO), run 24's build folder from 7_shift_hold
     - sign-off; the final stage again with ced326b for the grid and IR checks (run 25b: grid met, IR 1.19% and 1.34%)
     - 104,149
     - -116.7 after the ECO's repairs; -257.5 after its routing (own extraction)
     - -58.6
     - -17.6 ps at FF (5 endpoints), -4.5 ps at SS (2)
     - 0 at the ECO's global route
     - 2 after 12 iterations of the ECO's routing (56 minutes)
     - 68,024
   * - 26
     - trials of clock gate copies, gates on register leaves and bank fences (not kept)
     - clock tree or placement, stopped
     - 104,149
     - -284.9 (copies) and -357.3 (gates on leaves) after the tree, before repair
     - not run
     - -93.0 and -354.5 ps at FF, before repair
     - not run
     - not run
     - 68,024
   * - 27
     - kit-update trial ECO (scripts of 47595e2, e92fd4d and d467e3d) on run 23's routed database
     - swaps and repair, not routed
     - 134,149 standard cells at the start
     - -230.9 on the updated RC after repair (before routing)
     - -14.8
     - met at FF after repair
     - not run
     - not run
     - 68,024
   * - 28
     - 337063f (RTL), 6443ce4 (two ECO rounds; clock-gate Liberty copies in the second), run 23's build folder from 7_shift_hold
     - sign-off (SIGNOFF FAIL on an emptied pending row only; grid, IR, DRC, LVS and the router's checker pass)
     - 104,128 at synthesis
     - -118.5 after the second round's repairs; -223.9 at sign-off
     - -29.9
     - -27.4 ps at TT and FF (2 and 6 endpoints), -23.6 ps at SS; shift the same
     - 0 at the ECO's global routes
     - 0 after 8 iterations of the second round's routing (50 minutes)
     - 68,024
   * - 29
     - e2265ec (designed clock tree) on copies of run 23's synthesis to scan stages
     - clock tree; global route in a session of its own
     - 121,857 placed instances with taps (run 23's tree stage: 133,294)
     - -41.3 after the tree stage's repairs; -103.5 at global route, before repair
     - -0.23; -37.6
     - met at SS and FF after the tree stage; -69.5 ps at FF at global route (261 endpoints)
     - 0 at global route
     - not run
     - 68,024
   * - 30
     - kit-update ECO (361bf88 to d0afeb8) on run 25b's final database
     - swaps and repair; the ECO's routing stopped unfinished
     - 139,761 standard cells at the start
     - -145.8 on the updated RC after repair (before routing)
     - -6.6
     - met at FF after repair
     - not run
     - 115,916 after the first iteration of a routing attempt that stopped on DRT-1231
     - 68,024
   * - 31
     - kit-update ECO (9696d65 to the repair, 76044fe for the routing) on run 28's final database
     - ECO final step and the level's sign-off (SIGNOFF FAIL, 26 checks passed)
     - 140,588 standard cells at the start
     - -187.0 on the updated RC after repair; -381.9 at sign-off
     - -58.2
     - -46.1 ps at FF (42 endpoints), -32.1 ps at TT, -7.3 ps at SS at sign-off
     - 0 at the ECO's global routes
     - 1 after 15 iterations (1 h 24 min)
     - 68,024
   * - 32
     - 9a694f4 (designed tree, variant H) on copies of run 29's synthesis to scan stages
     - clock tree; global route in a session of its own
     - 1,723 tree cells (1,380 gate copies of core_clk)
     - -44.9 after the tree stage's repairs; -146.0 at global route, before repair
     - -1.19; -32.5
     - met after the tree stage; -30.1 ps at FF at global route (14 endpoints)
     - 0 at global route
     - not run
     - 68,024
   * - 33
     - 073a6d1 to de224dc (global-route stage, one pass) on run 29's tree-stage database, and a second pass in a session of its own
     - global route with repairs
     - 36,751 um2 of cells after both passes (34,925 after the tree stage)
     - -103.5 at global route before repair; -166.6 after pass 1; -75.9 after pass 2
     - -37.6; -28.5; -0.8
     - -52.6 ps at FF (377 endpoints) after pass 2, which repaired no hold
     - 0 on every global route
     - not run
     - 68,024
   * - 33 (H)
     - d4b9a43 (global-route stage, two passes) on run 32's tree, from an empty build folder
     - global route with repairs
     - 104,128 at synthesis
     - -146.0 at global route before repair; -101.0 after pass 1; -67.2 after pass 2
     - -32.5; -5.7; -2.5
     - met at FF after pass 2
     - 0
     - not run
     - 68,024
   * - 34
     - 408370f (part of the repairs; its synthesis key matches that commit's RTL), flow of this commit, from an empty build folder
     - global route with repairs
     - 105,287 at synthesis
     - -1.4 at placement; -54.7 after the tree stage; -141.2 at global route before repair; -36.3 after its repairs
     - -0.003; -0.55; -18.5; -0.17
     - met at FF after the tree stage and after the global-route repairs
     - 0
     - not run
     - 68,024
   * - 35
     - 9078c54 (every repair since 337063f), flow of run 34, from an empty build folder
     - final stage and sign-off on the first ECO round's routed database (stopped before its routing check: crossings fail, setup at SS and slew open, the rest passed); the second round's routing stopped twice by DRT-1231 and then by hand, unfinished
     - 105,853 at synthesis
     - -11.8 at placement; -29.1 after the tree stage; -229.1 at global route before repair; -62.0 after its repairs; -200.1 routed; -56.5 after the first ECO round's repairs; -193.7 after its routing; -102.2 after the second round's repairs
     - -0.14; -1.07; -84.8; -1.96; -43.5; -0.62; -20.5; -1.10
     - FF -49.8 after the tree stage; met at FF after the global-route repairs; routed shift mode -34.2 at SS and -42.8 at FF, met after its repair; func met at SS, TT and FF after each ECO stage
     - 0
     - 679 after detailed routing; 1 after the first ECO round's routing
     - 68,024
   * - 36
     - 9a2956c (wires cleared within 3 um of the second round's added cells, reverted in 6f661e7) on run 35's second-round database
     - the second ECO round's routing, ended with 7,237 violations
     - 105,853 at synthesis
     - -162.0 after the second round's routing (own extraction of a database with violations)
     - -23.9
     - FF -7.4 (78 endpoints)
     - 0
     - 7,237 after 15 iterations
     - 68,024
   * - 37
     - 50bfb34 (the fabric reset's forcing term from the pin), flow of run 35, from an empty build folder
     - stopped before detailed routing ended; the build folder was not kept, and run 38 repeats the run
     - 105,878 at synthesis
     - -7.4 at placement; -11.8 after the tree stage; -247.5 at global route before repair
     - -0.04; -0.03; -60.1
     - FF -40.5 after the tree stage
     - 0
     - not run
     - 68,024
   * - 38
     - 50bfb34, flow of run 35 (no flow file changed since run 37), from an empty build folder
     - detailed routing, ended by the landing in iteration 13 of 14 (1,404 violations after iteration 12); no routed database or sign-off
     - 105,854 at synthesis
     - -7.4 at placement; -11.8 after the tree stage; -247.5 at global route before repair; -92.7 after its repairs
     - -0.04; -0.03; -60.1; -2.15
     - FF -40.5 after the tree stage; FF -41.4 at global route before repair, met after its repairs
     - 0
     - 1,404 after iteration 12 of detailed routing, unfinished
     - 68,024
