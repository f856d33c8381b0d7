Column credit budget in the partition's flow, and release 1.2
=============================================================

Run 37 built both levels on d020d68. The partition passed sign-off with all
nine stage classes at their margins, and the top built on it missed setup by
5.6 ps on the column credits (``col_credit[5]`` into ``u_pair2/col_credit[1]``)
and its routed input class by 21 ps against its margin of 18 ps (run record
Stage repair targets and margins measured again). Taking the credits' port
buffers out passed timing and failed sign-off's port buffer rule (runs 38 to
40). This record covers the cause inside the partition, the change, the two
trial layouts that judged it (runs 41a and 41b), the full build of run 41
and release 1.2, and the RC fit on that build.

Cause: the credit wire inside the partition
-------------------------------------------

The partition's ``col_credit`` pins sit on its south edge, under the column
outputs, and the output scheduler that counts the credits sits 298 um further
north, beside the north edge where ``col_credit_error`` leaves. Timed alone
with sign-off's constraints (run 37's partition, SS, functional mode), the
credit crossed that distance through four repeaters:

.. code-block:: text

   319.4  clock network delay (propagated), the reference register
   400.0  input external delay                                    719.4
    11.5  col_credit[1] (in)                                      730.9
    36.1  rebuffer9732/Y   (BUFx3_ASAP7_75t_SL)   16.9 fF         767.0
    42.7  rebuffer12300/Y  (INVx4_ASAP7_75t_SL)   16.6 fF         809.7
    50.5  rebuffer21395/Y  (INVx4_ASAP7_75t_SL)   18.7 fF         860.2
    51.1  rebuffer22487/Y  (BUFx6f_ASAP7_75t_SL)  20.0 fF         911.3
          six gates of the credit count                          1113.8  flits_in_flight[2]/D
   285.7  capture clock, 33.8 ps before the reference register
    67.4  slack (MET)

The partition's own timing left 67.4 ps, because its budget of 400 ps counts
from its own reference register (sign-off's ``at_mean_arrival``). At the top
the same pin is timed against the top's reference register (clock at
607.8 ps, input external delay 375 ps, port buffer 19 ps), while the partition's clock pin arrives at 220.1 ps: the
credit reaches the pin about 67 ps later, against the partition's clock,
than the partition's budget says. The top's clock tree stage could not delay
the partitions' clocks for it (no room under the flat insertion bound), and
the top owns no other delay on the path than its port buffer.

Change (33821e0)
----------------

The partition's flow times ``col_credit[*]`` with a budget of 500 ps instead
of 400 ps (``flow_input_budgets`` in the partition's settings, applied where
the flow reads its constraints). Sign-off, the timing views and the stage
slack runs keep the SDC's 400 ps. The extra 100 ps is the 67 ps by which the
top delivers the credits late against the partition's clock, the 21 ps by
which run 37's top missed its routed input margin, and the partition's routed
target of 6 ps, rounded up. With it the routed repair leaves the credit paths
at least 100 ps in sign-off's reading of the partition, and the top gains
the difference through the partition's views.

Trials 41a and 41b
------------------

Run 41a rebuilt the partition from run 37's floorplan with the change, at 8
threads; run 41b rebuilt the top from run 37's floorplan on 41a's views. Both
were judged by sign-off's ``slack`` and ``electrical`` checks and by
``scripts/check_margins.tcl``. Stage classes in ps (registers / inputs /
outputs):

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Placement
     - Clock tree
     - Routed repairs
     - Sign-off setup, hold
     - Margins
   * - 37
     - column_pair
     - 125.4 / 42.3 / 71.0
     - 90.4 / 6.8 / 63.9
     - 78.4 / 20.5 / 46.0
     - +24.4, +10.3
     - 9 of 9
   * - 41a
     - column_pair
     - 142.0 / 36.8 / 75.5
     - 91.6 / 11.1 / 63.8
     - 68.8 / 23.4 / 28.6
     - +24.0, +10.2
     - 9 of 9
   * - 37
     - xbar_tile
     - 103.0 / 126.1 / 99.7
     - 56.1 / 25.3 / 59.9
     - 25.6 / -3.2 / 32.9
     - -5.6, +8.1
     - 8 of 9
   * - 41b
     - xbar_tile
     - 103.2 / 126.6 / 89.0
     - 76.5 / 80.9 / 41.3
     - 31.9 / 42.6 / 35.3
     - +36.9, +8.8
     - 9 of 9

Stage classes are the stage slack in sign-off's modes (``make stage-slack``),
as ``scripts/check_margins.tcl`` reads them; run 37's were read again from
its build folder for this table.

The same credit path in 41a's partition, timed alone as above:

.. code-block:: text

   304.4  clock network delay (propagated), the reference register
   400.0  input external delay                                    704.4
     3.3  col_credit[1] (in)                                      707.7
    20.0  input10382/Y     (BUFx6f_ASAP7_75t_SL)                  727.7
   146.0  eight inverters (INVx6 and INVx8, SLVT), 12.4 to 21.6 ps each   873.7
          six gates of the credit count                          1046.4  flits_in_flight[2]/D
   264.9  capture clock
   114.1  slack (MET)

The wire now takes eight strong inverters at about 18 ps each in place of
four weaker stages at 36 to 51 ps, and the path from the pin is 44 ps
shorter. At the top the column credits left the worst input paths (the
routed input class became ``row_valid[7]``, 42.6 ps against 18 ps), and the
top's sign-off setup rose from -5.6 to +36.9 ps. Electrical passed at both
levels.

Run 41: make signoff from an empty build folder
-----------------------------------------------

Run 41 ran ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record`` on 33821e0 from an empty build folder (17:59 to
about 19:53 by the machine's clock). Its layouts came out the same as those of runs
41a and 41b (the same stage figures, cell areas and partition Liberty). Both
levels passed:

.. code-block:: text

   figures: ... cell_area_um2=5529 ... power_mw=78.553 period_ns=0.94118 setup_slack_ns=0.023965 hold_slack_ns=0.010178
   SIGNOFF PASS column_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          (xbar_tile)
   figures: ... cell_area_um2=8075.1 ... power_mw=461.83 period_ns=0.94118 setup_slack_ns=0.036861 hold_slack_ns=0.008837
   SIGNOFF PASS xbar_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make checks`` then ran every own check on the same build. All passed but
the RC fit:

.. code-block:: text

   check_clock: insertion 574.6 ps, limit 595 ps, PASS
   check_clock: skew 54.4 ps over 41091 registers, limit 100 ps, PASS
   check_flat_timing: func SS setup worst 37.0 ps between registers, ... PASS
   check_flat_timing: func FF hold worst 8.9 ps between registers, ... PASS
   check_slvt: SLVT share 10.8%, limit 32%, PASS      (column_pair; xbar_tile 10.3%)
   check_ir_split: VDD 0.921% + 0.332% = 1.253%, limit 2.0%, PASS
   check_ir_split: VSS 0.684% + 0.394% = 1.078%, limit 2.0%, PASS
   check_margins: PASS                                (both levels, 9 of 9 classes each)
   scan_shift_sim: PASS, 41172 flops on every chain of xbar_tile
   four_state_sim: PASS, no unknown control output after reset
   check_rc_fit: 200 worst nets from 132.4 to 184.1 ps, mean error 6.4%, worst -31.1%
   check_rc_fit: 42 of 200 nets beyond 10.0%
   check_rc_fit: FAIL

The floorplan, cell class, stage drift and bump feed point checks passed as
well, and make ended with the error of ``check-rc-fit`` alone.
``signoff run --release`` passed the partition on the same build (29 passed;
``drc``, ``mutants`` and ``record`` among them), and the top (30 passed;
``levels``, ``drc`` and ``record`` among them, ``drc`` in 4,576 s).
``make handoff`` built and checked every hand-off view of both levels from
these layouts (exit 0; Liberty against the layout's port timing within
1.65 ps at the top).

Cost of the budget, against run 32 (release 1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - column_pair, run 32
     - run 41
     - xbar_tile, run 32
     - run 41
   * - Placed cells
     - 38,531
     - 38,042
     - 64,310
     - 61,193
   * - Setup repair cells
     - 2,482
     - 2,314
     - 1,167
     - 1,761
   * - Hold buffers, all paths
     - 7,777
     - 7,371
     - 15,615
     - 13,354
   * - Cell area (um2)
     - 5,558
     - 5,529
     - 8,255
     - 8,075
   * - Power at the workload (TT)
     - 78.6 mW
     - 78.6 mW
     - 462.7 mW
     - 461.8 mW
   * - Setup, hold (sign-off)
     - +11.4, +10.6 ps
     - +24.0, +10.2 ps
     - +14.8, +7.3 ps
     - +36.9, +8.8 ps
   * - Flat insertion, skew
     -
     -
     - 572.1, 53.6 ps
     - 574.6, 54.4 ps
   * - IR drop, top and partition (VDD)
     -
     -
     - 1.34%
     - 1.25%

The extra budget cost no cells: the partition has 489 fewer placed cells
than run 32's and the top 3,117 fewer, mostly hold buffers (not traced
further). The top's clock tree stage delayed three partitions' clocks by
14.8 to 28.9 ps with one or two buffers each (asked 8.6, 10.2 and 27.4 ps;
the fourth asked 2.5 ps and got none). Setup and hold at sign-off, the flat
insertion and skew, and IR stayed within their limits.

Margins with run 41
-------------------

Run 41's drift (sign-off's worst slack of each class less the stage's) was
added to the runs that set the margins. Six margins rose and none fell:

.. list-table::
   :header-rows: 1

   * - Class
     - Drift in run 41 (ps)
     - Margin before
     - Margin now
   * - column_pair, clock tree, outputs
     - -13.4
     - -20
     - 14
   * - column_pair, routed, outputs
     - +21.8
     - -27
     - -21
   * - xbar_tile, clock tree, registers
     - -39.6
     - 33
     - 40
   * - xbar_tile, clock tree, inputs
     - -37.1
     - 12
     - 38
   * - xbar_tile, routed, registers
     - +5.0
     - -10
     - -5
   * - xbar_tile, routed, outputs
     - +51.9
     - -52
     - -51

``scripts/check_margins.tcl`` with the raised margins, run again on run 41's
build folder, passed both levels (9 of 9 classes each; the smallest room is
the partition's placed input paths, 36.8 ps against 35 ps). The stages'
repair targets follow the largest margin of each stage and did not change
(the top's clock tree keeps its 50 ps, above the new 40 ps), so the flow and
the layouts are unchanged.

RC fit
------

``scripts/check_rc_fit.tcl`` on run 41 (the table in the flow, fitted at
commit 382930e) gave 42 of 200 beyond 10% (mean 6.4%, worst -31.1%), against 23 in run 32. The 200 judged nets are now mostly weak
repeaters: 91 of them are driven by ``BUFx2_ASAP7_75t_R`` (27 of the 42
beyond 10%), and all of the ten worst are driven by ``load_slew`` buffers
(``BUFx2_ASAP7_75t_R``) in the north strip, at 130 to 160 ps a stage; eight of
them reach loads 42 to 60 um away. Nine of the ten read the estimate 23 to 31%
below the extraction, and one 22.5% above:

.. code-block:: text

   check_rc_fit: net42809   extracted 147.5 ps, estimated 101.6 ps, -31.1%   load_slew42808 (BUFx2) -> u_pair0/row_write[6]
   check_rc_fit: net42902   extracted 149.1 ps, estimated 106.8 ps, -28.4%   load_slew42901 (BUFx2) -> rebuffer13013
   check_rc_fit: net43876   extracted 155.2 ps, estimated 111.2 ps, -28.4%   load_slew43875 (BUFx2) -> rebuffer11456

The detailed route of ``net42902`` runs 60 um east along the strip but climbs
20 um north and back in a staircase of M6 and M7 segments with a via at each
step, and the strip's global route ends with 1,313 gcell edges over the
adjusted capacity (all with free tracks) after the global routing stage's repairs.

Three probes, on the layout of run 41b (the same layout as run 41), each run
by a scratch copy of the check that was not committed:

.. list-table::
   :header-rows: 1

   * - Probe
     - Nets beyond 10%
     - Mean error
     - Worst
   * - The check as it stands
     - 42
     - 6.4%
     - -31.1%
   * - Capacity of M2 to M7 cut by 40 to 70% over the north strip before the check's global route
     - 42
     - 6.4%
     - -31.1%
   * - Every signal wire removed before the check's global route
     - 63
     - 8.3%
     - -29.3%
   * - Estimates from the kit's extraction rules in place of the layer table
     - 54
     - 7.7%
     - -32.3%

The first two give the same figures to the last digit, and the check's
global route took 1.1 s against 13.5 s once the wires were removed. The
check's global route on the routed database does not route afresh. This
record concluded from it that the check follows the detailed wires, so that
its error lay in the layer table and not in the route. That was wrong: the
check keeps the flow's own last global route, and a comparison net by net
(run record Routed slew repairs and the RC fit) showed the router taking
the worst nets over 1.4 to 1.8 times the length of that route. A fresh
global route (third row) is further off.
Estimates from the kit's extraction rules, which the router's estimator can
take, were worse than the fitted table.

The two tables fitted on run 32 in the previous round (run record Stage
repair targets and margins measured again) were judged out of sample on run
41's layout: 41 of 200 beyond 10% with the plain fit (mean 6.6%, worst
-32.8%) and 42 with the weighted fit (mean 6.4%, worst -31.9%), against 42
with the table in the flow. No run was built with either, since the misses
ask 29 to 40% more capacitance on the coupled nets (below), which neither
table's change of a few percent gives.

A fourth probe (run 41c) rebuilt the top from run 37's floorplan with
``BUFx2_ASAP7_75t_*`` barred from the top's repairs, so that the long wires
get stronger drivers. The check then gave 36 of 200 beyond 10% (mean 6.0%,
worst -23.9%), but sign-off's hold failed by 14.0 ps on ``row_data`` inputs
in capture mode at FF, and the placed input class missed its margin (108.6
against 115 ps). The change was not taken.

Nine of the ten largest errors have the same sign: the extraction reads 20
to 30% more delay than the table on long weak-driven wires of the north
strip, which run beside the 128-bit row buses. The wire capacitance of the
ten nets, read by the timer from sign-off's extraction and from the check's
estimate on run 41's build (scratch script, not committed), shows where it
comes from: on the nine nets read low the extraction holds 29 to 40% more
wire capacitance than the estimate (``net42902``: 25.4 fF against 15.8 fF),
and coupling to neighbouring nets is 40 to 56% of their extracted
capacitance (68% on ``net43025``, the one read high). Most of the extra
capacitance on these nets is extra length: the router took them over 1.4 to
1.8 times their global routes (``net42902``: 137.6 um against 91.2 um), as
the correction above says. The
remedies left are spacing rules on the long north strip nets, which would
lower their coupling and need routing room that the strip does not have
spare, or an estimate that counts neighbours. Neither was tried, and the
target stays open in ``signoff/pending``.
