Stage repair targets and margins measured again
===============================================

Run 32 passed sign-off at both levels and missed four of eighteen stage
classes: at the top the placed register paths (-137.8 ps against 30 ps), in
the partition the placed input paths and the clock tree's register and input
paths. Every stage's setup repair aimed at one figure (0 ps in the partition,
15 ps at the top) while the margins that judge the stages ran from -54 to
+85 ps, and the margins came from runs 16 to 22, whose clock tree stage is not
the current one. Runs 34 to 36 were trial layouts from run 32's floorplans,
each level at a fixed thread count (the partition at 6, the top at 8, with
run 32's partition views), judged by sign-off's ``slack`` and ``electrical``
checks and by ``scripts/check_margins.tcl``.

Placement legalization
----------------------

The top's placement repair read +28.9 ps at its end, and the stage read
-137.8 ps. Positions written before and after ``detailed_placement`` on run
32's placement showed the cause:

.. code-block:: text

   rebuffer110    INVx2_ASAP7_75t_SL   (332.2, 404.1) -> (641.8, 404.2)   309.7 um
   rebuffer11681  BUFx2_ASAP7_75t_SL   (200.1, 304.6) -> (124.5, 304.6)    75.6 um
   rebuffer11682  INVx2_ASAP7_75t_SL   (199.3, 303.8) -> (124.5, 303.8)    74.9 um
   338 cells moved by more than 20 um

The repair placed buffers where its Steiner tree runs: over the partitions,
which have no rows, and inside the exclusive fences of the configuration
registers in the north strip, which take no other cell. Legalization moved
each to the nearest free site, the first one 310 um along the strip, and the
register file read net behind it grew to 66.5 fF. The placement stage now runs
``repair_design`` and ``repair_timing`` again on the legal placement, and
legalizes once more. The timing of the stage was not at fault.

Repair targets
--------------

Each stage's setup repair now aims at the largest margin of its path classes
(``setup_targets`` in each level's settings), and the stage's log reports
each class against the target:

.. code-block:: text

   cts: setup registers 133.8 ps, target 62 ps, met (...g_ahead[0].flit[79]$_DFF_P_/D)
   cts: setup inputs 12.1 ps, target 62 ps, short by 49.9 ps (g_entry[7].u_gate.u_icg/ENA)
   cts: setup outputs 45.0 ps, target 62 ps, short by 17.0 ps (xp_credit[14])

The partition's entry clock gate enables and the top's inputs into the
partitions' ``col_credit`` pins stop short at every stage. They are wires
from a port, and their slack is set by the port budget and the clock
arrival, which the repair does not move.

Trials
------

Stage classes in ps (registers / inputs / outputs), with sign-off's setup
slack. Run 34 aimed at the margins of runs 16 to 22, runs 35 and 36 at the
margins measured again after run 34.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Targets (placement, tree, routed)
     - Placement
     - Clock tree
     - Routed repairs
     - Sign-off
   * - 34
     - column_pair
     - 59, 62, 6
     - 125.7 / 55.2 / 79.6
     - 133.8 / 10.2 / 53.1
     - 54.1 / 23.6 / 42.1
     - +23.2
   * - 35
     - column_pair
     - 59, 46, 6
     - 125.7 / 55.2 / 79.6
     - 77.6 / 12.8 / 56.2
     - 38.1 / 25.8 / 50.4
     - +22.7
   * - 34
     - xbar_tile
     - 85, 50, 18 (swaps 31)
     - 111.0 / 116.4 / 101.1
     - 60.7 / 17.5 / 63.6
     - 30.4 / 18.2 / 39.8
     - +8.6
   * - 35
     - xbar_tile
     - 108, 24, 18 (swaps 31)
     - 106.7 / 116.4 / 101.4
     - 59.4 / 11.1 / 50.3
     - 16.6 / 7.3 / 55.6
     - +3.1
   * - 36
     - xbar_tile
     - 108, 50, 18 (swaps 31)
     - 106.7 / 116.4 / 101.4
     - 72.3 / 11.1 / 59.0
     - 17.2 / 4.3 / 64.8
     - +1.5

At the top a clock tree target of 24 ps left global routing at -152.3 ps
after its repair (run 35) against -25.0 ps at 50 ps (run 34), so the top's
tree keeps 50 ps. Placement at 108 ps instead of 85 ps left the top's
routed input paths 11 to 14 ps lower in runs 35 and 36. The input class at
placement reads 116.4 ps at every target, since those paths are the
``col_credit`` port wires. The top's sign-off slack fell from +14.8 ps (run 32)
to between +1.5 and +8.6 ps, on the same ``col_credit`` inputs: the routed
repairs and swaps cannot add slack to a port wire, and the partition clock
balance is at its flat insertion bound.

Margins measured again
----------------------

The drift of each class (sign-off's worst slack of the class less the
stage's) in the runs of the current flow:

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Registers (runs 32, 34, 35, 36)
     - Inputs
     - Outputs
   * - column_pair, placement
     - -33.0, -37.8, -60.7
     - -22.4, -32.0, -32.5
     - -14.6, -6.2, -1.9
   * - column_pair, clock tree
     - +63.5, -45.9, -12.6
     - +11.3, +13.0, +9.9
     - +34.8, +20.3, +21.5
   * - column_pair, routed repairs
     - +23.7, +33.8, +26.9
     - -5.1, -0.4, -3.1
     - +35.5, +31.3, +27.3
   * - xbar_tile, placement
     - +187.7, -58.3, -79.7, -46.7
     - -80.3, -107.8, -113.3, -114.9
     - +8.5, -4.9, +6.4, +19.8
   * - xbar_tile, clock tree
     - -23.6, -8.0, -32.4, -12.3
     - -11.2, -8.9, -8.0, -9.6
     - +59.7, +32.6, +57.5, +62.2
   * - xbar_tile, routed repairs
     - +18.4, +22.3, +10.4, +42.8
     - -7.2, -9.6, -4.2, -2.8
     - +56.9, +56.4, +52.2, +56.4

The partition has no run 36. Its run 32 is the layout of run 25. The plan
(Cell mix and stage margins) takes the margins from these and the earlier
runs.

Run 37: the partition passes, the top's column credits miss
------------------------------------------------------------

Run 37 started ``make -j2 signoff`` from an empty build folder on d020d68,
with the margins above and the targets 61, 46 and 6 ps in the partition and
85, 50 and 18 ps at the top. The partition passed:

.. code-block:: text

   SIGNOFF PASS column_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=78.526 period_ns=0.94118 setup_slack_ns=0.024371 hold_slack_ns=0.010268
   check_margins: PASS (9 of 9 classes)

The top's layout, timed by sign-off's ``slack`` check ahead of its full run,
missed setup:

.. code-block:: text

   -0.0056   slack (VIOLATED)   col_credit[5] -> input18539/Y (BUFx6f) -> u_pair2/col_credit[1]
   cts: u_pair2 in 11.5 ps, out 103.0 ps ..., clock 0.0 ps later by 0 buffers (asked 45.7, room 4.8 ...)

The column credit enters at the south edge and goes straight to a partition
pin. Its budget counts from a reference register whose clock arrives at
607.8 ps, and the partition's view asks 130.3 ps of setup behind a clock pin
that arrives at 220.1 ps. The top's clock tree stage wanted to delay every
partition's clock by 40 to 46 ps for these inputs and had no room under the
flat insertion bound. The port buffer (19 ps) was the only delay on the path
that the top owns. The full run was stopped before the top's sign-off.

Runs 38 and 39: unbuffered column credits
-----------------------------------------

The top's placement now removes the port buffers of ``col_credit[*]``
(``unbuffered_inputs``). Both runs rebuilt the top from run 37's floorplan
with run 37's partition:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement target
     - Placement
     - Clock tree
     - Routed repairs
     - Sign-off setup, hold
   * - 38
     - 85
     - 96.3 / 113.6, miss / 99.7
     - 82.9 / 36.1 / 54.0
     - 31.5 / 26.0 / 51.3
     - +23.0, +7.6
   * - 39
     - 115
     - 126.5 / 129.9 / 99.8
     - 74.3 / 42.5 / 51.4
     - 30.8 / 29.7 / 60.5
     - +12.7, +6.5

Without the buffers the worst placed input path became a logic path
(``rst_n`` to ``priority_mask[7]`` in shift mode), and run 39 met all nine
classes at the top. Both runs failed sign-off's ``electrical`` check, whose
verdict line was not read before the next run started:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 8 ports meet logic with no buffer or pad between: col_credit[0], col_credit[1], ...

Sign-off requires a buffer between every top port and the logic that it
reaches, so the change cannot stand.

Run 40: the top's full sign-off on ade61a2
------------------------------------------

Run 40 rebuilt the top in run 37's build folder on ade61a2 (``make
xbar_tile``; the partition's final layout, views and database came out
byte-identical to run 37's) and ran the top's full sign-off with
``--record``:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed   (port_buffers, the eight column credits)
   PASS  drc          3 of 3 items passed, 4263 s
   figures: ... cell_area_um2=8584.2 ... power_mw=462.91 period_ns=0.94118 setup_slack_ns=0.012723 hold_slack_ns=0.006481
   SIGNOFF FAIL xbar_tile (not signed off): 28 passed; failed: electrical

Every other check passed, among them slack, DRC, LVS, IR and levels. The
figures that ``--record`` wrote were not kept in ``runs/signoff.csv``, which
still holds run 32's. Commit
03c8ceb puts the port buffers back, which restores the flow of run 37,
whose top missed setup by 5.6 ps on the column credits. Release 1.2 was not
made. The ways left to the column credits are a faster port buffer, an
input repair in the partition aimed above its routed target, so that its
``col_credit`` pins ask less setup, and more room under the flat insertion
bound for the partitions' clocks.

RC fit on the current grid
--------------------------

The RC table was fitted at commit 382930e, before the top's grid was rebuilt.
It was fitted again on run 32's routed layouts and sign-off's extraction
(``scripts/fit_rc.py``), once with every net alike and once with the 1,000
top nets of the largest extracted stage delay weighted tenfold
(``--weighted-nets``). Each table was judged by ``scripts/check_rc_fit.tcl``
on run 32 itself, so these figures are in-sample:

.. list-table::
   :header-rows: 1

   * - Table
     - Nets beyond 10%
     - Mean error
     - Worst
   * - Fitted at 382930e (in the flow)
     - 23
     - 5.1%
     - -21.0% (net25731)
   * - Fitted on run 32, plain
     - 25
     - 5.2%
     - -25.0%
   * - Fitted on run 32, weighted
     - 19
     - 5.0%
     - -23.9%

Neither new table was taken into the flow, since neither would meet the
target even on the layout it was fitted to. Layer resistance fits exactly
(0.0% mean residual on the 200 judged nets). The per-layer capacitance of
each table, priced over each judged net's detailed route, lies 13 to 18%
below the extraction, because the fit gives every via a capacitance that the
table does not hold, while the flow's estimate after the check's global route
lies 2.7% above it (11.4% rms). The estimate therefore adds about 16% of
capacitance beyond the table, which was not traced.

The ten worst nets were compared one by one (detailed route against the
route guides stored in the database, by layer). Over the 200 judged nets the
guides are as long as the detailed route (ratio 1.002), but they use M3 71%
more and M5 27% and M7 16% less. Layer choice explains about 60% of the
variance of the wire part of the error and about 19% of the whole stage
error. The driver part is as large as the wire part (5.3 and 5.5 ps mean
absolute), and on 8 of the 10 worst nets it dominates: ``_15197_`` reads
+43.5 ps on its driver, where its layer choice predicts -11 ps. The stored
guides and a fresh global route gave the same lengths, so the route that the
router followed and the one that the check makes were not told apart.

Two remedies were not tried: estimates derived from the kit's extraction
rules in place of the layer table, which the router's estimator can follow,
and global routing layer adjustments set from the measured layer use.
