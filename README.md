# BUBUP-XBT crossbar tile

`xbar_tile` is the crosspoint-buffered crossbar tile of a 51.2 Tb/s switch plane: eight row inputs and eight
column outputs of 128-bit flits with credit return, one flit per cycle on every link at 1.0625 GHz (136 Gb/s),
in the ASAP7 kit. It is built as a top level with the row buffers, input schedulers and register port, and one
partition, `column_pair`, placed four times, which holds the 16 crosspoints and 2 output schedulers of two
columns. The chip holds 512 copies of the tile.

![The routed top with its four partitions](doc/images/xbar_tile.png)

The picture shows the routed top, with the partitions along the south edge and the row buffers in the west
column (`make picture-xbar_tile`, run 25 in [runs/](runs/README.rst)). The partition's picture is
[doc/images/column_pair.png](doc/images/column_pair.png).

## Status

The design is not signed off. The partition is: SIGNOFF PASS and `--release` PASS. The top's layout passes every
check of the sign-off command's own run but `levels`, which failed only because that run started before the
partition's verdict existed, and a flat own check finds its clock insertion 3.4 ps over the specification's 595 ps.
In detail, one `make -j2 signoff` run (run 25), started from an empty build folder on commit 438135f, gave:

- `column_pair`: SIGNOFF PASS (27 checks passed), and then `signoff run --release` PASS (28 checks passed);
- `xbar_tile`: SIGNOFF FAIL, 27 checks passed and `levels` failed ("no run of its own has judged this GDS"),
  because the Makefile started the top's sign-off beside the partition's and the top's run looked for the
  partition's verdict before it was written. The Makefile now runs them in order (commit ef49c47); the layouts
  are unchanged. The top's `signoff run --release`, started after the partition's verdict, passed 28 checks,
  `levels` and `drc` among them, and failed only `record`: it compares its power, 462.28 mW, with the 147.94 mW
  that the misordered run recorded. So no top run has given SIGNOFF PASS on these layouts;
- the figures of both levels recorded by `--record` in [runs/signoff.csv](runs/signoff.csv).

The project's own checks on the same build fail on three targets, each in [signoff/pending](signoff/pending) with its
cause and attempts:

- flat clock insertion 598.4 ps against 595 ps at a partition's entry register (skew 78.2 ps, within 100 ps). The
  partitions' clocks are now delayed at their pins by 29 to 56 ps to balance their port paths, and the entry
  clock gates inside by up to 29 ps, which together overran the insertion limit; run 15, without those delays, had
  542.5 ps;
- the RC fit of the 200 worst top nets: 53 of 200 beyond 10% (mean 7.5%, worst -50.2%), after three attempts;
- the stage margins, now set by path class (register, input and output paths) from the drift of runs 16 to 22 with
  each stage timed as sign-off times it: the partition misses on 3 of 9 stage classes and the top on 4 of 9
  (details in the plan, Cell mix and stage margins).

Every other own check passes on run 25: floorplan and scan targets, SLVT share, cell classes, stage drift, bump
feed points, IR split, scan shift through all 60 chains and the four-state reset run. RTL freeze is declared at
commit d6148ac.

## Targets and results

Figures come from run 25 (layouts of commit 438135f, see [runs/](runs/README.rst)). Slack is sign-off's, at SS
with 5% OCV for setup and at FF and SS for hold. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | column_pair | xbar_tile |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, release PASS | FAIL on `levels` only (run order); release run FAIL on `record` only |
| Setup slack at SS, 941.18 ps clock (sign-off) | 0 ps or more | +11.4 ps | +9.6 ps |
| Hold slack at FF and SS (sign-off) | 0 ps or more | +10.6 ps | +8.0 ps |
| Throughput, every row and column | 100% | 100% (testbench) | 100% (testbench) |
| Latency without contention | 12 cycles | | 9 cycles (testbench) |
| Slot reuse after a grant | 4 cycles | | 3 cycles (testbench) |
| Clock insertion from the clk pin, flat | 595 ps | | 598.4 ps (own check, open) |
| Clock skew over all registers, flat | 100 ps | 36.5 ps (own registers) | 78.2 ps (own check) |
| SLVT share of cells | 32% | 10.3% | 13.8% |
| Static IR drop | 0.6% partition, 1.4% top, 2% both | 0.42% VDD, 0.39% VSS (estimate) | 0.91% VDD, 0.69% VSS (estimate; 0.92% VDD in the release run, with the partitions' power); 1.33% VDD, 1.08% VSS with the partition's |
| Outline (die area) | 58,570 and 377,914 um2 | 58,569 um2 | 377,914 um2 |
| Channels between partitions | 12 um | | 11.8 um |
| RC fit of the 200 worst top nets | 10% | | 53 of 200 beyond 10%, mean 7.5% (open) |
| Stage setup margins by class (place, clock tree, route) | from measured drift | 3 of 9 missed (open) | 4 of 9 missed (open) |
| Router violations, DRC | 0 | 0, PASS | 0, PASS |
| Power at the workload (TT) | | 78.6 mW | 462.3 mW (release run) |
| Placed cells (logic, repair, hold and clock cells; without taps and fill) | about 26,000 and 18,000 planned | 38,531 | 65,758 |

Placed cells by class (`scripts/count_cells.tcl`, run 25):

| Class | column_pair | xbar_tile |
|---|---|---|
| Logic from synthesis | 13,413 | 21,236 |
| Flip-flops and clock gates | 7,949 | 9,656 |
| Clock buffers and inverters | 694 | 839 |
| Port buffers | 812 | 2,287 |
| Design repair (placement and later) | 5,404 | 9,452 |
| Setup repair | 2,482 | 5,028 |
| Hold buffers, functional and capture paths (memory inputs among them) | 5,888 (1,588) | 12,026 (4,846) |
| Hold buffers, shift paths (and both) | 1,889 | 4,210 |
| Tie cells | 0 | 1,024 |
| Placed cells | 38,531 | 65,758 |

The plan's sizes were the first estimate; the first synthesis at read-ahead depth 1 gave 21,911 and 22,107 cells,
and layout roughly doubles them, mostly with hold buffers (a fifth to a quarter of the placed cells) and repeaters.
The own checks are `make checks` (floorplan, SLVT, flat clock, RC fit, cell classes, stage drift and margins, IR
split, bump feed points, scan shift through all 60 chains and the four-state reset run).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: function sign-off checks of both levels, the partition through global placement with its checks and equivalence, and early constraint checks of both levels |
| `make sim` | The testbench's 12 runs and the two unit testbenches in Verilator |
| `make read-ahead` | The testbench at read-ahead depths 1, 2 and 3 |
| `make model` | The two Murphi models (outside CI) |
| `make column_pair`, `make xbar_tile` | Synthesis to GDS and timing views, stage by stage |
| `make signoff` | Both levels to GDS, then the sign-off command on each and `make checks` (`SIGNOFF_FLAGS=--record` records the figures) |
| `make checks` | The own checks of the targets that sign-off does not measure |
| `make views`, `make handoff` | The timing views of both levels, and the hand-off of each level in `build/handoff/` with its checks |
| `make picture-LEVEL` | The layout picture of a finished level |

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

Release 1.0 is the tag `v1.0`; its layouts are those of run 25 (commit
438135f, with the Makefile's sign-off order fixed in ef49c47). It is released from the best routed database of the
final closure work, and it is not signed off:

- `column_pair` is signed off by the sign-off command: SIGNOFF PASS in run 25 and `signoff run --release` PASS
  (28 checks, 28.5 minutes), with every figure equal to the README's above (the runs differ only in the
  simulation's run time).
- `xbar_tile` is not: its sign-off run failed `levels` only, from the run order, and its release run (105
  minutes) failed `record` only, against the power that the misordered run recorded. Its open items, with figure and cause, are in
  [signoff/pending](signoff/pending): flat clock insertion 598.4 ps against 595 ps, the RC fit (53 of 200 nets beyond
  10%) and the stage margins (7 of 18 stage classes over both levels).

`make handoff` built and checked every hand-off view of both levels from the layouts of run 25 (exit 0): LEF against
the layout, Liberty at SS, TT and FF against the layout's port timing (worst 1.6 ps at the top, 1.1 ps in the
partition), the netlist with supply pins against the database, and the SDC of each mode with no unmatched object.
The release run record is the run record Stage margins, scan chain ends and clock balance
([runs/007_margins.rst](runs/007_margins.rst), runs 24 and 25).
