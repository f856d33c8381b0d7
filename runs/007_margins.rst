Stage margins, scan chain ends and clock balance
================================================

Run 15 left the top's stage margins open: the flow ended its clock tree at
-33.5 ps and its routed repairs at -2.4 ps against 5 ps, while sign-off read
+20.7 ps. Runs 16 to 23 found the cause, mended the layouts that it pointed
at, and set the margins again by path class. Every layout here was built by
``make`` at 8 threads, and each was judged by sign-off's ``slack`` and
``electrical`` checks (``signoff run ... --only``, own output folder), with
``timing`` as well in runs 16 to 18. Run 24 then built both levels from an
empty build folder with ``make signoff``. Layouts repeat exactly at a fixed
thread count, and the layout tool gave the same layouts at 4, 6 and 8 threads.

Run 16: why the flow and sign-off disagree
------------------------------------------

Run 16 rebuilt the layouts of run 15 from commit 2214544 (the same final DEF)
and timed each stage again as sign-off times the layout, one mode and the
slow corner a session (``scripts/stage_slack.tcl``). In functional mode the
top still read -35.0 ps after the clock tree and -24.3 ps after the routed
repairs, on the scan outputs of the partitions' last chains. So the modes
were not the cause. The same path in the two timers:

.. code-block:: text

   flow, 7_eco, func, SS   u_pair0/clk 254.0 ps, u_pair0/scan_out[11] arc 915.8 ps
                           reference register pair_write[13]: 461.6 ps (early) + 25.7 ps CRPR
                           slack -24.3 ps
   sign-off, func, SS      u_pair0/clk 257.6 ps, same arc 915.8 ps
                           reference register g_row[4].data[119]: 546.2 ps (late)
                           slack +30.2 ps

The launch side agrees within 4 ps. An output port's budget counts from a
reference register's clock (``at_mean_arrival``), and for setup the flow's
timer takes the early arrival there and sign-off's the late one, about 59 ps
apart here. Register paths gained 14.5 ps from the flow to sign-off in the
same run, and the input paths lost 17.9 ps. One margin for all paths cannot
hold those three, so the stage figures are now split into register, input
and output paths (plan, Cell mix and stage margins).

The partition's last scan chain ended at its south edge, and its
``scan_out[11]`` took 570 ps of repeaters to the north edge, where every scan
port lies.

Run 17: scan chains that end at their ports
-------------------------------------------

``flow/scripts/scan_stitch.tcl`` now cuts each domain into vertical strips of
equal count and walks each strip along an even number of upright passes, so
that every chain starts and ends in the north. The scan outputs left the
worst paths, but the top's placement moved with its own chains, the tree
came out 38 ps deeper at the top's registers (mean 542 ps against 506 ps),
and the partitions' clock pins stayed where they were:

.. code-block:: text

   fail setup/func/SS: -0.027323 ns (at least 0), col_credit[5] to u_pair2/col_credit[1]; 5 of 24888 endpoints miss
   fail slew/func/SS: 2 pins over; worst u_row_bus.g_row[1].data[42]$_DFF_P_/D 0.3887 ns (at most 0.32)

and the partition of this run, on sign-off's ``slack`` check:

.. code-block:: text

   fail setup/func/SS: -0.000387 ns (at least 0), row_write[13] to g_entry[6].u_gate.u_icg/ENA

Run 18: partition clocks balanced in and out
--------------------------------------------

The column credit inputs go from a top port through one buffer into a
partition, whose clock the tree balances with the top's registers, so their
slack is set by where the tree leaves the partition's clock pin, while the
paths out of the partition had 40 ps to spare. After the tree, the clock tree
stage now puts buffers beside each partition's clock pin until it arrives
half the difference between the worst path out and the worst path in later,
up to 40 ps. Each partition got two or three buffers (29 to 43 ps). The top
then passed ``slack`` and ``electrical``: setup +14.8 ps.

Run 19: a wider setup margin in the partition (dropped)
-------------------------------------------------------

A setup repair margin of 10 ps in the partition made its entry gates' enables
worse, not better: -28.0 ps after the clock tree and -2.2 ps after the routed
repairs in the flow, against -10.1 and +5.1 ps without it. The enable's path
is a buffer, an OR gate and two inverters from the pin, and no repair shortens
it. The change was not kept.

Run 20: clock gates clocked later
---------------------------------

An entry clock gate sits about 160 ps ahead of the registers' mean in the
tree, and the input budget of ``row_write`` counts from that mean, so the
enable had about 110 ps for its logic and wire. The clock tree stage now gives
each gate whose enable holds less than 20 ps buffers at its clock pin, by half
the difference between the slack of the paths that its registers launch and
that of its enable, up to 40 ps. The entry gates of rows 2 to 7 got three
buffers each (42 to 49 ps). The partition passed ``slack`` and
``electrical``: setup +7.7 ps, hold +10.5 ps. The top on it passed ``slack``
(setup +8.2 ps) and failed ``electrical``:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst rebuffer25567/A 0.3651 ns (at most 0.32)

That net, from a buffer that the routed repairs had added, runs 86 um from
its driver to its load and was rerouted over 222 um; the flow's own
extraction read 370 ps there after its last reroute.

Runs 21 and 22: routed repairs in rounds
----------------------------------------

The routed repairs now run again while slew misses remain or hold lies under
its margin, up to three rounds. Run 21 repeated slew repair alone and left
hold at 2.4 ps in the flow and 1.9 ps at sign-off, so later rounds repair hold
too. Run 22: two rounds, no slew miss, hold 8.2 ps in the flow; sign-off
setup +7.7 ps, hold +7.7 ps.

Run 23: the balance as sign-off sees it
---------------------------------------

Run 22's top ended its clock tree at 18.0 ps on input paths and 20.7 ps on
output paths, and sign-off then read the outputs at +72.4 ps and the inputs
at +7.7 ps. The partition clock balance now credits the paths to output ports
with 50 ps, the smallest gain that they showed from the clock tree to
sign-off in runs 16, 18 and 22, with up to 60 ps of delay. Each partition got
four or five buffers (55 to 69 ps). Sign-off: setup +8.5 ps, hold +7.6 ps,
``slack`` and ``electrical`` passed.

Stage figures by class
----------------------

Worst setup slack over the three modes in ps, from ``scripts/stage_slack.tcl``
and sign-off's endpoint tables. The drift table and the margins set from runs
16 to 22 are in the plan.

.. list-table::
   :header-rows: 1

   * - Run, level
     - Stage
     - Registers
     - Inputs
     - Outputs
   * - 16, top
     - place, tree, routed, sign-off
     - 69.1, 57.2, 24.7, 39.2
     - 94.2, 33.0, 38.6, 20.7
     - 19.1, -35.0, -24.3, 30.2
   * - 18, top
     - place, tree, routed, sign-off
     - 19.2, 80.5, 12.5, 31.4
     - 96.1, 34.3, 18.6, 14.8
     - 77.1, 6.2, -1.9, 56.2
   * - 22, top
     - place, tree, routed, sign-off
     - 39.5, 56.2, 3.0, 41.5
     - 92.3, 18.0, 5.7, 7.7
     - 102.4, 20.7, 15.9, 72.4
   * - 23, top
     - place, tree, routed, sign-off
     - 39.5, 28.4, 27.4, 56.0
     - 92.3, 30.6, 1.3, 8.5
     - 102.4, -2.7, 6.0, 60.9
   * - 16, partition
     - place, tree, routed, sign-off
     - 121.6, 31.6, 66.6, 93.1
     - 32.0, -3.5, 12.8, 8.6
     - 63.9, 35.2, 10.7, 53.4
   * - 17, partition
     - place, tree, routed, sign-off
     - 101.9, 13.6, 53.7, 61.7
     - 33.8, -10.1, 5.1, -0.4
     - 77.2, 17.8, 14.3, 43.6
   * - 20, partition
     - place, tree, routed, sign-off
     - 101.9, 104.6, 22.6, 43.4
     - 33.8, 23.5, 13.2, 7.7
     - 77.2, 46.5, 24.1, 56.0

Run 21's top read -1.3, 10.7 and 15.7 ps after its routed repairs and 36.2,
8.6 and 71.6 ps at sign-off. Run 20's top read 25.2, 8.2 and 71.5 ps at
sign-off. Against the margins, run 23's top misses at the clock tree on
register paths (28.4 ps against 50 ps) and after the routed repairs on input
paths (1.3 ps against 18 ps), and the partition of runs 20 to 24 misses at
placement on input paths (33.8 ps against 35 ps). Both stay in
``signoff/pending``.

Run 24: the first final run
---------------------------

``make -j2 signoff`` from an empty build folder on commit 732ec3a. The
partition failed sign-off's ``clocks`` check:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.049065 ns (at most 0.047059), g_entry[6].flit[19]$_DFF_P_/CLK at 0.3437, mean 0.2947; 14 of 1700 port registers over

The entry registers hold ports, and their gate's 48 ps of delay took them
past the port skew limit. The gate delay now stops before the gate's latest
register comes within 12 ps of the limit (commit 438135f); the entry gates
got 20 to 29 ps. A check run of that partition (``--only
clocks,slack,electrical``) passed all three groups. Run 24 was stopped
before its top's verdict.

Run 25: the final run
---------------------

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` from an
empty build folder on a clean clone of 438135f, started at 23:53 and ended at
01:49 UTC (115.5 minutes) with make's error below, then ``make -k -j4
checks`` on the same build (7 minutes).

.. code-block:: text

   SIGNOFF PASS column_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail column_pair: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL xbar_tile (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=147.94 period_ns=0.94118 setup_slack_ns=0.009596 hold_slack_ns=0.007966 ...

The Makefile of 438135f started the top's sign-off as soon as the top's
layout was done, beside the partition's sign-off, which passed 30 minutes
later. The top's ``levels`` check found no partition verdict, and its power
left out the partitions (147.9 mW; with the partitions' 78.6 mW each, about
462 mW). Commit ef49c47 starts the top's sign-off after the partition's. The
layouts do not depend on it.

``signoff run --release`` on the partition of run 25 passed (28 checks,
28.5 minutes), with every figure equal to the sign-off run's but the
simulation's run time. ``signoff run --release`` on the top was started at
00:50, after the partition's verdict, and beside the top's DRC of the make
run, and took 105 minutes:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       22 of 23 items passed, 0 s
           fail power_mw: 462.28, recorded as 147.94 (within 2.96)
   SIGNOFF FAIL xbar_tile (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Every check of the design passed; the one failure compares the run's power
with the figure that the misordered run recorded, which left out the
partitions. Against the README's figures from the make run, the release run
differs only where the partitions count: power 462.3 mW against 147.9 mW,
memory and partition power 432.9 mW against 118.5 mW, and static drop
6.45 mV (0.92%) against 6.40 mV (0.91%) on ``VDD``. Setup, hold, cells, area
and every other figure are equal. ``make handoff`` then built and checked the views
of both levels from run 25 (exit 0, 1 minute).

The own checks of run 25:

.. code-block:: text

   check_floorplan: PASS (both levels)
   check_slvt: SLVT share 10.3%, limit 32%, PASS
   check_slvt: SLVT share 13.8%, limit 32%, PASS
   check_clock: insertion 598.4 ps, limit 595 ps, FAIL
   check_clock: skew 78.2 ps over 41091 registers, limit 100 ps, PASS
   check_rc_fit: 200 worst nets from 127.8 to 229.4 ps, mean error 7.5%, worst -50.2%
   check_rc_fit: 53 of 200 nets beyond 10.0%
   check_rc_fit: FAIL
   count_cells: PASS (both levels)
   stage_drift: done (both levels)
   bump_sources: the feed points equal signoff/xbar_tile.power.toml
   check_margins: FAIL (3 of 9 classes in the partition, 4 of 9 at the top)
   check_ir_split: VDD 0.914% + 0.416% = 1.330%, limit 2.0%, PASS
   check_ir_split: VSS 0.688% + 0.393% = 1.080%, limit 2.0%, PASS
   scan_shift_sim: PASS, 41172 flops on every chain of xbar_tile
   FOUR STATE PASS

``make checks`` stopped the margin check after the partition failed, so the
top's was run by hand on the same build. The flat insertion is new: the
partitions' clock delays (29 to 56 ps) and the entry gates' (up to 29 ps)
add up at u_pair0's entry registers, and no step of the flow bounds them by
the insertion limit. The RC fit is worse than run 15's (23 of 200), on a
layout whose top placement moved with the partitions' new views.
