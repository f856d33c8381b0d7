Routed slew repairs and the RC fit
==================================

Run 41 (release 1.2) left one own check open: the RC fit of the 200 worst
top nets, 42 of 200 beyond 10%. This record compares the global and detailed
routes of the judged nets one by one, corrects the conclusion of the run
record Column credit budget in the partition's flow about the check's global
route, finds where the worst nets came from, and covers the three trial
layouts (runs 42a to 42c) that judged the change, and run 42.

The figures of this record come from scratch copies of
``scripts/check_rc_fit.tcl`` that also print each judged net's driver, wire
capacitance, global and detailed route length by layer and via count, and
from a scratch reading of sign-off's SS extraction for each net's coupling
capacitance. None of these copies is committed.

The check's global route is the flow's last global route
---------------------------------------------------------

The run record Column credit budget in the partition's flow concluded that
the check's global route on the routed database follows the detailed wires,
because cutting the north strip's capacity changed nothing. That conclusion
was wrong. Measured net by net on run 41, the global route that the check
prices and the detailed wires differ:

.. code-block:: text

   net42809  load_slew42808 (BUFx2) -> u_pair0/row_write[6]     error -31.1%
             global route    54.7 um  M2 16.5  M3 5.1  M4 7.4  M6 19.4  M7 6.3          22 vias
             detailed route  98.4 um  M2 24.2  M3 11.6  M4 14.5  M5 34.5  M6 0.2  M7 13.5  46 vias

The driver stands at (188.3, 403.7) um and the pin at (149.9, 395.2) um. The
router left the driver 25 um to the north, ran west at y = 429 um in a
staircase of M2 and M3 pieces, and came back down to the pin. On the routed
database the check's global route keeps the global routes stored with the
layout, which is why the capacity cut of the earlier probe changed nothing;
only with the wires removed (the third probe of that record) did it route
afresh, in 13.5 s instead of 1.1 s. The route that the check prices is thus
the flow's own last global route, and the router did not follow it.

Over the 200 judged nets of run 41, the error follows the ratio of detailed
to global route length (correlation -0.75, about -34% of error per unit of
ratio). The 22 nets whose detailed route is 1.2 to 1.8 times their global
route read on average 17.8% low, and 16 of them are among the 42 misses.

The ten worst nets of run 41, each compared by route. C and R are the
changes of the table-priced wire capacitance and resistance (vias included)
from the global to the detailed route. The route's part of the error is
what a straight-line fit of the error on those two changes over all 200
nets gives (-28.3% per unit of C change and -8.7% per unit of R change);
the rest is what the table leaves on the detailed route itself:

.. code-block:: text

   net        driver  error   global  detailed  vias    C     R    route part  rest
   net42809   BUFx2  -31.1%   54.7 um   98.4 um  22/46  +75% +101%   -29.9%    -1.2%
   net42902   BUFx2  -28.4%   91.2     137.6     44/58  +44%  +10%   -13.4%   -15.0%
   net43876   BUFx2  -28.4%   90.6     148.2     42/72  +59%  +41%   -20.2%    -8.2%
   net43947   BUFx2  -26.7%   79.8     140.2     39/53  +71%  +76%   -26.8%    +0.1%
   net43813   BUFx2  -26.2%   86.6     132.5     33/61  +58%  +59%   -21.5%    -4.7%
   net43306   BUFx2  -24.4%   87.2     123.4     31/71  +37%  +52%   -15.1%    -9.3%
   net43200   BUFx2  -24.1%   66.7     113.9     26/32  +71%  +65%   -25.6%    +1.5%
   net43570   BUFx2  -23.9%   98.0     138.7     39/83  +36%  +44%   -13.9%   -10.0%
   net42552   BUFx2  -23.3%   77.0     123.6     30/50  +59%  +43%   -20.4%    -2.9%
   net43025   BUFx2  +22.5%  149.3      86.1     46/32  -38%  -18%   +12.3%   +10.2%

All ten drivers are ``BUFx2_ASAP7_75t_R`` buffers in the north strip, within
20 um of the partitions' north edge, driving a single partition pin or
repeater. On nine of the ten the detour is most of the error.

Where the detours came from
---------------------------

All ten worst nets of run 41 are driven by ``load_slew`` buffers that the
routed repair stage added: the top held 1,473 such buffers after global
routing and 3,204 after the routed repairs. The routed repairs' first round
found 8 slew misses on the extracted wires, but repaired slew with 40% in
hand, against 20% on the global route, so it added 1,731 buffers and
rerouted 7,829 nets into a strip that was already routed. The router then
found no room along the new nets' global routes and took them round.

The change (ad56a70) repairs the top's slew with 40% in hand on the global
route, so that the buffers are placed and routed with the rest, and with
20% on the routed database (``eco_slew_margin``). The partition keeps 40% in
its routed repairs. Three trial layouts of the top, each from run 41's tree
stage (runs 42a and 42c) or from run 42a's detailed route (run 42b), on run
41's partition views, with sign-off's slack and electrical checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Slew margin, global route and routed
     - Slew buffers after global route, after routed repairs
     - Nets rerouted
     - Sign-off setup, hold (ps)
     - Cell area (um2)
     - RC fit beyond 10%
     - Nets routed 1.2 times their global route or more
   * - 41
     - 20%, 40%
     - 1,473, 3,204
     - 7,829
     - +36.9, +8.8
     - 8,404
     - 42 (mean 6.4%, worst -31.1%)
     - 22
   * - 42a
     - 40%, 40%
     - 3,283, 4,250
     - 5,820
     - +45.3, +9.3
     - 8,123
     - 33 (mean 6.5%, worst -40.5%)
     - 11
   * - 42b
     - 40%, 20%
     - 3,283, 3,345
     - 2,961
     - +44.5, +9.0
     - 8,084
     - 29 (mean 5.4%, worst +22.0%)
     - 0
   * - 42c
     - 60%, 40%
     - not kept, 9,778
     - 3,180
     - +36.3, +7.8
     - 8,518
     - 42 (mean 5.9%, worst -33.2%)
     - 0

Cell area is the flow's after the routed repairs. Run 42c's folder was
removed before its count after global routing was read. All three trials passed
sign-off's slack (54 of 54) and electrical (19 of 19) checks and met every
stage margin of the top. Run 42c added many more buffers on the global
route, its 200 worst nets reached down to 113.5 ps (139.0 ps in run 42b), and
its fit was worse; run 42b was taken.

What is left: the neighbours
----------------------------

With the detours gone (run 42b), the error no longer follows route length
(correlation -0.34), yet 29 nets stay beyond 10%. On the 51 judged nets whose
global and detailed routes agree within 5% in length, the error still has a
standard deviation of 7.4% (5.5% on run 41's 52 such nets), and 9 of the 51
lie beyond 10%. Two causes remain, both outside what a
layer table can hold:

* Coupling. A judged net's extracted wire capacitance is 0.63 to 1.55 times
  what the table's values give on its own detailed route (mean 1.16,
  standard deviation 0.18, run 42b), and that ratio
  follows the share of coupling in the net's extracted capacitance
  (correlation 0.84). The share is 56% on average and varies from net to
  net with its neighbours. The error left after the route differences are
  taken out follows it (correlation -0.42).
* Layer changes. The detailed routes hold a median 1.5 times the vias of the
  global routes and take different layers (``net42809`` above runs on M5
  where its global route ran on M6); the error follows the resistance that
  these differences add (correlation -0.61 in run 42b).

The kit's extraction rules as the estimate gave 54 of 200 on run 41, with the
same 5.6% spread on the nets whose routes agree, and were not taken. Spacing
rules would lower and even out the coupling, but 12,074 top nets are longer
than 60 um and carry 1.19 of the top's 1.55 m of signal wire (run 42b), so
rules on the long nets would double the tracks of three quarters of the wire
in a strip that is already the tightest place of the global route; this was
not tried. A table fitted on the global routes instead of the detailed ones
would take up the systematic differences (length, vias) but not the
coupling, and was not tried either.

Run 42
------

Run 42 is ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``
from an empty build folder on ad56a70. The partition's inputs were those of
run 41 but for the routed repair script, whose change leaves the partition
at 40%, and its layout and figures came out the same as run 41's. The top's
layout is that of run 42b to the last figure (setup, hold, buffer counts and
the RC fit). Sign-off:

.. code-block:: text

   SIGNOFF PASS column_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5529 ... power_mw=78.553 period_ns=0.94118 setup_slack_ns=0.023965 hold_slack_ns=0.010178
   SIGNOFF PASS xbar_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=7755.5 wire_length_um=1.5818e+06 power_mw=461.03 period_ns=0.94118
            setup_slack_ns=0.044534 hold_slack_ns=0.009013

The own checks on the same build:

.. code-block:: text

   check_clock: insertion 572.7 ps, limit 595 ps, PASS
   check_clock: skew 52.5 ps over 41091 registers, limit 100 ps, PASS
   check_flat_timing: func SS setup worst 43.9 ps between registers, ... PASS
   check_flat_timing: func FF hold worst 9.0 ps between registers, ... PASS
   check_slvt: SLVT share 10.8%, limit 32%, PASS      (column_pair; xbar_tile 12.9%)
   check_ir_split: VDD 0.921% + 0.332% = 1.252%, limit 2.0%, PASS
   check_ir_split: VSS 0.684% + 0.394% = 1.078%, limit 2.0%, PASS
   check_margins: PASS                                (both levels, 9 of 9 classes each)
   scan_shift_sim: PASS, 41172 flops on every chain of xbar_tile
   four_state_sim: PASS, no unknown control output after reset
   check_rc_fit: 200 worst nets from 139.0 to 178.8 ps, mean error 5.4%, worst +22.0%
   check_rc_fit: 29 of 200 nets beyond 10.0%
   check_rc_fit: FAIL

The floorplan, cell class, stage drift and bump feed point checks passed as
well, and make ended with the error of ``check-rc-fit`` alone. The stage
margins passed with the margins of run 41; two of the top's routed margins
were then raised with run 42's drift (register paths -5 to -4 ps, output
paths -51 to -49 ps; the plan, Cell mix and stage margins), and run 42 meets
them. ``signoff run --release`` passed the partition (29 passed; ``drc``,
``mutants`` and ``record`` among them) and the top (30 passed; ``levels``,
``drc`` and ``record`` among them, ``drc`` in 4,331 s), and ``make handoff`` built and checked
every hand-off view of both levels (exit 0; Liberty against the layout's port
timing within 1.64 ps at the top).

Against run 41 (release 1.2), the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41
     - Run 42
   * - Sign-off setup, hold (ps)
     - +36.9, +8.8
     - +44.5, +9.0
   * - Flat insertion, skew (ps)
     - 574.6, 54.4
     - 572.7, 52.5
   * - Cell area, sign-off (um2)
     - 8,075
     - 7,756
   * - Placed cells
     - 61,193
     - 61,695
   * - Design repair, setup repair, hold cells
     - 10,947, 1,761, 13,354
     - 10,821, 2,632, 13,127
   * - SLVT share
     - 10.3%
     - 12.9%
   * - Power at the workload (TT)
     - 461.8 mW
     - 461.0 mW
   * - RC fit beyond 10%
     - 42 (mean 6.4%, worst -31.1%)
     - 29 (mean 5.4%, worst +22.0%)

The RC fit stays open in ``signoff/pending``; the README says that the
design is not signed off against it.
