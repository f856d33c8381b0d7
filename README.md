# BUBUP-XBT crossbar tile

`xbar_tile` is the crosspoint-buffered crossbar tile of a 51.2 Tb/s switch plane: eight row inputs and eight
column outputs of 128-bit flits with credit return, one flit per cycle on every link at 1.0625 GHz (136 Gb/s),
in the ASAP7 kit. It is built as a top level with the row buffers, input schedulers and register port, and one
partition, `column_pair`, placed four times, which holds the 16 crosspoints and 2 output schedulers of two
columns. The chip holds 512 copies of the tile.

![The routed top with its four partitions](doc/images/xbar_tile.png)

The picture shows the routed top, with the partitions along the south edge and the row buffers in the west
column (`make picture-xbar_tile`, run 44 in [runs/](runs/README.rst)). The partition's picture is
[doc/images/column_pair.png](doc/images/column_pair.png) (`make picture-column_pair`, run 43, whose partition run 44
repeats exactly).

## Status

Both levels pass the sign-off command on commit 710899a (release 1.5). One `make -j2 signoff` run (run 44),
started from an empty build folder on that commit, gave:

- `column_pair`: SIGNOFF PASS (28 checks passed), and then `signoff run --release` PASS (29 checks passed);
- `xbar_tile`: SIGNOFF PASS (29 checks passed), and then `signoff run --release` PASS (30 checks passed);
- the figures of both levels recorded by `--record` in [runs/signoff.csv](runs/signoff.csv).

Release 1.5 keeps release 1.4's recovery of the cells that closure had spent on hold and closes the stage margin that
release 1.4 missed. Against release 1.3 (run 42), the tile's hold buffers went from 42,611 to 16,212 and its placed
cells from 213,863 to 188,063: the scan chains are ordered again on the built clock tree, so that consecutive
flip-flops share a clock leaf (shift hold buffers 1,974 to 237 in the partition and 3,744 to 201 at the top), each
memory is clocked from its own buffer without the tree's extra root buffer, and the hold buffers that placement added
against ideal clocks are taken out before the tree's own hold repair (run record
[runs/012_hold_recovery.rst](runs/012_hold_recovery.rst)). The workload power at TT hardly moved (78.6 to 78.5 mW in
the partition, 461.0 to 461.1 mW at the top), because the memories take about 88% of it and the buffers that went out
sat on paths that toggle little.

The one change of the layout against release 1.4 is the top's placement repair, which now aims at 120 ps, above its
input paths' margin: the top's placement input class reads 143.6 ps against 115 ps (111.3 ps in run 43), and the top
has 1,571 fewer placed cells. The 695 top hold buffers of run 43 on paths from the partitions' outputs were traced
to the register that the port budgets count from, which each stage picks before its parasitics are loaded and which
the global route's estimate had made late, and to the global route's hold repair, which went on buffering after its
worst endpoint had passed the margin; run 44 has none there. The run record is [runs/013_budget_reference.rst](runs/013_budget_reference.rst).

After the release, trials showed that the stages' hold repair also pads endpoints that already meet the hold margin:
repaired only where an endpoint misses it (with the margin raised to 9 ps), the partition kept 816 of its 1,998 hold
buffers. Run 45 built that change at both levels and failed: sign-off read the partition's static drop at 0.642% on
VSS against 0.6% (0.515% in run 44, at the same memory clock buffer), and the top, placed anew, took more hold
buffers (9,219) and missed hold at sign-off on 183 row data inputs (-9.5 ps at FF). The change was taken back, and release 1.5 is the release; the run record says what was found.

Every own check passes on the same build except one, so the design is still not signed off against every target of
the specification:

- the RC fit of the 200 worst top nets misses: 39 of 200 beyond 10% (mean 6.3%, worst -25.2%; 38 in run 43, 29 in
  run 42, 23 in run 32). The misses lie both ways and are of the same kind and length as the nets within the limit,
  mostly nets of repair buffers; what is left is the spread of the nets' extracted capacitance around the layer
  table, which follows their neighbours (standard deviation 18% in run 42), over the set of nets that each top
  placement makes the worst. The attempts and the cause are in [signoff/pending](signoff/pending) and the run
  records [runs/011_routed_slew_repairs.rst](runs/011_routed_slew_repairs.rst) and
  [runs/013_budget_reference.rst](runs/013_budget_reference.rst).

All 18 stage classes end their stage with at least their margin (the plan, Cell mix and stage margins); the top's
placement register margin was raised from 80 to 95 ps with run 44's drift, and run 44 meets it (125.0 ps).

The other own checks pass on run 44: floorplan and scan targets, SLVT share, flat clock insertion (572.9 ps against
595 ps) and skew (53.7 ps against 100 ps), flat setup and hold across the hierarchy in all three modes at SS and FF
(paths between registers), cell classes, stage drift, bump feed points, IR split, scan shift through all 60 chains
and the four-state reset run. Against run 42 the static drop (top 1.00% on both rails) and the partition's sign-off
hold (+6.8 ps against +10.2 ps) are worse within their limits; the run records say why as far as known. RTL freeze
is declared at commit d6148ac.

## Targets and results

Figures come from run 44 (layouts of commit 710899a, see [runs/](runs/README.rst)). Slack is sign-off's, at SS
with 5% OCV for setup and at FF and SS for hold. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | column_pair | xbar_tile |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, release PASS | PASS, release PASS |
| Setup slack at SS, 941.18 ps clock (sign-off) | 0 ps or more | +25.5 ps | +30.7 ps |
| Hold slack at FF and SS (sign-off) | 0 ps or more | +6.8 ps | +9.6 ps |
| Flat setup and hold between registers, all modes (own check) | 0 ps or more | | setup +39.3 ps at SS, hold +10.6 ps at FF |
| Throughput, every row and column | 100% | 100% (testbench) | 100% (testbench) |
| Latency without contention | 12 cycles | | 9 cycles (testbench) |
| Slot reuse after a grant | 4 cycles | | 3 cycles (testbench) |
| Clock insertion from the clk pin, flat | 595 ps | | 572.9 ps (own check) |
| Clock skew over all registers, flat | 100 ps | 47.2 ps over the four partitions' registers in the tile (own check) | 53.7 ps (own check) |
| SLVT share of cells | 32% | 12.5% | 14.7% |
| Static IR drop | 0.6% partition, 1.4% top, 2% both | 0.45% VDD, 0.52% VSS (estimate) | 1.00% VDD, 1.00% VSS (estimate); 1.45% VDD, 1.51% VSS with the partition's |
| Outline (die area) | 58,570 and 377,914 um2 | 58,569 um2 | 377,914 um2 |
| Channels between partitions | 12 um | | 11.8 um |
| RC fit of the 200 worst top nets | 10% | | 39 of 200 beyond 10%, mean 6.3% (open) |
| Stage setup margins by class (place, clock tree, route) | from measured drift | 9 of 9 met | 9 of 9 met |
| Router violations, DRC | 0 | 0, PASS | 0, PASS |
| Power at the workload (TT) | | 78.5 mW | 461.1 mW |
| Placed cells (logic, repair, hold and clock cells; without taps and fill) | about 26,000 and 18,000 planned | 32,821 | 56,779 |
| Hold buffers | | 1,998 (7,371 in run 42) | 8,220 (13,127 in run 42) |

Placed cells by class (`scripts/count_cells.tcl`, run 44, with run 42 for comparison; the partition of run 44 is
that of run 43):

| Class | column_pair, run 44 (run 42) | xbar_tile, run 44 (run 42) |
|---|---|---|
| Logic from synthesis | 13,409 (13,421) | 21,315 (21,308) |
| Flip-flops and clock gates | 7,949 (7,949) | 9,656 (9,656) |
| Clock buffers and inverters | 696 (712) | 854 (842) |
| Port buffers | 848 (848) | 2,283 (2,285) |
| Design repair (placement and later) | 5,580 (5,427) | 10,900 (10,821) |
| Setup repair | 2,341 (2,314) | 2,527 (2,632) |
| Hold buffers, memory inputs | 128 (1,429) | 2,769 (4,159) |
| Hold buffers, other functional and capture paths | 1,633 (3,968) | 5,250 (5,224) |
| Hold buffers, shift paths (and both) | 237 (1,974) | 201 (3,744) |
| Tie cells | 0 (0) | 1,024 (1,024) |
| Placed cells | 32,821 (38,042) | 56,779 (61,695) |

The plan's sizes were the first estimate; the first synthesis at read-ahead depth 1 gave 21,911 and 22,107 cells,
and layout roughly doubles them, mostly with hold buffers (a fifth to a quarter of the placed cells) and repeaters.
The own checks are `make checks` (floorplan, SLVT, flat clock, flat setup and hold, RC fit, cell classes, stage drift
and margins, IR split, bump feed points, scan shift through all 60 chains and the four-state reset run).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: function sign-off checks and unit testbenches of both levels, the partition through global placement with its checks and equivalence, and early constraint checks of both levels |
| `make sim` | The testbench's 12 runs and the unit testbenches of both levels, the row input and the input scheduler in Verilator |
| `make read-ahead` | The testbench at read-ahead depths 1, 2 and 3 |
| `make model` | The two Murphi models (outside CI) |
| `make column_pair`, `make xbar_tile` | Synthesis to GDS and timing views, stage by stage |
| `make signoff` | Both levels to GDS, then the sign-off command on each and `make checks` (`SIGNOFF_FLAGS=--record` records the figures) |
| `make checks` | The own checks of the targets that sign-off does not measure |
| `make views`, `make handoff` | The timing views of both levels, and the hand-off of each level in `build/handoff/` with its checks |
| `make picture-LEVEL` | The layout picture of a finished level |
| `make hold-groups` | A report of each level's hold buffers by endpoint group, read with sign-off's extraction |

Build output goes to `build/`, which can be a link to a cache folder. A stage is redone only when the content of its
inputs changes. The project needs the `signoff` command (the sign-off of both levels), Verilator, Yosys, OpenROAD,
KLayout, Icarus Verilog and the ASAP7 platform under `$FLOW_HOME`. The tools that run synthesis, layout, the
four-state simulation and equivalence checking, and their versions, are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and derivations
- [doc/interface.rst](doc/interface.rst): ports, registers and link protocols
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and their covering tests
- [runs/](runs/): the table of runs and a record of each run that decided something

## Release

Release 1.5 is the tag `v1.5`; its layouts are those of run 44 (commit 710899a). The commits after it change
documents, the recorded figures, the RC fit's listing of its nets and one stage margin of
`scripts/check_margins.tcl` (raised with run 44's drift, which run 44 meets), and add and take back the hold repair
change of run 45, so that the layout's inputs are those of 710899a again. Both levels pass the sign-off command, and the design is not signed off against every target:

- `column_pair`: SIGNOFF PASS in run 44 (28 checks) and `signoff run --release` PASS (29 checks, `drc`,
  `mutants` and `record` among them).
- `xbar_tile`: SIGNOFF PASS in run 44 (29 checks) and `signoff run --release` PASS (30 checks, `levels`,
  `drc` and `record` among them).
- Every own check passes on run 44 except the RC fit (39 of 200 nets beyond 10%), which stays open in
  [signoff/pending](signoff/pending) with its figure, cause and attempts.

`make handoff` built and checked every hand-off view of both levels from the layouts of run 44 (exit 0): LEF against
the layout, Liberty at SS, TT and FF against the layout's port timing (worst 1.53 ps at the top), the netlist with
supply pins against the database, and the SDC of each mode with no unmatched object. The scan chains are ordered
along the clock tree, and the build writes their order to `build/LEVEL/reports/scan_order.rpt`. The run record is
[runs/013_budget_reference.rst](runs/013_budget_reference.rst) (run 44 and trials 44a and 44b).

Release 1.4 (tag `v1.4`, run 43, commit 5003ed4) is superseded: both levels passed the sign-off command, with
16,874 hold buffers in the tile, and the top's placement input class missed its margin (111.3 ps against 115 ps).
Release 1.3 (tag `v1.3`, run 42, commit ad56a70) is superseded: both levels passed the sign-off command with every
stage margin met and 42,611 hold buffers in the tile, and its RC fit missed by 29 of 200 nets. Release 1.2 (tag
`v1.2`, run 41, commit 33821e0) is superseded: both levels passed the sign-off command with every stage margin met,
and its RC fit missed by 42 of 200 nets. Release 1.1 (tag `v1.1`, run 32, commit 5e7affd) is superseded: both levels
passed the sign-off command, and 4 of its 18 stage classes missed their margins. Release 1.0 (tag `v1.0`, run 25) is
superseded: its top failed the flat clock insertion (598.4 ps) and had no sign-off run that passed.
