Flat clock insertion, input hold and routed threshold swaps
===========================================================

Run 25 ended with the top's flat clock insertion at 598.4 ps against 595 ps,
and with no flat check of setup and hold across the hierarchy. Runs 26 to 31
rebuilt the top from run 25's placed database (``3_place.odb``, with run 25's
partition) at 8 threads, from the clock tree stage on, and judged each layout
with sign-off's ``slack`` and ``electrical`` checks (``signoff run ... --only``,
own output folder) and the flat clock check. Run 32 then built both levels
from an empty build folder with ``make signoff``.

Run 25 read again: the flat check and the placed tree
-----------------------------------------------------

The top's clock tree stage delayed each partition's clock pin to balance its
port paths as sign-off sees them, with no regard for the flat insertion. With
the partition's slow view loaded, ``report_clock_latency
-include_internal_latency`` without derates adds the view's
``max_clock_tree_path`` to the pin's arrival. On run 25's databases:

.. code-block:: text

   placed tree (4_cts), placement parasitics     610.5 ps at u_pair0/clk (pin 305.8 ps late)
   routed (8_finish), the flow's extraction      598.7 ps at u_pair0/clk (pin 293.9 ps late)
   flat check, both netlists and extractions     598.4 ps at u_pair0/g_entry[5].flit[122]

The view's internal figure and the flat check agree within 0.3 ps, so the
clock tree stage can bound the delay by the flat limit before routing.

Runs 26 to 28: the bound and its margin
---------------------------------------

``flow/scripts/cts.tcl`` now reads each partition's flat insertion before the
delay (pin arrival without derates plus the view's ``max_clock_tree_path`` at
the pin's slew) and stops adding buffers where the next one would pass the
limit less the margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Margin
     - Delay buffers (u_pair0 to 3)
     - Placed flat figure
     - Routed flat check
     - Sign-off slack
   * - 26
     - 10 ps
     - 1, 0, 2, 0
     - 582.7 ps (u_pair0)
     - 566.2 ps, PASS
     - setup +21.4 ps, hold +7.7 ps
   * - 27
     - 5 ps
     - 1, 1, 2, 1
     - 583.8 ps (u_pair3)
     - 596.7 ps, FAIL
     - not run
   * - 28
     - 15 ps
     - 0, 0, 1, 0
     - 571.6 ps (u_pair3)
     - 567.9 ps, PASS
     - setup -6.3 ps, hold +8.0 ps

The placed figure fell by 12.1 and 16.5 ps to the routed check at u_pair0 in
runs 25 and 26, and rose by 12.9 ps at u_pair3 in run 27: the last tree wire to
u_pair3's delay buffer, 160 um from ``clkbuf_4_1__f_clk`` to
``clkbuf_leaf_3_clk``, took 22 ps placed and 49 ps routed. The margin is 15 ps,
the largest rise and 2 ps more. Without the delays the partitions' column
credit inputs kept 28.7 to 40.6 ps at sign-off in run 26, so the smaller
delays cost no input path.

Run 28: the clocked inputs' hold buffers
----------------------------------------

Run 28 missed setup at sign-off on 21 input paths of the row links:

.. code-block:: text

   fail setup/func/SS: -0.00628 ns (at least 0), row_data[491] to g_row[3].u_input.flit[107]$_DFF_P_/D; 21 of 24888 endpoints miss

The path is an input buffer and seven hold buffers (``BUFx4_ASAP7_75t_R``,
41 ps each at SS and 16.6 ps at FF), 290 ps at SS, while sign-off read hold on
it at FF at +84.0 ps. The buffers came from three stages (four at the clock
tree, two at global route, one in the routed repairs), each timing the inputs'
hold with 15 ps more margin than other paths. Sign-off's hold at FF on the
clocked inputs was 43.2, 31.5 and 35.6 ps in runs 25, 26 and 28, so that extra
margin bought nothing that sign-off needed, and each picosecond of it costs
about 2.5 ps at SS. The flow's reference register for the port budgets also
differs from sign-off's: the flow's mean register arrival was 518.3 ps at SS
and 357.3 ps at FF, sign-off's 529.4 and 368.4 ps, so the flow reads the input
paths about 11 ps better for setup and worse for hold.

Run 29 dropped the extra hold margin of the clocked inputs. The inputs met
setup at sign-off and their hold at FF fell to 23.9 ps; the flat insertion
was 569.8 ps. One register path missed by 1.7 ps:

.. code-block:: text

   fail setup/func/SS: -0.001664 ns (at least 0), u_row_bus.g_row[2].data[18]$_DFF_P_/QN to g_repeater[3].u_repeater.g_row[2].data[18]$_DFF_P_/D; 1 of 24888 endpoints miss

Runs 29 to 31: threshold swaps on the routed database
-----------------------------------------------------

The routed repairs of run 29 began at +4.2 ps, and their first round
(1,368 slew buffers, 896 hold buffers, 6,250 nets rerouted with 7,562
overflowed edges on the way) left the row bus path at -45.5 ps in the flow's
reading: rerouted around a crowded place, its wires and the weak cells on them
(an ``INVx1`` at 160 ps) lost what the repair had gained. A further round would
reroute again. A cell's threshold flavors share its footprint and pins, so
``flow/scripts/eco.tcl`` now ends with setup repair by threshold swaps only
(``-sequence vt_swap -match_cell_footprint -skip_cell_moves``), and fails if
any cell moved or was added.

.. list-table::
   :header-rows: 1

   * - Run
     - Swaps aimed at
     - Cells swapped
     - Flow after the swaps
     - Sign-off
   * - 30
     - 15 ps (the setup margin)
     - 8
     - setup +15.3 ps, hold +8.0 ps
     - setup +2.2 ps on row_data[310], hold +7.9 ps
   * - 31
     - 30 ps
     - 351
     - setup +29.0 ps, hold +8.0 ps
     - setup +14.8 ps on row_valid[6], hold +7.9 ps

In run 30 the inputs again bound sign-off, 13 ps below the flow's reading, as
the two reference registers above predict. The top aims its swaps at 30 ps,
its setup margin and that difference. The swaps left hold unchanged at both
corners, and hold at FF on the clocked inputs at 23.9 ps.

Flat setup and hold
-------------------

``scripts/check_flat_timing.tcl`` links both netlists from sign-off's folders,
annotates each partition copy with the partition's extraction, and times each
mode at SS and FF with the top's constraints. On run 25 all six passed
between registers: setup 24.5 ps at SS in func mode (inside the top, the row
bus), hold 10.6 ps at FF (inside a partition, on a scan input). The port paths
are reported and not judged: a flat reading counts the port budgets from the
mean over both levels' registers, which put row_data[297] at -9.9 ps where
sign-off read +9.6 ps, and the reset ports' bound ignores clock latency, which
the partition's view subtracts at its reset pin (-280 ps flat in the test
modes, on paths from rst_n into the partitions). With a 700 ps clock the check
fails at -216.7 ps.

Other readings, not acted on
----------------------------

The flow's routed extraction of run 29 and sign-off's have the same total
resistance within 0.2% (44.46 and 44.56 Mohm summed over 68,037 nets), and
the flow's capacitance is 8% above sign-off's (284 against 263 pF; 4.88
against 4.49 pF on the 811 clock nets). That does not explain the later clock
arrivals at sign-off, and was not pursued.

Run 32: make signoff from an empty build folder
-----------------------------------------------

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` on commit
5e7affd, from an empty build folder, built both levels, ran the sign-off
command on the partition and then on the top, recorded both, and ran ``make
checks``. The partition's layout came out identical to run 25's (same netlist,
views and placement). The top's placement differs from run 25's, because the
clocked inputs' hold margin left the constraints that placement reads, so
its layout is not that of run 31.

.. code-block:: text

   SIGNOFF PASS column_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   xbar_tile figures: setup_slack_ns=0.014831 hold_slack_ns=0.007287 power_mw=462.72 die_area_um2=3.7791e+05

The top's clock tree stage gave u_pair2 one delay buffer (14.4 ps) and the
others none, each stopped by the flat bound (room 6.1 to 6.6 ps at u_pair0,
u_pair1 and u_pair3). The routed repairs ended at +26.1 ps in the flow, the
swaps changed 4 cells and left it there, and hold ended at +7.3 ps. The
worst setup path at sign-off is the column credit input of u_pair2
(+14.8 ps); the worst hold path is a ``reg_clk`` input at FF (+7.3 ps).

The own checks on the same build:

.. code-block:: text

   check_clock: insertion 572.1 ps, limit 595 ps, PASS
   check_clock: skew 53.6 ps over 41091 registers, limit 100 ps, PASS
   check_flat_timing: func SS setup worst 55.9 ps between registers, ... PASS
   check_flat_timing: func FF hold worst 7.3 ps between registers, ... PASS   (all six PASS)
   check_slvt: SLVT share 10.3% and 14.0%, limit 32%, PASS
   check_ir_split: VDD 0.921% + 0.416% = 1.337%, limit 2.0%, PASS
   check_rc_fit: 200 worst nets from 129.2 to 187.0 ps, mean error 5.1%, worst -21.0%
   check_rc_fit: 23 of 200 nets beyond 10.0%, FAIL
   check_margins: column_pair 3 of 9 classes FAIL, xbar_tile 1 of 9 (3_place registers -137.8 ps, margin 30 ps)
   SCAN SHIFT PASS total_length=41172 (60 chains, 0 errors)

After run 32, ``signoff run --release`` on the same build, each level with an
output folder of its own, passed both levels:

.. code-block:: text

   SIGNOFF PASS column_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Floorplan, cell classes, bump feed points and the four-state reset run
passed as well. The stage margins met at the top are the clock tree and
routing classes that missed in run 25; the one left is the placed register
file read path described in the plan (Cell mix and stage margins).

Run 33: a second setup repair after placement legalization (probe)
------------------------------------------------------------------

The top's one missed stage class in run 32 is the placed register paths. The
placement stage's setup repair ended at +28.9 ps in its own reading, and the
legalization after it (``detailed_placement``, ``improve_placement``,
``optimize_mirroring``) left the register file read path from
``u_reg_file.g_unit[7].col_limit_value[2]`` at -137.8 ps: its 66.5 fF net at
315 ps of slew into an ``OA332x1`` (455 ps). Run 33 rebuilt the top from run
32's floorplan with a second ``repair_timing -setup -skip_pin_swap`` and
``detailed_placement`` after the legalization, in a copy of the flow that is
not committed, and took the layout to the end (ps, stage slack and margin):

.. code-block:: text

   3_place  registers  73.9 / 30   inputs 109.7 / 85   outputs 101.2 / 31
   4_cts    registers  38.4 / 50, miss   inputs 26.3 / 20   outputs 50.9 / -50
   7_eco    registers  36.6 / -14   inputs 12.5 / 18, miss   outputs 53.5 / -54
   sign-off slack and electrical PASS, setup +7.8 ps, hold +7.5 ps

The placement classes met, and two later classes missed instead, with 7 ps
less setup at sign-off than run 32. So the change moves the misses rather
than removing them, and it was not taken into the flow; a full run with it
would also not have ended within this work's time.

