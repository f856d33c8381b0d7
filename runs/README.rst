Runs
====

Each row is one run of the flow that decided something. Slack is the flow's
own figure at SS with 5% OCV after its last stage unless the row says
sign-off. Overflow is the count of overflowed gcell edges at the last global
route, DRC the router's violations after the last detailed route, and area
the standard cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - aab483b
     - both
     - synthesis
     - +2 (partition), +8 (top)
     - 0
     - 
     - 
     - 
     - 
     - 001_first_synthesis
   * - 2
     - scripts of 137020a before their commit
     - column_pair
     - sign-off, FAIL (slew)
     - +23.2 (sign-off)
     - 0
     - +13.3
     - 17
     - 0
     - 5,820
     - 002_partition_signoff
   * - 3
     - 137020a
     - column_pair
     - sign-off, PASS
     - +25.0 (sign-off)
     - 0
     - +13.4
     - 6
     - 0
     - 5,776
     - 002_partition_signoff
   * - 4
     - f5600c4 to 53248c1
     - xbar_tile
     - global route
     - -874
     - -672,000
     - +6
     - 206
     - 
     - 9,661
     - 003_top_first_layouts
   * - 5
     - 6c3396a
     - xbar_tile
     - GDS
     - -418.4
     - -80,216
     - +10.5
     - 482
     - 0
     - 11,432
     - 003_top_first_layouts, 004_full_pass
   * - 6
     - 6c3396a
     - column_pair
     - sign-off, PASS
     - +16.8 (sign-off)
     - 0
     - +11.4
     - 4
     - 0
     - 5,872
     - 004_full_pass
   * - 7
     - 2a42bb9
     - xbar_tile
     - GDS, sign-off timing group
     - -0.4
     - -0.4
     - +10.5
     - 
     - 0
     - 
     - 005_top_closure

   * - 8
     - 4d94010 before its commit
     - xbar_tile
     - GDS, sign-off timing group
     - +3.3 (flow), -1.3 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 
     - 0
     - 
     - 005_top_closure

   * - 9
     - 4d94010
     - xbar_tile
     - whole sign-off, FAIL (IR, slew)
     - +25.1 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 
     - 0
     - 8,879
     - 005_top_closure

   * - 10
     - 4d94010
     - column_pair
     - whole sign-off, PASS (layout of run 6)
     - +16.8 (sign-off)
     - 0
     - +11.4
     - 4
     - 0
     - 5,872
     - 005_top_closure

   * - 11
     - scripts of cdec4d8 before their commit
     - column_pair
     - whole sign-off, PASS (credit error pins on the north edge)
     - +25.6 (sign-off)
     - 0
     - +12.9
     - 
     - 0
     - 5,778
     - 006_closure
   * - 12
     - 323af2e, kit RC values
     - xbar_tile
     - sign-off of ir, electrical and slack, PASS (new grid)
     - +8.1 (sign-off)
     - 0
     - +8.1
     - 0
     - 0
     - 8,826
     - 006_closure
   * - 13
     - c056807
     - column_pair
     - whole sign-off, FAIL (record only)
     - +8.6 (sign-off)
     - 0
     - +10.3
     - 
     - 0
     - 5,685
     - 006_closure
   * - 14
     - 55e8f43
     - xbar_tile
     - sign-off of ir, electrical and slack, PASS
     - +20.7 (sign-off)
     - 0
     - +8.4
     - 0
     - 0
     - 8,470
     - 006_closure
   * - 15
     - d3d030f, from an empty build folder
     - both
     - make signoff, SIGNOFF PASS at both levels
     - +8.6 and +20.7 (sign-off)
     - 0
     - +10.3 and +8.4
     - 0
     - 0
     - 5,685 and 8,470
     - 006_closure
   * - 16
     - 2214544 (the layouts of run 15)
     - both
     - sign-off timing, PASS at both levels; stages timed by class
     - +8.6 and +20.7 (sign-off)
     - 0
     - +10.3 and +8.4
     - 0
     - 0
     - 5,685 and 8,470
     - 007_margins
   * - 17
     - 2214544 with the scan chains of a160e07
     - both
     - sign-off timing, FAIL: partition setup, top setup and slew
     - -0.4 and -27.3 (sign-off)
     - -0.4 and -58.3
     -
     - 0
     - 0
     - -
     - 007_margins
   * - 18
     - as 17, with the partition clock balance of a992b49
     - xbar_tile
     - sign-off slack and electrical, PASS
     - +14.8 (sign-off)
     - 0
     -
     - 0
     - 0
     - 8,329
     - 007_margins
   * - 19
     - as 18, with a 10 ps setup repair margin in the partition
     - column_pair
     - flow only, dropped
     - -2.8
     -
     -
     - 0
     - 0
     - -
     - 007_margins
   * - 20
     - as 18, with the clock gate delay of a992b49
     - both
     - sign-off slack and electrical: partition PASS, top slew FAIL
     - +7.7 and +8.2 (sign-off)
     - 0
     - +10.5 and +7.7
     - 0
     - 0
     - 5,846 and -
     - 007_margins
   * - 21
     - as 20, with routed repairs in rounds, slew only
     - xbar_tile
     - sign-off slack and electrical, PASS
     - +8.6 (sign-off)
     - 0
     - +1.9
     - 0
     - 0
     - -
     - 007_margins
   * - 22
     - as 20, with routed repairs in rounds of 60b96c7
     - xbar_tile
     - sign-off slack and electrical, PASS
     - +7.7 (sign-off)
     - 0
     - +7.7
     - 0
     - 0
     - -
     - 007_margins
   * - 23
     - d47b299
     - xbar_tile
     - sign-off slack and electrical, PASS
     - +8.5 (sign-off)
     - 0
     - +7.6
     - 0
     - 0
     - 8,598
     - 007_margins
   * - 24
     - 732ec3a, from an empty build folder
     - both
     - make signoff, SIGNOFF FAIL on the partition's port skew (49.1 ps against 47.1 ps); stopped before the top's verdict
     - +7.7 (partition, sign-off)
     - 0
     -
     - 0
     - 0
     - 5,846 and 8,598
     - 007_margins
   * - 25
     - 438135f, from an empty build folder
     - both
     - make signoff: partition SIGNOFF PASS and release PASS, top SIGNOFF FAIL on levels (run order)
     - +11.4 and +9.6 (sign-off)
     - 0
     - +10.6 and +8.0
     - 0
     - 0
     - 5,558 and 8,041
     - 007_margins
   * - 26
     - 2913795 with a bound margin of 10 ps, from run 25's placement
     - xbar_tile
     - sign-off slack and electrical, PASS; flat insertion 566.2 ps
     - +21.4 (sign-off)
     - 0
     - +7.7
     - 0
     - 0
     - -
     - 008_flat_clock
   * - 27
     - 2913795 with a bound margin of 5 ps, from run 25's placement
     - xbar_tile
     - routed; flat insertion 596.7 ps, FAIL
     - +11.6
     - 0
     - +8.2
     - 0
     - 0
     - -
     - 008_flat_clock
   * - 28
     - 2913795, from run 25's placement
     - xbar_tile
     - sign-off slack FAIL on 21 input paths; flat insertion 567.9 ps
     - -6.3 (sign-off)
     - 
     - +8.0
     - 0
     - 0
     - -
     - 008_flat_clock
   * - 29
     - 5e7affd without the threshold swaps, from run 25's placement
     - xbar_tile
     - sign-off slack FAIL on one row bus path; flat insertion 569.8 ps
     - -1.7 (sign-off)
     - 
     - +7.9
     - 0
     - 0
     - -
     - 008_flat_clock
   * - 30
     - 5e7affd with swaps aimed at 15 ps, from run 29's routing
     - xbar_tile
     - sign-off slack and electrical, PASS
     - +2.2 (sign-off)
     - 0
     - +7.9
     - 0
     - 0
     - -
     - 008_flat_clock
   * - 31
     - 5e7affd, from run 29's routing
     - xbar_tile
     - sign-off slack and electrical, PASS
     - +14.8 (sign-off)
     - 0
     - +7.9
     - 0
     - 0
     - -
     - 008_flat_clock
   * - 32
     - 5e7affd, from an empty build folder
     - both
     - make signoff: SIGNOFF PASS at both levels; own checks miss the RC fit and the stage margins
     - +11.4 and +14.8 (sign-off)
     - 0
     - +10.6 and +7.3
     - 0
     - 0
     - 5,558 and 8,255
     - 008_flat_clock
   * - 33
     - 5e7affd with a second setup repair after placement legalization (not committed), from run 32's floorplan
     - xbar_tile
     - sign-off slack and electrical, PASS; stage margins miss 2 of 9 at the top
     - +7.8 (sign-off)
     - 0
     - +7.5
     - 0
     - 0
     - -
     - 008_flat_clock
   * - 34
     - d020d68 settings as trials (targets 59, 62, 6 and 85, 50, 18), from run 32's floorplans
     - both
     - sign-off slack and electrical; margins miss 1 of 9 at each level
     - +23.2 and +8.6 (sign-off)
     - 0
     - +10.4 and +7.6
     - 0
     - 0
     - 5,694 and 8,478
     - 009_stage_targets
   * - 35
     - targets 59, 46, 6 and 108, 24, 18, from run 32's floorplans
     - both
     - sign-off slack and electrical; partition 9 of 9 margins, top misses 2
     - +22.7 and +3.1 (sign-off)
     - 0
     - +10.6 and +8.3
     - 0
     - 0
     - 5,685 and 8,222
     - 009_stage_targets
   * - 36
     - targets 108, 50, 18 at the top, from run 32's floorplan
     - xbar_tile
     - sign-off slack and electrical; margins miss 2 of 9
     - +1.5 (sign-off)
     - 0
     - +4.8
     - 0
     - 0
     - 8,390
     - 009_stage_targets
   * - 37
     - d020d68, from an empty build folder (stopped before the top's sign-off)
     - both
     - partition SIGNOFF PASS, 9 of 9 margins; top sign-off slack -5.6 ps on the column credits
     - +24.4 and -5.6 (sign-off)
     - 0
     - +10.3 and +8.1
     - 0
     - 0
     - 5,602 and -
     - 009_stage_targets
   * - 38
     - ade61a2 with a placement target of 85 ps (unbuffered column credits), from run 37's floorplan
     - xbar_tile
     - sign-off slack and electrical: FAIL electrical (port_buffers); margins miss 1 of 9
     - +23.0 (sign-off)
     - 0
     - +7.6
     - 0
     - 0
     - 8,176
     - 009_stage_targets
   * - 39
     - ade61a2 settings, from run 37's floorplan
     - xbar_tile
     - sign-off slack and electrical: FAIL electrical (port_buffers); 9 of 9 margins
     - +12.7 (sign-off)
     - 0
     - +6.5
     - 0
     - 0
     - 8,913
     - 009_stage_targets
   * - 40
     - ade61a2, top rebuilt in run 37's build folder
     - xbar_tile
     - full sign-off with --record: SIGNOFF FAIL, electrical (port_buffers on the unbuffered column credits)
     - +12.7 (sign-off)
     - 0
     - +6.5
     - 0
     - 0
     - -
     - 009_stage_targets
   * - 41a
     - 33821e0 (column credit budget of 500 ps in the partition's flow), from run 37's floorplan
     - column_pair
     - sign-off slack and electrical: PASS; 9 of 9 margins
     - +24.0 (sign-off)
     - 0
     - +10.2
     - 0
     - 0
     - 5,673
     - 010_column_credit_budget
   * - 41b
     - 33821e0, from run 37's floorplan, on run 41a's views
     - xbar_tile
     - sign-off slack and electrical: PASS; 9 of 9 margins
     - +36.9 (sign-off)
     - 0
     - +8.8
     - 0
     - 0
     - 8,404
     - 010_column_credit_budget
   * - 41c
     - 33821e0 with BUFx2 barred from the top's repairs (RC fit probe), from run 37's floorplan
     - xbar_tile
     - sign-off slack: FAIL (hold -14.0 ps); RC fit 36 of 200; margins miss 1 of 9
     - +35.2 (sign-off)
     - 0
     - -14.0
     - 0
     - 0
     - 8,628
     - 010_column_credit_budget
   * - 41
     - 33821e0, from an empty build folder (release 1.2)
     - both
     - SIGNOFF PASS at both levels, --release PASS at both levels; own checks pass but the RC fit (42 of 200); 18 of 18 margins
     - +24.0 and +36.9 (sign-off)
     - 0
     - +10.2 and +8.8
     - 0
     - 0
     - 5,529 and 8,075
     - 010_column_credit_budget
   * - 42a
     - 33821e0 with the top's slew repaired at 40% on the global route (routed repairs 40%), from run 41's tree
     - xbar_tile
     - sign-off slack and electrical: PASS; 9 of 9 margins; RC fit 33 of 200
     - +45.3 (sign-off)
     - 0
     - +9.3
     - 0
     - 0
     - 8,123
     - 011_routed_slew_repairs
   * - 42b
     - as run 42a with the routed repairs at 20% (ad56a70), from run 42a's detailed route
     - xbar_tile
     - sign-off slack and electrical: PASS; 9 of 9 margins; RC fit 29 of 200
     - +44.5 (sign-off)
     - 0
     - +9.0
     - 0
     - 0
     - 8,084
     - 011_routed_slew_repairs
   * - 42c
     - 33821e0 with the top's slew repaired at 60% on the global route (routed repairs 40%), from run 41's tree
     - xbar_tile
     - sign-off slack and electrical: PASS; 9 of 9 margins; RC fit 42 of 200
     - +36.3 (sign-off)
     - 0
     - +7.8
     - not kept
     - not kept
     - 8,518
     - 011_routed_slew_repairs
   * - 42
     - ad56a70, from an empty build folder (release 1.3)
     - both
     - SIGNOFF PASS at both levels, --release PASS at both levels; own checks pass but the RC fit (29 of 200); 18 of 18 margins
     - +24.0 and +44.5 (sign-off)
     - 0
     - +10.2 and +9.0
     - 0
     - 0
     - 5,529 and 7,756
     - 011_routed_slew_repairs
   * - 43a
     - scan chains ordered again after the tree (script of 1549f17 before its commit), from run 42's placement
     - both
     - sign-off slack and electrical: PASS; 9 of 9 margins each; RC fit not measured
     - +21.0 and +19.2 (sign-off)
     - 0
     - +10.6 and +9.6
     - 0
     - 0
     - 5,490 and 8,116
     - 012_hold_recovery
   * - 43b
     - 43a and the memories' tree root buffers taken out, from run 42's placement
     - both
     - sign-off slack and electrical: PASS; 9 of 9 margins each; RC fit 29 of 200
     - +21.2 and +64.1 (sign-off)
     - 0
     - +10.3 and +9.1
     - 0
     - 0
     - 5,400 and 7,889
     - 012_hold_recovery
   * - 43c
     - 43b with a BUFx12f memory clock buffer before the tree
     - column_pair
     - clock tree stage only: 6,039 hold buffers added there (1,959 in 43b), not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - 012_hold_recovery
   * - 43d
     - 1549f17 (43b and the memory clock buffer made BUFx12f after the tree), from run 42's placement
     - both
     - sign-off slack and electrical: PASS; 9 of 9 margins each; RC fit 31 of 200
     - +19.0 and +30.4 (sign-off)
     - 0
     - +10.6 and +9.1
     - 0
     - 0
     - 5,318 and 7,940
     - 012_hold_recovery
   * - 43e
     - 5003ed4 (43d, each chain's last flip-flop kept last, placement's hold buffers taken out before the tree's repairs), from run 42's placement
     - column_pair
     - sign-off slack and electrical: PASS; 9 of 9 margins
     - +25.5 (sign-off)
     - 0
     - +6.8
     - 0
     - 0
     - 5,256
     - 012_hold_recovery
   * - 43
     - 5003ed4, from an empty build folder (release 1.4)
     - both
     - SIGNOFF PASS at both levels, --release PASS at both levels; own checks pass but the RC fit (38 of 200) and the top's placement input margin (111.3 against 115 ps); 17 of 18 margins
     - +25.5 and +46.3 (sign-off)
     - 0
     - +6.8 and +5.1
     - 0
     - 0
     - 5,113 and 7,540
     - 012_hold_recovery
   * - 43f
     - 5003ed4 with the top's placement repair aimed at 120 ps, from run 43's top floorplan and partition views
     - xbar_tile
     - sign-off slack and electrical: PASS; 9 of 9 margins; RC fit 39 of 200; not in release 1.4
     - +30.7 (sign-off)
     - 0
     - +9.6
     - 0
     - 0
     - 7,742
     - 012_hold_recovery
   * - 44a
     - 710899a with the constraints read again on each stage's parasitics, from trial 43f's top placement and run 43's partition views
     - xbar_tile
     - sign-off slack and electrical: PASS; 9 of 9 margins; 8,456 hold buffers (8,220 in trial 43f); not adopted
     - +32.3 (sign-off)
     - 0
     - +7.8
     - 0
     - 0
     - 7,772
     - 013_budget_reference
   * - 44b
     - 710899a with the constraints read again on each stage's parasitics, from run 43's partition placement
     - column_pair
     - sign-off slack and electrical: PASS; 9 of 9 margins; 2,187 hold buffers (1,998 in run 43); not adopted
     - +26.1 (sign-off)
     - 0
     - +10.5
     - 0
     - 0
     - 5,272
     - 013_budget_reference
   * - 44
     - 710899a, from an empty build folder (release 1.5)
     - both
     - SIGNOFF PASS at both levels, --release PASS at both levels; own checks pass but the RC fit (39 of 200); 18 of 18 margins
     - +25.5 and +30.7 (sign-off)
     - 0
     - +6.8 and +9.6
     - 0
     - 0
     - 5,113 and 7,413
     - 013_budget_reference
   * - 44c
     - 710899a with hold repaired only where an endpoint misses the 6 ps margin, from trial 43f's top placement and run 43's partition views
     - xbar_tile
     - sign-off slack and electrical: PASS; 9 of 9 margins; 6,512 hold buffers, 56,026 placed cells
     - +36.3 (sign-off)
     - 0
     - +2.9
     - 0
     - 0
     - 7,775
     - 013_budget_reference
   * - 44d
     - 710899a with hold repaired only where an endpoint misses the 6 ps margin, from run 43's partition placement
     - column_pair
     - sign-off slack and electrical: PASS; 9 of 9 margins; 736 hold buffers, 31,332 placed cells
     - +18.2 (sign-off)
     - 0
     - +5.1
     - 0
     - 0
     - 5,126
     - 013_budget_reference
   * - 44e
     - as 44c with a hold margin of 9 ps
     - xbar_tile
     - sign-off slack and electrical: PASS; 9 of 9 margins; 6,653 hold buffers, 56,637 placed cells
     - +40.7 (sign-off)
     - 0
     - +8.5
     - 0
     - 0
     - 7,870
     - 013_budget_reference
   * - 44f
     - as 44d with a hold margin of 9 ps
     - column_pair
     - sign-off slack and electrical: PASS; 9 of 9 margins; 816 hold buffers, 31,433 placed cells
     - +20.5 (sign-off)
     - 0
     - +8.0
     - 0
     - 0
     - 5,137
     - 013_budget_reference
   * - 45
     - 59fae94 (hold repaired only at misses, margin 9 ps), from an empty build folder, in a clone; taken back
     - both
     - SIGNOFF FAIL for the partition (static drop 0.642% on VSS against 0.6%); the top's layout finished with 9,219 hold buffers, and its sign-off slack run failed hold (-9.5 ps at FF on 183 row data inputs)
     - +20.5 (sign-off, partition)
     - 0
     - +8.0
     - 0
     - 0
     - 4,994 and 7,821
     - 013_budget_reference
   * - 46
     - 431f9d6 (crosspoint readiness counts the lone-flit move, register request kept through a register domain reset), from an empty build folder (release 1.6)
     - both
     - SIGNOFF PASS at both levels, --release PASS at both levels; own checks pass but the flat clock insertion (595.5 ps), two of the partition's stage margins and the RC fit (18 of 200)
     - +7.1 and +16.0 (sign-off)
     - 0
     - +10.5 and +8.6
     - 12 and 28 (total of the last global route's table)
     - 0
     - 5,256 and 7,841
     - 014_port_defects
   * - 46a
     - 362a7ff (release 1.5's RTL), partition to the clock tree stage only, probe
     - column_pair
     - clock tree stage: 809 hold buffers (2,532 in run 46), latest register 330.1 ps (375.9 ps in run 46), setup -14.2 ps (+9.1 ps)
     - -14.2
     - -71.3
     - 
     - 
     - 
     - 
     - 014_port_defects
   * - 47a
     - 33079d0's partition flow budgets and top clock tree target (before their commit), from run 46's synthesis
     - both
     - routed; partition stage classes 9 of 9 at their margins; top placement input class 90.3 ps against 120 ps; flat insertion 589.1 ps, skew 74.6 ps
     - +2.4 and +26.0
     - 0
     - +10.6 and +6.8
     - 8 and 31
     - 0
     - 5,479 and 8,145
     - 015_input_budgets_and_insertion
   * - 47b
     - top clock tree skew limit 30 and 50 ps in place of 40 ps, on run 46's partition, trial
     - xbar_tile
     - clock tree stage: at 30 ps the tree read 343.0 to 714.6 ps and the run was stopped; at 50 ps the latest placed register read 591.5 ps (592.3 ps in run 46); not adopted
     - 
     - 
     - 
     - 
     - 
     - 
     - 015_input_budgets_and_insertion
   * - 47c
     - trial 47a with placement repairing every reachable end at the top (e43663c, 33079d0 before their commit)
     - xbar_tile
     - routed; top stage classes 9 of 9 at their margins; flat insertion 580.1 ps, skew 60.8 ps; 9,941 hold buffers
     - +32.0
     - 0
     - +8.0
     - 45
     - 0
     - 8,095
     - 015_input_budgets_and_insertion
   * - 47
     - 33079d0 (row bus and configuration inputs timed 20 ps tighter in the partition's flow, top's placement repair closes every reachable end, top's clock tree repair aims at 55 ps), from an empty build folder (release 1.7)
     - both
     - SIGNOFF PASS at both levels with their figures recorded and --release PASS at both levels; the top's own sign-off step of make signoff was ended by the out-of-memory killer, and the top's SIGNOFF PASS comes from a run of its own on the same layouts (c914df7); own checks pass but the RC fit (21 of 200)
     - +26.9 and +35.9 (sign-off)
     - 0
     - +10.5 and +7.8
     - 8 and 45 (total of the last global route's table)
     - 0
     - 5,336 and 7,766
     - 015_input_budgets_and_insertion
