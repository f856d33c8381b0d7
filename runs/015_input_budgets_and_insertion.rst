Input budgets in the partition's flow, and the top's placement repair
=====================================================================

Run 46 (release 1.6) passed the sign-off command at both levels but left
two own checks that release 1.5 had passed: the flat clock insertion read
595.5 ps against 595 ps, and two of the partition's stage classes, both on
input paths, ended below their margins (the clock tree stage at -8.8 ps
against -8 ps, the routed repairs at -13.3 ps against 6 ps). This record
traces both, gives the trials 47a to 47c and run 47, which builds
release 1.7 from them. The RTL is that of release 1.6.

The partition's input classes
-----------------------------

The flow times both corners in one session; the stage slack runs and
sign-off time the slow corner alone. Each reads its constraints before any
parasitics, and the SDC counts the port budgets from the register whose
clock lies nearest the mean arrival, over every corner loaded. With two
corners the flow takes a register that suits both, and it sits later or
earlier at SS than the one that the slow corner alone gives. On run 46 the
flow read its worst partition input paths better than the stage slack runs:

.. code-block:: text

   stage        path                                        flow      stage slack
   clock tree   row_write[13] to g_entry[6].u_gate.u_icg/ENA   +9.1 ps   -8.8 ps
   routed       row_data[943] to g_entry[7].flit[47]           +8.1 ps  -13.3 ps

The routed repair aims at 6 ps and stopped at +8.1 ps in its own reading, so
the class ended 19.3 ps under its margin in the reading that the margins
were measured with. The partition's flow now times ``row_data``,
``row_write`` and the configuration inputs with 20 ps more than the SDC
(620 and 320 ps against 600 and 300 ps, ``flow_input_budgets``), as it
already timed the column credits with 100 ps more. Sign-off, the timing
views and the stage slack runs keep the SDC's budgets.

Trial 47a built both levels with it, and with the top's clock tree repair
aimed at 55 ps (the top's clock tree input margin since run 46). Stage
slack of the partition, func mode, against the margins:

.. code-block:: text

   stage        registers        inputs          outputs
   placement    101.6 / 61       56.7 / 52       59.2 / 34
   clock tree   109.0 / 46       37.6 / -8       53.3 / 14
   routed        17.2 / -8       25.1 /  6       21.0 / -15

All nine classes meet their margins. The flow's own reading of the routed
inputs is +2.4 ps at the column credits (budget 500 ps in the flow). The
partition took more hold buffers (4,475 against 3,727), since the row bus
input paths that need hold padding now also keep 20 ps more setup in the
flow's reading, and its flow left less on its register paths after routing
(17.2 against 41.9 ps).

The partition's clock tree also came out one level shorter: 8 levels and
643 buffers against 9 and 653, latency 275.3 to 308.2 ps in the tree
builder's report against 299.0 to 334.5 ps. The slow view's latest register
(``max_clock_tree_path`` at zero slew) is 297.9 ps against 331.5 ps. This
follows from the new placement; nothing in the flow asks for it.

The flat clock insertion
------------------------

In run 46 the top's latest register read 592.3 ps at the clock tree stage
(``reports/4_cts.insertion.rpt``, without derates) and 595.5 ps in the
routed flat check, at a row 5 input register; the partitions' latest
registers read 566.2 to 583.0 ps flat at the clock tree stage. The latest
sinks were the top's own registers, not the partitions'.

Trial 47b built the top on run 46's partition views with the tree's skew
limit at 30 ps and at 50 ps, in place of 40 ps. At 30 ps the tree builder
padded the whole tree: its report read 343.0 to 714.6 ps, the partitions'
latest registers 679.6 to 694.9 ps, and the trial was stopped after the
clock tree stage. At 50 ps the top's latest placed register read 591.5 ps
against 592.3 ps. Neither was adopted, and the limit stays at 40 ps.

With trial 47a's partition the top's latest placed register read 584.6 ps
and the routed flat check 589.1 ps (skew 74.6 ps). The partitions' clock
pins came 20 to 34 ps later than in run 46 (each pin's late arrival is the
stage's flat figure less the view's latest register at the pin's slew), so
the tree balanced the partitions with the top's registers, and the top's
latest register moved with the top's new placement rather than by the
33.6 ps of the partition's view. No step of the flow bounds the insertion
of the top's own registers: the clock tree stage bounds only the delay
buffers that it puts at the partitions' clock pins (15 ps under the limit),
and the rest is what the tree builder gives on the placement.

The top's placement repair
--------------------------

In trial 47a the top's placement input class read 90.3 ps against its
margin of 120 ps (135.5 ps in run 46), at ``row_data[642]`` to
``g_row[5].u_input.flit[2]``:

.. code-block:: text

   trial 47a, placement, SS, ideal clocks
   row_data[642] (in)                                474.3
   input14999/Y (BUFx6f_ASAP7_75t_SL)      22.1 fF   501.2
   rebuffer12901/Y (INVx1_ASAP7_75t_SL)    15.0 fF   600.6   slew 133.0
   rebuffer12902/Y (CKINVDCx16_ASAP7_75t_L)          636.3
   rebuffer14134/Y (BUFx2_ASAP7_75t_SL)    28.4 fF   719.4   slew 154.7
   g_row[5].u_input.flit[2]/D                        767.4   slew 206.1
   slack 90.3 ps (run 46: 160.1 ps on the same path, four cells)

The router's placement repair works from the worst end. It stopped at the
row 5 input clock gate's enable, at 18.3 ps with ideal clocks (66.4 ps in
run 46), which it could not mend, and left 125 ends short of its target of
120 ps, this input path among them. The top's settings now have placement
repair every end that it can reach (``place_close_reachable``, with the
option in ``tools/pnr/place_settings.tcl``). The partition's placement does
not use it, so its layout is unchanged.

Trial 47c repeats trial 47a with that setting. Stage slack of the top, func
mode, against the margins:

.. code-block:: text

   stage        registers        inputs          outputs
   placement    138.5 / 95      155.1 / 120      88.5 / 31
   clock tree    99.4 / 40       75.3 / 55       24.1 / -17
   routed        39.5 / -4       35.1 / 18       35.1 / -49

All nine classes meet their margins. The flat clock check read 580.1 ps of
insertion and 60.8 ps of skew, and the top took 9,941 hold buffers (11,703
in run 46, 11,484 in trial 47a). The top's clock tree stage gave u_pair2 two
delay buffers (28.0 ps) and u_pair3 one (14.4 ps); run 46 had no room for
any.

Run 47
------

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from an
empty build folder on commit 33079d0. Both levels' layouts repeat trials 47a
(partition) and 47c (top) byte for byte in their DEF.

The partition's sign-off passed (28 checks) and recorded its figures. The
top's sign-off did not finish: the kernel's out-of-memory killer ended it
after about 23 minutes, at 17.6 GB, while the partition's release run, the
hand-off and a layout picture ran beside it, so make stopped before its own
checks. A second sign-off of the top with ``--record`` was started by hand
and stopped again, because it could not finish within the session. The
top's ``signoff run --release`` (all 30 checks, started before the kill)
ran on, and ``signoff run --only placement,slack --record`` on the same
layout renewed the top's six figures in ``runs/signoff.csv`` that those two
checks give (cell area, setup and hold slack, period, core and die area)
before the release run compared them; its other recorded figures did not
change beyond the record's 2%, and its ``record`` check passed. ``make -k
checks`` then ran every own check, with the top's figures read from its
release run. ``make handoff`` built and checked every view (exit 0, worst
Liberty difference 1.54 ps at the top).

The top's sign-off was then run alone on the same layouts, at commit
c914df7 (whose changes after 33079d0 are documents and margins, so the
layouts' inputs are the same): ``signoff run signoff/xbar_tile.toml -j 12
--record`` gave SIGNOFF PASS with 29 checks in 1 h 59 min, and wrote the
top's 21 figures. Against the figures that stood, it renewed the workload
power (461.15 to 460.95 mW) and the wire length (1.575e6 to 1.557e6 um, both
run 46's until then); the rest were equal. ``make -k checks`` ran again with
the top's figures from this run: every result was as before, judged now
against the four raised margins (below), and the RC fit missed as before.

.. code-block:: text

   SIGNOFF PASS column_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF PASS column_pair: 29 passed; SIGNOFF PASS xbar_tile: 30 passed
   --only placement,slack --record: SIGNOFF PARTIAL xbar_tile: 2 passed (6 figures written)
   --record, alone at c914df7: SIGNOFF PASS xbar_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   column_pair  setup/func/SS 0.026881 ns, cfg_col_limit[5] to g_column[0].g_row[1].u_crosspoint.u_sram.u_macro/addr_in[1]
   xbar_tile    setup/func/SS 0.035882 ns, row_data[366] to g_row[2].u_input.flit[110]$_DFF_P_/D
   check_clock: insertion 580.1 ps, limit 595 ps, PASS
   check_clock: skew 60.8 ps over 41091 registers, limit 100 ps, PASS
   check_margins: PASS (both levels, 18 classes)
   check_rc_fit: 21 of 200 nets beyond 10.0%, 15 estimated faster than extracted and 6 slower

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 44 (release 1.5)
     - Run 46 (release 1.6)
     - Run 47 (release 1.7)
   * - Sign-off setup, partition and top
     - +25.5 and +30.7 ps
     - +7.1 and +16.0 ps
     - +26.9 and +35.9 ps
   * - Sign-off hold, partition and top
     - +6.8 and +9.6 ps
     - +10.5 and +8.6 ps
     - +10.5 and +7.8 ps
   * - Hold buffers, partition and top (tile)
     - 1,998 and 8,220 (16,212)
     - 3,727 and 11,703 (26,611)
     - 4,475 and 9,941 (27,841)
   * - Placed cells, partition and top (tile)
     - 32,821 and 56,779 (188,063)
     - 34,427 and 61,074 (198,782)
     - 35,486 and 58,745 (200,689)
   * - Workload power, partition and top
     - 78.5 and 461.1 mW
     - 78.6 and 461.2 mW
     - 78.5 and 461.0 mW
   * - Flat clock insertion and skew
     - 572.9 and 53.7 ps
     - 595.5 ps (limit 595) and 87.3 ps
     - 580.1 and 60.8 ps
   * - Port register skew at SS (limit 47.1 ps)
     - 24.0 ps
     - 42.6 ps
     - 36.2 ps
   * - Static drop, top with the partition's
     - 1.45% and 1.51%
     - 1.36% and 1.40%
     - 1.50% and 1.48%
   * - SLVT share, partition and top
     - 12.5% and 14.7%
     - 12.0% and 11.8%
     - 11.9% and 12.6%
   * - Stage classes at or above their margins
     - 18 of 18
     - 16 of 18
     - 18 of 18
   * - RC fit, nets beyond 10% of 200
     - 39
     - 18
     - 21
   * - Latency, slot reuse, throughput at R = 1 to 3
     - 9 cycles, 3 cycles, 100%
     - 9 cycles, 3 cycles, 100%
     - 9 cycles, 3 cycles, 100%

The flat timing in all modes (setup +37.0 ps at SS, hold +8.1 ps at FF
between registers), the scan shift through all 60 chains, the four-state
reset run, the floorplan, SLVT, cell class, drift, bump and IR split checks
pass. Mutants: 29 of 30 killed at both levels, and 20 of 20 and 19 of 20
control mutants, as in run 46; the top's survivors are those of the design
review's rows 30 and 31, which unit testbenches cover.

With run 47's drift four margins were raised after the run: the
partition's placed register paths from 61 to 65 ps (it lost 64.2 ps), its
clock tree register paths from 46 to 72 ps (71.6 ps) and input paths from
-8 to 11 ps (10.7 ps, where every earlier run had gained), and the top's
clock tree register paths from 40 to 44 ps (43.6 ps). Run 47 meets them.
The partition's repair targets (61 ps at placement, 46 ps at the clock
tree) are now below the raised margins of those stages, and were left so
that the flow at this commit still rebuilds run 47.

Not done
--------

- The top's ``make signoff`` step did not run to its verdict (see above);
  its SIGNOFF PASS and recorded figures come from the sign-off run made
  alone afterwards on the same layouts. No ``make signoff`` from an empty
  build folder has since run both levels to their verdicts in one go.
- The RC fit of the 200 worst top nets still misses (21 of 200), as in
  every release; it stays in ``signoff/pending``.
- Hold buffers and placed cells are above release 1.5's (27,841 hold
  buffers in the tile against 16,212). The row bus inputs' 20 ps of flow
  budget adds to the partition's (4,475 against 3,727 in run 46); not
  traced further.
- The top's shorter clock insertion is not held by any step of the flow:
  it came with the new placement and partition views (see The flat clock
  insertion).
