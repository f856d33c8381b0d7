# BUBUP-XBT crossbar tile

`xbar_tile` is the crosspoint-buffered crossbar tile of a 51.2 Tb/s switch plane: eight row inputs and eight
column outputs of 128-bit flits with credit return, one flit per cycle on every link at 1.0625 GHz (136 Gb/s),
in the ASAP7 kit. It is built as a top level with the row buffers, input schedulers and register port, and one
partition, `column_pair`, placed four times, which holds the 16 crosspoints and 2 output schedulers of two
columns. The chip holds 512 copies of the tile.

![The routed top with its four partitions](doc/images/xbar_tile.png)

The picture shows the routed top, with the partitions along the south edge and the row buffers in the west
column (`make picture-xbar_tile`, run 47 in [runs/](runs/README.rst)). The partition's picture is
[doc/images/column_pair.png](doc/images/column_pair.png) (`make picture-column_pair`, run 47).

## Status

Both levels pass the sign-off command on the layouts of commit 33079d0 (release 1.7). One `make -j2 signoff` run
(run 47), started from an empty build folder on that commit, built both levels and gave:

- `column_pair`: SIGNOFF PASS (28 checks passed) with its figures recorded, and then `signoff run --release` PASS
  (29 checks passed);
- `xbar_tile`: `signoff run --release` PASS (30 checks passed, `record` among them), and SIGNOFF PASS (29 checks
  passed) with its figures recorded, from `signoff run signoff/xbar_tile.toml -j 12 --record` run alone on the same
  layouts at commit c914df7. The top's own sign-off step inside `make signoff` did not reach a verdict: the
  out-of-memory killer ended it while the partition's release run, the hand-off and a picture ran beside it.

Release 1.7 has release 1.6's RTL, which mends two defects at the ports (run record
[runs/014_port_defects.rst](runs/014_port_defects.rst)). Its layout settings close the three own checks that
release 1.6 missed (run record [runs/015_input_budgets_and_insertion.rst](runs/015_input_budgets_and_insertion.rst)):

- the partition's flow times the row bus and configuration inputs with 20 ps more than the constraints, because
  with both corners loaded it read them about 20 ps better than the slow corner alone, and two of its stage
  classes had ended below their margins;
- the top's placement repair closes every end that it can reach, where it had stopped at one clock gate enable
  and left the row inputs short of their margin;
- the top's clock tree repair aims at 55 ps, its input margin.

Every own check passes on run 47 but the RC fit of the 200 worst top nets (21 of 200 beyond 10%; 39 in release 1.5
and 18 in release 1.6), which stays open in [signoff/pending](signoff/pending), so the design is not signed off
against every target of the specification. The flat clock insertion is 580.1 ps (595.5 ps in release 1.6), the flat
skew 60.8 ps, and all eighteen stage classes meet their margins; four margins were raised after the run with its
drift, and the partition's repair targets at placement and at the clock tree are now below two of them. Also
passing: floorplan and scan targets, SLVT share, flat setup and hold across the hierarchy in all three modes at SS
and FF (paths between registers), cell classes, stage drift, bump feed points, IR split, scan shift through all 60
chains and the four-state reset run. Against release 1.5 within limits: more hold buffers (27,841 in the tile
against 16,212) and more placed cells (200,689 against 188,063), and a static drop of 1.50% and 1.48% (1.45% and
1.51%). RTL freeze is declared at commit d6148ac; the two port mends are the RTL changes since release 1.5.

## Targets and results

Figures come from run 47 (layouts of commit 33079d0, see [runs/](runs/README.rst)); the top's sign-off figures come from its release run. Slack is sign-off's, at SS
with 5% OCV for setup and at FF and SS for hold. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | column_pair | xbar_tile |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, release PASS | release PASS |
| Setup slack at SS, 941.18 ps clock (sign-off) | 0 ps or more | +26.9 ps | +35.9 ps |
| Hold slack at FF and SS (sign-off) | 0 ps or more | +10.5 ps | +7.8 ps |
| Flat setup and hold between registers, all modes (own check) | 0 ps or more | | setup +37.0 ps at SS, hold +8.1 ps at FF |
| Throughput, every row and column | 100% | 100% (testbench) | 100% (testbench) |
| Latency without contention | 12 cycles | | 9 cycles (testbench) |
| Slot reuse after a grant | 4 cycles | | 3 cycles (testbench) |
| Clock insertion from the clk pin, flat | 595 ps | | 580.1 ps (own check) |
| Clock skew over all registers, flat | 100 ps | 39.1 ps over the four partitions' registers in the tile (own check) | 60.8 ps (own check) |
| SLVT share of cells | 32% | 11.9% | 12.6% |
| Static IR drop | 0.6% partition, 1.4% top, 2% both | 0.48% VDD, 0.53% VSS (estimate) | 1.02% VDD, 0.95% VSS (estimate); 1.50% VDD, 1.48% VSS with the partition's |
| Outline (die area) | 58,570 and 377,914 um2 | 58,569 um2 | 377,914 um2 |
| Channels between partitions | 12 um | | 11.8 um |
| RC fit of the 200 worst top nets | 10% | | 21 of 200 beyond 10%, mean 5.4% (open) |
| Stage setup margins by class (place, clock tree, route) | from measured drift | 9 of 9 met | 9 of 9 met |
| Router violations, DRC | 0 | 0, PASS | 0, PASS |
| Power at the workload (TT) | | 78.5 mW | 461.0 mW |
| Placed cells (logic, repair, hold and clock cells; without taps and fill) | about 26,000 and 18,000 planned | 35,486 | 58,745 |
| Hold buffers | | 4,475 (1,998 in run 44) | 9,941 (8,220 in run 44) |

Placed cells by class (`scripts/count_cells.tcl`, run 47, with run 46 for comparison):

| Class | column_pair, run 47 (run 46) | xbar_tile, run 47 (run 46) |
|---|---|---|
| Logic from synthesis | 13,381 (13,340) | 21,585 (21,737) |
| Flip-flops and clock gates | 7,949 (7,949) | 9,657 (9,657) |
| Clock buffers and inverters | 654 (660) | 867 (857) |
| Port buffers | 1,155 (1,041) | 2,288 (2,279) |
| Design repair (placement and later) | 5,370 (5,462) | 10,375 (11,811) |
| Setup repair | 2,502 (2,248) | 3,008 (2,006) |
| Hold buffers, memory inputs | 821 (564) | 3,518 (3,587) |
| Hold buffers, other functional and capture paths | 3,397 (2,924) | 6,225 (7,902) |
| Hold buffers, shift paths (and both) | 257 (239) | 198 (214) |
| Tie cells | 0 (0) | 1,024 (1,024) |
| Placed cells | 35,486 (34,427) | 58,745 (61,074) |

The plan's sizes were the first estimate; the first synthesis at read-ahead depth 1 gave 21,911 and 22,107 cells,
and layout roughly doubles them, mostly with hold buffers (a fifth to a quarter of the placed cells) and repeaters.
The own checks are `make checks` (floorplan, SLVT, flat clock, flat setup and hold, RC fit, cell classes, stage drift
and margins, IR split, bump feed points, scan shift through all 60 chains and the four-state reset run).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: function sign-off checks and unit testbenches of both levels, the four-state reset run of the top, the partition through global placement with its checks and equivalence, and early constraint checks of both levels |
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

Release 1.7 is the tag `v1.7`; its layouts are those of run 47 (commit 33079d0). The commits after 33079d0 change
documents, the recorded figures and four stage margins of `scripts/check_margins.tcl` (raised with run 47's drift,
which run 47 meets), so that the layout's inputs are those of 33079d0. Both levels pass the sign-off command, and
the design is not signed off against every target:

- `column_pair`: SIGNOFF PASS in run 47 (28 checks) and `signoff run --release` PASS (29 checks, `drc`,
  `mutants` and `record` among them).
- `xbar_tile`: `signoff run --release` PASS (30 checks, `levels`, `drc` and `record` among them), and SIGNOFF PASS
  (29 checks) with `--record` on the same layouts, run alone after the top's step of `make signoff` was ended by
  the out-of-memory killer; see Status.
- Every own check passes on run 47 except the RC fit (21 of 200 nets beyond 10%), which stays open in
  [signoff/pending](signoff/pending) with its figures and causes.

`make handoff` built and checked every hand-off view of both levels from the layouts of run 47 (exit 0): LEF
against the layout, Liberty at SS, TT and FF against the layout's port timing (worst 1.54 ps at the top), the
netlist with supply pins against the database, and the SDC of each mode with no unmatched object. The scan chains
are ordered along the clock tree, and the build writes their order to `build/LEVEL/reports/scan_order.rpt`. The run
record is [runs/015_input_budgets_and_insertion.rst](runs/015_input_budgets_and_insertion.rst). No ECO or metal
change stands in the tree.

Release 1.6 (tag `v1.6`, run 46, commit 431f9d6) is superseded: both levels passed the sign-off command with the
port mends, and it missed the flat clock insertion (595.5 ps against 595 ps) and two of the partition's stage
margins.
Release 1.5 (tag `v1.5`, run 44, commit 710899a) is superseded: both levels passed the sign-off command with every
stage margin met and the flat insertion at 572.9 ps, and its RTL had the two defects above.
Release 1.4 (tag `v1.4`, run 43, commit 5003ed4) is superseded: both levels passed the sign-off command, with
16,874 hold buffers in the tile, and the top's placement input class missed its margin (111.3 ps against 115 ps).
Release 1.3 (tag `v1.3`, run 42, commit ad56a70) is superseded: both levels passed the sign-off command with every
stage margin met and 42,611 hold buffers in the tile, and its RC fit missed by 29 of 200 nets. Release 1.2 (tag
`v1.2`, run 41, commit 33821e0) is superseded: both levels passed the sign-off command with every stage margin met,
and its RC fit missed by 42 of 200 nets. Release 1.1 (tag `v1.1`, run 32, commit 5e7affd) is superseded: both levels
passed the sign-off command, and 4 of its 18 stage classes missed their margins. Release 1.0 (tag `v1.0`, run 25) is
superseded: its top failed the flat clock insertion (598.4 ps) and had no sign-off run that passed.
