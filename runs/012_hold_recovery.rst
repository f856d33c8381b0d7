Hold buffer recovery, and release 1.4
=====================================

Release 1.3 (run 42, layouts of ad56a70) passed the sign-off command at both
levels, and a fifth of its placed cells were hold buffers: 42,611 of 213,863
over the tile, all BUFx2 or BUFx4 in RVT or SLVT from hold repair, since the
platform bars its hold cells. This record finds the causes of those buffers
by endpoint group, removes three of them at the cause (the order of the scan
chains, the clock of the memories and the hold buffers that placement adds
with ideal clocks), covers the five trials that judged the changes (runs 43a
to 43e) and run 43, from which release 1.4 is made.

The figures of this record come from ``scripts/count_cells.tcl`` (cells by
class), ``scripts/hold_groups.tcl`` (hold buffers by endpoint group, with the
fast corner's path to the endpoints that take the most), the logs of each
stage, and two scratch scripts that are not committed: one lists each scan
link's launch and capture flip-flop, their clock leaves and their clock
arrivals at FF and the hold buffers on the link, the other each memory pin's
hold slack, setup slack and driver. Where a trial's cell count is given, it
comes from ``scripts/count_cells.tcl`` run against run 42's sign-off count,
so its sum check fails by design there; the classes are still counted in
full.

Where run 42 stood
------------------

Hold buffers by endpoint group on run 42's final databases, read with
sign-off's extraction (``scripts/hold_groups.tcl``; a buffer whose endpoints
fall in several groups is counted under all of them):

.. code-block:: text

   column_pair                                                 xbar_tile
   crosspoint staging and read-ahead + memory inputs  2,821    row inputs                     5,076
   shift                                              1,968    memory inputs                  4,159
   memory inputs                                      1,429    shift                          3,731
   entry registers (row inputs)                       1,018    register file                     80
   crosspoint staging and read-ahead                     68    row bus repeaters                 41
   crosspoint counters and pointers + memory inputs      56    other                             18
   other, and shift with another group                   11    credit counters and return         7
                                                               row schedulers, and shift with
                                                               another group                     15
   all hold buffers                                   7,371    all hold buffers              13,127

Hold buffers added at each stage (the log's hold repair messages, run 42).
Placement has no hold repair of its own, but the router's setup repair ends
with one, with ideal clocks:

.. code-block:: text

                 placement  clock tree  global route  routed repairs
   column_pair       1,329       3,995         1,685             397
   xbar_tile            27       9,083         2,945           1,074

Three groups make nearly all of them: shift paths, the memories' inputs
(with the staging registers that share the write data nets), and the data
inputs from the ports (the partition's entry registers, the top's row input
registers). A fourth cause sits in the flow: the hold buffers that placement
adds with ideal clocks.

Shift paths: the derates on the clock paths that a link does not share
-------------------------------------------------------------------------

A scan link is a QN driving the next scan-in with no logic between. At FF
its hold slack is the clock-to-output delay (35 to 55 ps), less the skew
between the two clocks, the hold uncertainty of 8 ps, the flow's hold margin
of 6 ps, the SI pin's hold (about 0 to 6 ps) and the derates: the early and
late derates of 5% apply to the part of the two clock paths that the
flip-flops do not share, and the reconvergence credit gives back only the
shared part. Two flip-flops on one clock leaf share all but the last wire;
two whose clocks part near the root lose 10 to 20 ps to the derates alone.

Run 42's links, read on the final databases with sign-off's extraction:

.. code-block:: text

                 links   between leaves   hold buffers on them   within one leaf   hold buffers on them
   column_pair   7,891           3,572                   1,950             4,307                       0
   xbar_tile     9,608           4,901                   3,707             4,693                       0

   hold buffers on links by nominal skew at FF (capture less launch, early arrivals)
                 skew <= 0 ps      0 to 10 ps     over 10 ps
   column_pair   631 on 4,133     1,007 on 3,602   312 on 144
   xbar_tile   1,352 on 4,965     2,022 on 4,518   333 on 111

So the nominal skew is not the cause: links whose capture clock arrives
before their launch clock still took 631 buffers in the partition. One such
link in run 42's partition, from ``g_column[1].g_row[1]...g_ahead[0].flit[127]``
to ``g_column[1].g_row[2]...stage_first[41]/SI``: the two clock paths part
after the second buffer of the tree (``clkbuf_1_0_0_clk``, 63.8 ps), the
launch clock arrives at 173.9 ps and the capture clock at 206.7 ps with the
late derate, of which the reconvergence credit returns 8.3 ps. The chains
were stitched by location before the tree existed, so every second link
joined two leaves.

Fix (flow/scripts/scan_reorder.tcl, a stage of its own inside the clock tree
step, after the tree and its skew buffers and before the tree's repairs): each
chain keeps its flip-flops, ports and length, and is ordered again on the
built tree. At each depth of the tree the chain takes all its flip-flops on
one branch before it goes on to the next, nearest first, so consecutive
flip-flops share a leaf wherever the chain's members allow and the links
that change leaf go between branches that part as low as they can.
Synchronizer pairs stay together, first stage first, and falling-edge
flip-flops stay at the end. Each chain's leaf changes, links whose capture
clock is more than 10 ps later than their launch clock, the worst such
difference and the Manhattan length of its links are written before and
after to ``reports/scan_reorder.rpt``; the new order, a line per flip-flop,
to ``reports/scan_order.rpt``, and the chains' ends to
``reports/scan_chains.rpt``.

The chains stay the strips that the stitch cut, so a chain still crosses
every leaf that its strip cuts: in run 43 the leaf changes fell from 3,572 to
1,325 in the partition and from 4,911 to 838 at the top. The links got
longer, since a chain now walks branch by branch instead of in upright passes
and then returns to its old last flip-flop near the north edge (see the
failure of trial 43d below): 18.3 to 33.0 mm over the partition's 12 chains
and 20.4 to 29.5 mm over the top's. A link within one leaf holds without
a buffer up to about 15 ps of skew (33 ps of clock-to-output at FF with the
early derate, less 8, 6 and the SI pin's hold). After the reorder (run 43) the
worst link of the partition has its capture clock 20.6 ps after its launch
clock at FF (chain 9) and 22 links of the partition are more than 10 ps late, so a
few links still take one or two buffers. No link comes near the
clock-to-output delay, where a lockup latch would cost less than the
buffers, so no lockup latch was added; the top's worst link is
9.5 ps late (chain 53) and none is more than 10 ps late.

A chain that was cut from the leaves of the whole domain would change leaf
about 400 times in the partition instead of 1,325, at the price of chain
ends far from the ports on the north edge. That was not tried.

Memory inputs: the memory clocked two buffers after its launching registers
----------------------------------------------------------------------------

Every memory gets a clock buffer of its own before the tree is built, so that
it is a sink of the register tree (doc: Clock tree). The tree builder then
gave that buffer's output net a root buffer of its own (``clkbuf_0_clock_driver_N_net``,
a BUFx16f), so the memory was clocked two buffers after the registers around
it. Run 42's partition, at FF with sign-off's extraction:

.. code-block:: text

   launch  g_column[1].g_row[4].u_crosspoint.stage_first[77]/CLK            172.96 ps
   data    QN 37.24, INVx1 26.92, wire 7.41 ->  .../u_sram.u_macro/wd_in[77] 244.52 ps
   clock   clkbuf_leaf_14_clk 142.12, clock_driver_12 (BUFx4f) +25.32,
           clkbuf_0_clock_driver_12_net (BUFx16f) +15.22, wire 3.93     -> clk  186.59 ps
   hold    uncertainty 8.00, reconvergence -13.59, library hold 50.00    required 231.00 ps
   slack   13.52 ps, with no hold buffer on this pin; its neighbours took up to 4

The memory's 50 ps hold comes from its typical-only view and is an estimate,
as are all figures that rest on it.

Choices, judged at the clock tree stage and in full layouts:

.. code-block:: text

   choice                                              memory clock   worst input   worst read   hold buffers     memory-input
                                                       at SS (ps)     setup (ps)    setup (ps)   at the tree      hold buffers, final
   a  as run 42 (buffer, then the tree's root buffer)   272 to 278    -32.9 to 97.0  376 to 484   3,995 (run 42)   1,429 (run 42)
   b  root buffer taken out (trial 43b)                 within 1 ps of a in the placement estimate   1,959            648
   c  BUFx12f as the memory buffer, before the tree    252 to 264    the tree changed; 6,039 hold buffers at the tree stage, not kept
   d  root buffer out, buffer made BUFx12f after the   255 to 263    -46.1 to 83.5  392 to 500   809 (run 43)     128 (run 43)
      tree (trial 43d, run 43)

Choice d clocks each memory about 16 ps earlier at SS than choice a (16.0 ps
on average, 14.9 to 17.0 ps, over the 16 memories of run 43's partition at
the tree stage):
the read path into the eight-way column multiplexer gains that much (its
worst read setup went from 376.2 to 392.6 ps), and the memory inputs' setup
gives it up (the worst, ``g_column[0].g_row[1]``, from -32.9 to -46.1 ps
before the tree's repairs, which then repair it; at sign-off the partition's
worst setup, +25.5 ps, is a memory address input, ``cfg_col_limit[5]`` into
``g_column[0].g_row[7]...addr_in[4]``). Choice c changed the tree itself, because
the builder balanced a larger input pin, and took three times the hold
buffers; it was dropped. Choice d was taken at both levels. At the top the
memories' inputs have over 140 ps of setup to spare, and the earlier clock
(9.0 ps at SS on average in run 43's estimate at the tree stage) changed
their hold buffers little (3,929 in trial 43b, 3,901 in 43d): there
the memory is clocked late against the row input registers that write it
because those registers sit under their row's clock gate and leaf, and the
paths part five levels below the root (run 42: launch 355 ps, capture 409 ps
at FF with the late derate, reconvergence credit 34.6 ps).

Placement's hold buffers
------------------------

The placement stage has no hold repair of its own, but the router's setup
repair ends with a hold pass, and with ideal clocks it buffered 1,329 paths'
worth in the partition (199 in the first setup repair and 1,130 in the
second, nearly all on the memory inputs, where the 50 ps hold shows even with
ideal clocks) and 27 at the top. No later stage revisited them: the tree's
hold repair only adds. From 5003ed4 the clock tree step takes every hold
buffer out before its repairs (by name, and only when there are any). On
trial 43d's tree (partition, 4 threads) the tree's hold repair then ended
with 809 hold buffers in place of 2,191 (trial 43e), with setup at the tree
stage at -14.2 ps before the later stages' repairs (-14.3 ps with them kept).

Data inputs from the ports
--------------------------

The inputs' minimum budget is 0 ps from the clock at the reference register
of ``at_mean_arrival``. For hold, the timers take that reference's early
clock and the capturing register's late clock, with no reconvergence credit,
since the launch is a port. In run 42's partition the entry registers
capture at 203 ps at FF against a reference at 176 ps (27 ps: the late
derate over 200 ps of insertion and the entry gates' own place in the tree),
which took four buffers on each of many row data bits (1,018 in all). At the
top the row input registers capture at 414 ps against 359 ps (55 ps: the
derates over 410 ps of insertion), and the 1,024 row data bits took 5,076
buffers. A clock change would have to clock these registers 30 to 55 ps
before the mean register arrival, while the port skew limit keeps every
port register within 5% of the period (47 ps) of the mean, and the partition's
entry gates are clocked up to 19 ps later on purpose for their enables'
setup (doc: Clock gating). No clock or placement change was found that
removes this group; it stays, and is the largest hold group at the top.

The other groups are small: the top's register file takes 80 (the
partitions' error flags reach it with up to 9 buffers, the paths starting at
a partition's output, whose fast view gives the clock-to-output), the row bus
repeaters 41 and the row schedulers and credit return under 20.

Output budgets in the flow
--------------------------

The flow's timer reads the paths to output ports 50 to 57 ps worse than
sign-off after the routed repairs, because for setup it takes the early clock
at the budget's reference register and sign-off the late one; the routed
output margins are -21 ps (partition) and -49 ps (top) for that reason. The
flow could credit those paths with the reference register's spread between
early and late arrival in its own reading of the constraints, and the class's
drift would then have to be measured again before its margin changed. That
was not done in this release; the margins stay as they were, and the
output paths are still repaired against the flow's reading.

Hold repair and setup
---------------------

Each stage now logs the hold buffers before and after each setup and hold
repair and the setup slack and total negative slack that the hold repair
leaves. Run 43:

.. code-block:: text

   column_pair
   place: setup repair, 0 hold buffers before and 199 after
   place: setup repair, 199 hold buffers before and 1329 after
   cts: took out 1329 hold buffers from placement, 0 left
   cts: setup repair, 0 hold buffers before and 34 after
   cts: hold repair, 34 hold buffers before and 809 after, setup wns -14.2 to -14.2 ps, tns -71.3 to -71.3 ps
   groute: setup repair, 809 hold buffers before and 864 after
   groute: hold repair, 864 hold buffers before and 1848 after, setup wns -1.3 to -1.3 ps, tns -1.3 to -1.3 ps
   eco: setup repair, 1848 hold buffers before and 1848 after
   eco: hold repair, 1848 hold buffers before and 1998 after, setup wns 10.6 to 10.6 ps, tns 0.0 to 0.0 ps
   xbar_tile
   place: setup repair, 0 hold buffers before and 39 after
   place: setup repair, 39 hold buffers before and 54 after
   cts: took out 54 hold buffers from placement, 0 left
   cts: setup repair, 0 hold buffers before and 57 after
   cts: hold repair, 57 hold buffers before and 6819 after, setup wns 55.2 to 55.2 ps, tns 0.0 to 0.0 ps
   groute: setup repair, 6819 hold buffers before and 6848 after
   groute: hold repair, 6848 hold buffers before and 8634 after, setup wns -32.8 to -32.8 ps, tns -97.8 to -97.8 ps
   eco: setup repair, 8634 hold buffers before and 8634 after
   eco: hold repair, 8634 hold buffers before and 8882 after, setup wns 17.6 to 17.6 ps, tns 0.0 to 0.0 ps

Hold repair left setup slack and total negative slack unchanged at every
stage of both levels, so it does not undo setup repair on the same paths.
Setup repair ends with a hold pass of its own, which adds a few tens of hold
buffers at each stage (and at global route the top's setup repair took 56
out). The hold margin of 6 ps still holds with the new clock and chains:
sign-off's hold is +6.8 ps in the partition and +5.1 ps at the top (run 42:
+10.2 and +9.0), against the flow's last +7.0 and +8.0 ps, a loss of 0.2 and
2.9 ps, within the 2.4 to 12.3 ps measured before (doc: Hold margin), and
sign-off stays above zero.

Trials
------

Each trial starts from run 42's placed databases (``3_place``) and runs the
later stages and ``signoff run --only slack,electrical``; the top's trials
use run 42's partition views. The cell counts are ``scripts/count_cells.tcl``
on the trial's final database; "shift" includes the few buffers that serve
shift and functional paths together.

.. code-block:: text

   trial  change                                   level         placed  hold: memory  other  shift   setup   hold   RC fit
   42     release 1.3                               column_pair   38,042        1,429  3,968  1,974   +24.0  +10.2
                                                    xbar_tile     61,695        4,159  5,224  3,744   +44.5   +9.0   29 of 200
   43a    scan reorder                              column_pair   36,050        1,269  3,802    237   +21.0  +10.6
                                                    xbar_tile     59,819        4,228  6,440    195   +19.2   +9.6   not measured
   43b    43a and the memory root buffer out        column_pair   34,946          648  3,359    244   +21.2  +10.3
                                                    xbar_tile     58,277        3,929  5,263    235   +64.1   +9.1   29 of 200
   43c    43b with a BUFx12f memory buffer before   column_pair   tree stage only: 6,039 hold buffers added there, not kept
          the tree
   43d    43b and the memory buffer made BUFx12f    column_pair   33,757          212  2,613    239   +19.0  +10.6
          after the tree (commit 1549f17)           xbar_tile     59,139        3,901  6,074    238   +30.4   +9.1   31 of 200
   43e    43d, the chains' last flip-flop kept,     column_pair   32,821          128  1,633    237   +25.5   +6.8
          placement's hold buffers taken out
          before the tree (5003ed4)

Setup and hold are sign-off's (``--only slack,electrical``). The RC fit of
trial 43a was not measured: its build folder was removed before the check
ran, to make room. The top's functional count moves by several hundred
between trials with the same top scripts (43b and 43d differ only in the
memory buffer, which the top's estimate hardly sees), partly because hold
buffers that served a scan link and a functional path together in run 42
were counted under shift there and serve only the functional path once the
link needs none. Trial 43d's top ran its clock tree stage at 4 threads and the
rest at 8, and 43b's at 6: the trial layouts do not repeat one another
exactly. All trials' stage margins passed (``scripts/check_margins.tcl``).

The scan shift simulation failed on trial 43d
----------------------------------------------

The first reorder also let a chain end on a new flip-flop, and moved the pin
that led to the scan output onto that flip-flop's QN. Where the path from the
old last QN to the scan output passed an inverter that also fed other logic,
the chain's inversion count changed. ``scripts/scan_shift_sim.sh`` on trial
43d's final netlists:

.. code-block:: text

   scan shift: chain 36 of 658 flops inverts once more than its QN outputs
   scan shift: chain 54 of 867 flops inverts once less than its QN outputs
   scan shift: 41172 flops on 60 chains, 7969 errors
   SCAN SHIFT FAIL

Fourteen chains failed so (0, 2, 3, 12, 14, 15, 24, 26, 27, 36, 38, 39, 49
and 54: three in each partition and two at the top). Sign-off does not trace
the chains, so its slack and electrical checks had passed. The first start of
run 43 on 1549f17 was stopped once this was seen, with the top at its last
stage and the partition's sign-off under way, and none of its figures is
used. From c815fe1 each chain keeps its last flip-flop last, so the path to
the scan output is not touched, and the stage stops if a chain would end
elsewhere. The same simulation on netlists written from the clock tree
databases of the fixed reorder (both levels from run 42's placement):

.. code-block:: text

   scan shift: chain 36 length 658 inverted 0
   scan shift: chain 54 length 867 inverted 1
   scan shift: 41172 flops on 60 chains, 0 errors
   SCAN SHIFT PASS total_length=41172
   scan_shift_sim: PASS, 41172 flops on every chain of xbar_tile

Run 43
------

Run 43 is ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``
from an empty build folder on 5003ed4 (its first start, on 1549f17, was
stopped; see above). ``signoff run --release`` then ran on each level and
``make handoff`` on the same layouts. Sign-off:

.. code-block:: text

   SIGNOFF PASS column_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5112.7 wire_length_um=1.1018e+06 power_mw=78.456 period_ns=0.94118
            setup_slack_ns=0.025514 hold_slack_ns=0.00678
   SIGNOFF PASS xbar_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... placed_cells=58350 cell_area_um2=7539.6 wire_length_um=1.6008e+06 power_mw=460.99
            setup_slack_ns=0.04625 hold_slack_ns=0.00509
   --release: column_pair SIGNOFF PASS (29 passed), xbar_tile SIGNOFF PASS (30 passed; drc in 5,633 s)

The own checks on the same build (``make checks``):

.. code-block:: text

   check_clock: insertion 587.3 ps, limit 595 ps, PASS
   check_clock: skew 74.3 ps over 41091 registers, limit 100 ps, PASS
   check_flat_timing: func SS setup worst 39.1 ps between registers, ... PASS
   check_flat_timing: func FF hold worst 9.7 ps between registers, ... PASS   (all three modes pass)
   check_slvt: SLVT share 12.5%, limit 32%, PASS      (column_pair; xbar_tile 14.8%)
   check_ir_split: VDD 0.920% + 0.447% = 1.367%, limit 2.0%, PASS
   check_ir_split: VSS 0.967% + 0.515% = 1.483%, limit 2.0%, PASS
   check_floorplan: PASS, count_cells: PASS           (both levels)
   make handoff: exit 0; check_liberty worst port difference 1.57 ps (top, SS)
   four_state_sim: PASS, no unknown control output after reset
   scan_shift_sim: PASS, 41172 flops on every chain of xbar_tile
   check_margins: PASS (column_pair, 9 of 9)
   check_margins: 3_place inputs wns 111.3 ps, margin 115 ps, sign-off 47.6 ps, drift -63.7 ps, FAIL
                  (func, row_data[513] to g_row[4].u_input.flit[1]$_DFF_P_/D)   xbar_tile, 8 of 9
   check_rc_fit: 200 worst nets from 135.5 to 203.0 ps, mean error 6.1%, worst +28.6%
   check_rc_fit: 38 of 200 nets beyond 10.0%, FAIL

Before and after:

.. code-block:: text

                                         column_pair             xbar_tile               tile (4 partitions and top)
                                         run 42     run 43       run 42     run 43       run 42      run 43
   placed cells                          38,042     32,821       61,695     58,350       213,863     189,634
   hold buffers, all                      7,371      1,998       13,127      8,882        42,611      16,874
     memory inputs                        1,429        128        4,159      3,436
     other functional and capture         3,968      1,633        5,224      5,150
     shift (and both)                     1,974        237        3,744        296
   hold buffers inserted by stage (the log's hold repair messages)
     placement (setup repair's pass)      1,329      1,329           27         54
     taken out before the tree's repairs      -     -1,329            -        -54
     clock tree                           3,995        809        9,083      6,819
     global route                         1,685      1,039        2,945      1,871
     routed repairs                         397        150        1,074        248
   design repair (placement and later)    5,427      5,580       10,821     12,511
   setup repair                           2,314      2,341        2,632      1,850
   workload power at TT                   78.6 mW    78.5 mW      461.0 mW   461.0 mW
   setup at sign-off                      +24.0      +25.5        +44.5      +46.3
   hold at sign-off                       +10.2       +6.8         +9.0       +5.1
   flat insertion / skew                                           572.7/52.5  587.3/74.3 ps
   static drop, VDD / VSS                 0.33/0.39  0.45/0.52%    0.92/0.68  0.92/0.97%
   RC fit of the 200 worst top nets                                29 of 200   38 of 200
   stage margins met                      9 of 9     9 of 9        9 of 9      8 of 9

The hold buffers of the tile fell from 42,611 to 16,874 and its placed cells
from 213,863 to 189,634 (11%). The shift hold buffers are 12% and 8% of run
42's at the two levels, inside the target of half. The workload power hardly
moved: the memories take 88% of it, and the hold buffers that went out sat
on paths that toggle little (the partition's cell power, without its
memories, went from 6.6 to 6.5 mW). Sign-off's hold fell at both levels
(+6.8 and +5.1 ps, both on row data inputs: ``row_data[382]`` into
``g_entry[2].flit[126]`` and ``row_data[16]`` into ``g_row[0].u_input.flit[16]``
at FF); the flow's final hold was +7.0 and +8.0 ps, so the flow-to-sign-off
loss was 0.2 and 2.9 ps, inside the hold margin of 6 ps.

What got worse, and why as far as known:

- The top's placement input class read 111.3 ps against its margin of 115 ps
  (run 42: 126.6 ps). The top's placement is the only top stage that changed
  for a reason outside the top's scripts: run 43's partition views differ, so
  the top was placed anew. The placement's setup repair aims at 85 ps, the
  register class's margin and a little more, so the input class is not
  aimed at and ends where the placement leaves it. Sign-off's input class is
  +47.6 ps. The margin stays (it is never lowered to pass a run). Trial 43f
  (below) aimed the top's placement repair at 120 ps and met all nine
  classes; it came after run 43 had started and is not in release 1.4.
- The RC fit: 38 of 200 (29 in run 42 and in trial 43b, 31 in trial 43d, which
  were placed on run 42's partition views; 39 in trial 43f, placed on run 43's). The worst misses of run 43 are
  the top memories' write address nets, each a NAND2x1 driving the
  ``waddr_in`` pins of a row's two memories (estimated 26 to 29% above the
  extraction), and chains of repair buffers; none is a scan link. The new
  placement brought new nets into the worst 200; the table's known spread
  (run record Routed slew repairs and the RC fit) was not analysed again.
- Flat clock insertion rose from 572.7 to 587.3 ps (limit 595) and skew from
  52.5 to 74.3 ps (limit 100). The top's clock tree stage gave no partition a
  delay buffer in run 43 (in run 42 three had one or two); the latest
  register is now a top register (``u_row_bus.g_row[6].data[84]``), and the
  earliest a partition register at 513.0 ps.
- The static drop rose at both levels, most on VSS at the top (0.68 to
  0.97%, limit 1.4%), and the worst points are now the BUFx12f memory clock
  buffers (``clock_driver_8`` in the partition, ``clock_driver_6`` at the
  top). The split check passes with 1.37% and 1.48% of 2%.
- Design repair at the top grew by 1,690 cells (10,821 to 12,511). The
  reordered chains are longer (20.4 to 29.5 mm at the top), which is one
  likely part of it; this was not measured net by net.
- The hold buffers on the top's paths from the partitions' outputs (695, see
  the groups above), which sign-off holds with over 100 ps to spare.

Hold buffers by endpoint group on run 43's final databases, read with
sign-off's extraction (``make hold-groups``):

.. code-block:: text

   column_pair                                                 xbar_tile
   entry registers (row inputs)                         929    row inputs                     4,429
   crosspoint staging and read-ahead + memory inputs    621    memory inputs                  3,436
   shift                                                237    output ports                     564
   memory inputs                                        128    shift                            294
   crosspoint staging and read-ahead                     70    credit counters and return       110
   other, counters and schedulers                        13    register file                     21
                                                               row bus repeaters and other       26
                                                               memory or credits with shift       2
   all hold buffers                                   1,998    all hold buffers               8,882

The partition's hold buffers fell from 7,371 to 1,998, and the data inputs
from the ports are now its largest group (929, against 1,018 in run 42),
which no clock change removes (above). The top's fell from 13,127 to 8,882.
A new group appeared at the top: 564 hold buffers on the column outputs and
131 on the register file and credit return, all on paths that start at a
partition's outputs. Sign-off holds them with room to spare (``col_data[24]``
from ``u_pair0``: 141.4 ps of hold slack with 8 hold buffers, 91 ps, on it),
and the flow's own reading of the final database with both corners and
sign-off's extraction gives the same 141.4 ps. The buffers were added after
the clock tree stage (none of those on ``col_data[24]`` is in the tree
stage's database), at global route or in the routed repairs, so an earlier
reading of those paths in the flow asked for them. Its cause was not traced
in this release; run 42 had no such group, and in run 43 no partition's
clock pin got delay buffers at the tree stage (the partitions' inputs had
more slack than their outputs), where in run 42 three did.

Trial 43f: the top's placement aimed at its input margin
---------------------------------------------------------

Trial 43f starts from run 43's top floorplan and partition views, with the
top's placement repair aimed at 120 ps instead of 85 ps (``setup_targets``
in ``flow/config/xbar_tile.tcl``; no other change), and runs the later
stages, ``signoff run --only slack,electrical`` and the margins check:

.. code-block:: text

   place: setup registers 125.0 ps, target 120 ps, met
   place: setup inputs 143.6 ps, target 120 ps, met
   place: setup outputs 97.6 ps, target 120 ps, short by 22.4 ps (col_data[1010])
   check_margins: 3_place inputs wns 143.6 ps, margin 115 ps, sign-off 46.5 ps, drift -97.1 ps, PASS
   check_margins: PASS (9 of 9)
   sign-off slack and electrical: setup +30.7 ps, hold +9.6 ps
   placed cells 56,779; hold buffers: memory inputs 2,769, other functional 5,250, shift 201
   check_rc_fit: 39 of 200 nets beyond 10.0% (mean 6.3%, worst -25.2%)

It meets every stage margin, with fewer placed cells and hold buffers than
run 43's top (58,350 and 8,882), and less setup at sign-off (+30.7 against
+46.3 ps). It was run after run 43 had started, so release 1.4 does not
carry it; it is the change that the next build of the top should take, after
a full sign-off of its own.
