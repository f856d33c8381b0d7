The budgets' reference register, and release 1.5
================================================

Release 1.4 (run 43) passed the sign-off command at both levels, but left two
own checks worse than release 1.3: the top's placement input class at
111.3 ps against its margin of 115 ps, and the RC fit at 38 of 200 (29 in run
42). It also left 695 top hold buffers on paths from the partitions' outputs
untraced, and the output budgets credited nowhere in the flow. This record
covers the trace of those buffers, two trials of a change that it suggested
(44a and 44b, not adopted), the output budgets, and run 44, which builds
release 1.5.

The one change of the layout flow in run 44 is the top's placement target:
``setup_targets`` in ``flow/config/xbar_tile.tcl`` aims the placement's setup
repair at 120 ps instead of 85 ps, as trial 43f did (run record Hold buffer
recovery, Trial 43f). The partition's scripts and settings are those of run
43.

The output hold buffers of run 43
---------------------------------

In run 43's top, 564 hold buffers sat on the column outputs and 131 on the
register file and the credit return, all on paths that start at a
partition's output, which sign-off holds by over 100 ps. One of them, read
with the flow's own timer (both corners, as the stages time) on each stage's
database:

.. code-block:: text

   col_data[61] from u_pair0, hold at FF, run 43
   stage           parasitics            hold buffers  required  arrival  slack
   4_cts           placement estimate    0             406.9     501.5    +94.7
   5_groute        global route          6             485.1     599.0   +113.9
   8_finish        routed extraction     6             415.5     559.1   +143.7
   sign-off        sign-off extraction   6                                 +183.3

The six buffers were added at global route. Two things there made them.

First, the register that the budgets count from. An output's hold
requirement is the clock arrival at its budget's reference register
(``at_mean_arrival``, the register nearest the mean clock arrival), and the
constraints find that register when they are read. Each stage reads them as
it opens its database, before any parasitics are loaded, so at global route
the budgets counted from ``u_row_bus.g_row[1].data[88]``, the register
nearest the mean of the tree's cell delays alone. On the global route's
estimates that register's clock came 37 ps after the register then nearest
the mean (``g_row[6].u_scheduler.credit_valid``), because one branch above
it, ``clkbuf_6_0_0_clk``, read 83.6 ps at FF against 41.3 ps at the tree
stage and 46.6 ps on the routed extraction. Counted from it, every output's
hold requirement rose by 37 ps, and the column credit inputs read 41 ps
short of setup:

.. code-block:: text

   run 43's top at global route, budgets counted from
                                 data[88] (as the stage read)   the register at the mean
   col_data[61] hold                  +14.5 ps                       +51.6 ps
   u_pair0/col_credit[1] setup        -32.3 ps                        +9.2 ps
   g_row[0].u_input.flit[112] hold    +19.1 ps                       -12.7 ps

Second, the hold repair itself. The global route stage of run 43 was run
again from its own clock tree database, with the repair's report of each
pass turned on and ``col_data[61]`` timed before and after it. Before the
hold repair the path held by +14.2 ps at FF, over the 6 ps margin. The
repair found 20 endpoints under the margin, lifted its worst endpoint to
6.3 ps in eight passes (676 buffers), and then went on for 18 more passes,
with the worst endpoint unchanged, to 1,786 buffers and 726 resized cells;
``col_data[61]`` came out at +102.2 ps with six buffers. So the repair
buffers paths that the stage's own timing holds above the margin; what in
its reading asks for them was not traced further. The port paths had come
near the margin only through the first cause: ``col_data[61]`` held by
+94.7 ps at the tree stage and by +14.2 ps before the global route's hold
repair, counted from the same register.

So the register that the stages count from is chosen on a reading without
wires, and where the stage's own parasitics move it off the mean, the port
paths of one direction gain and those of the other lose. Trial 43f, placed
anew, shows the other side of the same draw: its output ports took no hold
buffers, and its row inputs 5,170 instead of run 43's 4,429.

Trials 44a and 44b: the constraints read again on each stage's parasitics
---------------------------------------------------------------------------

The trials read the constraints again once each stage's parasitics are
loaded (after the tree stage's estimate, the global route's estimate, each
extraction of the routed repairs and the final extraction), so that each
stage counts the budgets from the register nearest the mean on its own
parasitics, as sign-off does on its extraction. Reading the SDC again
replaces the port delays: the paths above read the same with the old
delays unset first and without. Trial 44a ran the top from trial 43f's
placement on run 43's partition views (the same starting point as run 44's
top); trial 44b ran the partition from run 43's placement. Both ran the later
stages, ``signoff run --only slack,electrical`` and the margins check; hold
buffers are counted by ``scripts/hold_groups.tcl`` on the final databases.

.. code-block:: text

                                      top                     partition
                                      43f        44a          run 43     44b
   hold buffers, all                  8,220      8,456        1,998      2,187
     row inputs (entry registers)     5,170      5,413          929      1,021
     memory inputs                    2,769      2,795          128        135
     memory inputs with staging           -          -          621        699
     shift (with memory inputs)         201        170          237        244
     output ports                         0          0            0          0
   hold buffers after the tree stage  6,433      6,433          809      1,706
   hold buffers after global route    7,831      8,089        1,848      2,025
   instances after routed repairs    68,077     68,333       37,768     38,025
   sign-off setup (ps)                +30.7      +32.3        +25.5      +26.1
   sign-off hold (ps)                  +9.6       +7.8         +6.8      +10.5
   stage margins                     9 of 9     9 of 9       9 of 9     9 of 9
   top row inputs at sign-off, FF hold:
     mean slack (ps)                   29.5       30.9
     endpoints under 20 ps            1,134      1,103

Counting from the register at the mean took the output ports' buffers to
none in both trials, but the row inputs took more, at both levels, and the
sign-off hold of the top's row inputs hardly moved (mean 29.5 to 30.9 ps).
With both corners in one session the flow picks one register for both
corners, nearest the mean at the worse of the two, and takes its early clock
at FF for the inputs' hold; sign-off picks one register a corner. The 243
more row input buffers of trial 44a raised sign-off's hold on those inputs by
1.4 ps on average, so the new reading asks for more there than sign-off
does, and it costs 236 hold buffers at the top and 189 in each partition copy
(992 over the tile). The
change is not adopted: the stages keep reading the constraints as they
open, and this record and the plan (Stage margins) say where that leaves the
port paths. In run 44, built from trial 43f's placement, the output ports
take no hold buffers.

Trials 44c to 44f: hold repair only where an endpoint misses the margin
-------------------------------------------------------------------------

The global route stage's hold repair above went on for 18 passes after its
worst endpoint had passed the margin. The router's hold repair has an option
that repairs only the endpoints that miss the margin and pads none that meet
it (``tools/pnr/hold_options.tcl`` names it). Trials 44c (top) and 44d
(partition) ran it from the same starting points as trials 44a and 44b, with
the hold margin of 6 ps; trials 44e and 44f did the same with a margin of
9 ps. Each ran ``signoff run --only slack,electrical`` and the margins
check; cells are counted by ``scripts/count_cells.tcl`` on the final
databases (4 threads, so the figures are close to, not equal to, an 8-thread
run).

.. code-block:: text

                                  top                            partition
                                  43f      44c      44e          run 43   44d      44f
   hold margin (ps)               6        6        9            6        6        9
   pads ends that meet it         yes      no       no           yes      no       no
   hold buffers after the tree    6,433    6,387    -            809      462      -
   hold buffers, final            8,220    6,512    6,653        1,998    736      816
     memory inputs                2,769    1,994    2,100          128      0        2
     other functional, capture    5,250    4,432    4,448        1,633    650      675
     shift (and both)               201       86      105          237     86      139
   design repair                 10,900   12,623   12,672        5,580    5,565    5,605
   setup repair                   2,527    1,736    2,156        2,341    2,142    2,109
   placed cells                  56,779   56,026   56,637       32,821   31,332   31,433
   flow's last hold (ps)           +9.7     +6.5     +9.1         +7.0     +6.1     +9.1
   sign-off hold (ps)              +9.6     +2.9     +8.5         +6.8     +5.1     +8.0
   sign-off setup (ps)            +30.7    +36.3    +40.7        +25.5    +18.2    +20.5
   stage margins                  9 of 9   9 of 9   9 of 9       9 of 9   9 of 9   9 of 9

Without the padding the partition keeps 736 of its 1,998 hold buffers and
the top 6,512 of 8,220. At the top part of the saving comes back as design
repair (1,723 more cells), most likely because some hold buffers had also
served as repeaters on long nets; this was not traced net by net. The top
lost 3.6 ps from the flow's last hold slack to sign-off's in trial 44c, more
than the 2.4 ps that had set the margin of 6 ps (2.5 times the largest
loss), so the margin goes to 9 ps at both levels; at 9 ps the tile would
place 182,369 cells and 9,917 hold buffers, against run 44's 188,063 and
16,212. Run 45 built it, and is not a release (below).

Output budgets in the flow
--------------------------

For an output's setup the flow's timer counts from the reference register's
early clock arrival and gives the path a reconvergence credit for the clock
path that its launch shares with that register; sign-off counts from the
register's late arrival, with no credit. On run 43's routed top the spread
of the register between early and late was 76.2 ps at SS, and the credit
11.7 ps on ``col_data[5]`` and 26.5 ps on ``col_data[61]``, whose launches
leave the tree at different points. A credit in the constraints is one value
a port: sized to the spread less the largest reconvergence credit of the
port's paths, it would be close to zero for ports whose launch shares most of
the register's branch; sized to the spread alone it would let the flow read
those paths better than sign-off. The flow's constraints therefore keep
sign-off's reading, and the output classes keep their own margins (-21 ps in
the partition, -49 ps at the top after the routed repairs), measured from
the drift.

Run 44
------

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from an
empty build folder on commit 710899a, then ``signoff run --release`` on each
level and ``make handoff`` on the same layouts:

.. code-block:: text

   SIGNOFF PASS column_pair: 28 passed
   SIGNOFF PASS xbar_tile: 29 passed
   signoff run --release: column_pair PASS (29 passed), xbar_tile PASS (30 passed)

The partition repeats run 43 exactly (the same timing views, byte for byte),
since none of its inputs changed. The top's placement repeats trial 43f, and
so does its whole layout: sign-off's setup and hold, the placed cells and the
RC fit are trial 43f's.

.. code-block:: text

                                            run 42     run 43     run 44
   column_pair (one of four)
     placed cells                           38,042     32,821     32,821
     hold buffers                            7,371      1,998      1,998
       memory inputs                         1,429        128        128
       other functional and capture          3,968      1,633      1,633
       shift (and both)                      1,974        237        237
     workload power at TT (mW)                78.6       78.5       78.5
     sign-off setup / hold (ps)        +24.0 / +10.2  +25.5 / +6.8  +25.5 / +6.8
   xbar_tile
     placed cells                           61,695     58,350     56,779
     hold buffers                           13,127      8,882      8,220
       memory inputs                         4,159      3,436      2,769
       other functional and capture          5,224      5,150      5,250
       shift (and both)                      3,744        296        201
     design repair                          10,821     12,511     10,900
     setup repair                            2,632      1,850      2,527
     clock buffers and inverters               842        818        854
     workload power at TT (mW)               461.0      461.0      461.1
     sign-off setup / hold (ps)         +44.5 / +9.0  +46.3 / +5.1  +30.7 / +9.6
   tile (four partitions and the top)
     placed cells                          213,863    189,634    188,063
     hold buffers                           42,611     16,874     16,212
   flat clock insertion (ps, limit 595)      572.7      587.3      572.9
   flat skew (ps, limit 100)                  52.5       74.3       53.7
   IR split, VDD / VSS (% of 2%)                   1.37 / 1.48  1.45 / 1.51
   top static drop, VDD / VSS (%)        0.92 / 0.68  0.92 / 0.97  1.00 / 1.00
   RC fit, nets beyond 10% of 200               29         38         39
   stage margins met                       18 of 18   17 of 18   18 of 18

Hold buffers by stage at the top (each stage's log):

.. code-block:: text

   place: setup repair, 0 hold buffers before and 39 after
   cts: took out 39 hold buffers from placement, 0 left
   cts: hold repair, 26 hold buffers before and 6433 after, setup wns 32.5 to 32.5 ps
   groute: hold repair, 6456 hold buffers before and 7831 after, setup wns 30.4 to 30.4 ps
   eco: hold repair, 7831 hold buffers before and 8220 after, setup wns 17.5 to 17.5 ps

Against run 43, the top's hold buffers fell by 662: the output ports' group
is gone (564 in run 43, see above), the memory inputs took 667 fewer, and
the row inputs took 741 more (5,170 against 4,429), the two sides of the
reference register's draw. Design repair fell by 1,611 cells and setup
repair rose by 677. The workload power rose by 0.08 mW: sign-off's clock
power by 0.13 mW (5.26 to 5.39 mW, 854 clock cells against 818) and the
memories' by 0.05 mW, while combinational power fell by 0.10 mW (14.61 to
14.51 mW). Sign-off's hold rose from +5.1 to +9.6 ps (now
``reg_wdata[6]`` into ``u_reg_port.access_write_data[6]`` at FF) and its
setup fell from +46.3 to +30.7 ps, nearer the routed target (18 ps).

The flat insertion and skew came back to run 42's figures (572.9 and
53.7 ps): the latest register is again a top register
(``u_row_bus.g_row[7].data[88]`` at 572.9 ps) and the earliest a partition
register at 519.2 ps. The IR split rose by 0.08 and 0.03 points and stays
under 2%; the top's own drop is 1.00% on both rails (limit 1.4%), worst at
the memory clock buffers ``clock_driver_4`` and ``clock_driver_8``.

Stage margins: all 18 classes meet their margins. The top's placed register
paths lost 94.3 ps from the stage to sign-off, more than any run before, so
their margin went from 80 to 95 ps after the run (the plan, Drift by class
and Margins); run 44 meets it with 125.0 ps. The flow-to-sign-off hold
loss was -0.2 ps in the partition and -0.1 ps at the top (``make
check-drift``), inside the hold margin of 6 ps.

RC fit
------

Run 44 has 39 of 200 nets beyond 10% (mean 6.3%, worst -25.2%), 24 that
the estimate reads faster than the extraction and 15 slower: the figure of
trial 43f, whose top it repeats, against 38 in run 43 and 29 in run 42. The
check's list of the judged nets (``RC_LIST``) was sorted by driver and load
for runs 43 and 44:

.. code-block:: text

                                                   run 43        run 44
   judged nets driven by repair buffers             179 of 200    183 of 200
     of which beyond 10%                             30 of 38      34 of 39
   beyond 10%, estimated faster / slower             25 / 13       24 / 15
   median routed length, beyond / within 10% (um)    99 / 112     113 / 112

The misses are of the same kind as the nets within the limit, lie both
ways, and are no longer than the rest. Each new top placement brings a new
set of nets into the worst 200, and with the table's known spread (standard
deviation 18% of wire capacitance, run record Routed slew repairs and the RC
fit) the count moves between layouts: 29 and 31 on run 42's partition
views, 38 and 39 on run 43's. Nothing in run 44 changed the wires or the
table; the figure stays open in signoff/pending with the attempts, and the
two untried remedies there (spacing rules on the long nets, a table fitted on
the global routes) were not tried in this release.

Run 45: the hold repair change at both levels, failed
-----------------------------------------------------

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from an
empty build folder on commit 59fae94, which made the stages repair hold only
at the endpoints that miss the margin, with the margin at 9 ps (trials 44e
and 44f). It ran in a clone of its own, so sign-off's lock check had no lock
to compare there (not applicable in its report).

The partition repeated trial 44f: 31,433 placed cells, 816 hold buffers,
workload power 78.41 mW, sign-off setup +20.5 ps and hold +8.0 ps. Sign-off
failed it on one check, the static drop:

.. code-block:: text

   SIGNOFF FAIL column_pair (not signed off): 26 passed; failed: ir
   drop/VDD | 0.558 % (at most 0.6), 3.91 mV at clock_driver_8 (113.886, 382.05)
   drop/VSS | 0.64186 % (at most 0.6), 4.49 mV at clock_driver_8 (113.886, 381.78)
   run 44:  0.447 % and 0.515 % at the same buffer

The worst point is the same BUFx12f memory clock buffer at the east end of
the top row, at the same place, drawing the same power (22.6 uW). The cells
within 10 um of it draw 75.5 uW against 76.4 uW in run 44, and the top row
40.4 against 39.6 uW, yet the drop there rose from 3.61 to 4.49 mV. What
raised it was not found: the grid and the buffer are the same, and the
partition's total current is within 0.2% of run 44's.

With the partition failed, the make stopped before the top's sign-off; the
top's layout had finished. Placed anew on the new partition views, it took
9,219 hold buffers (8,220 in run 44 and 6,653 in trial 44e, on run 43's
views): row bus repeaters 1,422 (23 in run 44), memory inputs 3,016, register
file 189, row inputs 4,286. The global route's hold repair added 1,656 of
them, with setup at -22.1 ps at that stage; why the row bus repeaters took so
many on this placement was not traced. Its sign-off slack run
(``signoff run --only slack,electrical``) read setup +46.7 ps and hold
-9.5 ps at FF: 183 row data inputs miss hold (worst ``row_data[798]`` into
``g_row[6].u_input.flit[30]``), where the flow's last reading was +9.1 ps.
The row inputs' hold counts from the reference register that the stages
choose before loading parasitics (above), and the padding had covered the
difference between that reading and sign-off's; without it sign-off read
them up to 18.6 ps worse than the flow. All nine stage margins of the top
held.

The change was taken back (commits 4698985 and de6ebaf): the flow repairs hold
as in release 1.5, and release 1.5 stays the release. Trials 44c to 44f and
run 45 show where the next recovery lies and what it needs first: the
partition's padding of endpoints that meet the margin (1,182 hold buffers in
each copy) once the static drop at its north-east corner has room for it, and
at the top a reading of the port budgets that matches sign-off's (the
reference register chosen on the stage's parasitics, trial 44a) before the
padding can go, and the row bus repeaters on a new placement.

Not done
--------

- The row inputs' hold buffers (5,170 at the top, 929 in each partition)
  stay: the min budget of 0 ps counts from the reference register's early
  clock at FF, against the capture register's late clock (run record Hold
  buffer recovery, and release 1.4).
- The stage slack runs (``scripts/stage_slack.tcl``) also read the SDC
  before loading parasitics, so their reference register is chosen as the
  stages choose it; the margins were measured that way and are left so.
