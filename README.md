# BUBUP-XBT crossbar tile

`xbar_tile` is the crosspoint-buffered crossbar tile of a 51.2 Tb/s switch plane: eight row inputs and eight
column outputs of 128-bit flits with credit return, one flit per cycle on every link at 1.0625 GHz (136 Gb/s),
in the ASAP7 kit. It is built as a top level with the row buffers, input schedulers and register port, and one
partition, `column_pair`, placed four times, which holds the 16 crosspoints and 2 output schedulers of two
columns. The chip holds 512 copies of the tile.

![The routed top with its four partitions](doc/images/xbar_tile.png)

The picture shows the routed top, with the partitions along the south edge and the row buffers in the west
column (`make picture-xbar_tile`, run 32 in [runs/](runs/README.rst)). The partition's picture is
[doc/images/column_pair.png](doc/images/column_pair.png) (run 25, whose partition layout run 32 rebuilt
unchanged).

## Status

Both levels pass the sign-off command on commit 5e7affd (release 1.1), and not yet on the current commit. One
`make -j2 signoff` run (run 32), started from an empty build folder on 5e7affd, gave:

- `column_pair`: SIGNOFF PASS (28 checks passed), and then `signoff run --release` PASS (29 checks passed);
- `xbar_tile`: SIGNOFF PASS (29 checks passed), and then `signoff run --release` PASS (30 checks passed);
- the figures of both levels recorded by `--record` in [runs/signoff.csv](runs/signoff.csv).

The design is still not signed off against every target of the specification. Two targets that the sign-off
command does not measure miss in the project's own checks on the same build, each in
[signoff/pending](signoff/pending) with its best figure, its cause and the attempts made:

- the RC fit of the 200 worst top nets: 23 of 200 beyond 10% (mean 5.1%, worst -21.0%), against 53 in run 25,
  after three attempts; the ten worst are repeater nets with errors of both signs;
- the stage margins by path class (register, input and output paths), with each stage timed as sign-off times
  it: on run 32 the partition missed 3 of its 9 stage classes and the top 1 of 9, its placed register paths
  (-137.8 ps against 30 ps, from placement legalization). The current flow and margins are described below and in
  the plan (Cell mix and stage margins).

The flow after release 1.1 (commits b61f2d0 and d020d68) aims each stage's setup repair at the margins of its path
classes, repairs again after placement legalization and takes the margins from the drift of runs 32 to 36. On that
flow the partition passed the sign-off command with all nine stage classes at their margins (run 37, setup
+24.4 ps, hold +10.3 ps, 78.5 mW), but the top built on that partition missed setup by 5.6 ps on the column credit
inputs in a slack run, and one of its nine stage classes. Without the credits' port buffers the top met its nine
classes and +12.7 ps of setup (run 39), and failed sign-off's port buffer rule (runs 38 to 40), so that change was
taken back (03c8ceb). **At the current commit `make signoff` is therefore expected to fail the top's setup**, and
release 1.1 below remains the signed-off design. The RC table was fitted again on run 32 and did not improve
(runs/009_stage_targets.rst). The table below gives release 1.1.

Every other own check passes on run 32: floorplan and scan targets, SLVT share, flat clock insertion (572.1 ps
against 595 ps) and skew (53.6 ps against 100 ps), flat setup and hold across the hierarchy in all three modes at
SS and FF (paths between registers; port paths are reported and judged by sign-off at each level), cell classes, stage drift, bump feed points, IR split, scan shift through all 60 chains and the
four-state reset run. RTL freeze is declared at commit d6148ac.

## Targets and results

Figures come from run 32 (layouts of commit 5e7affd, see [runs/](runs/README.rst)). Slack is sign-off's, at SS
with 5% OCV for setup and at FF and SS for hold. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | column_pair | xbar_tile |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, release PASS | PASS, release PASS |
| Setup slack at SS, 941.18 ps clock (sign-off) | 0 ps or more | +11.4 ps | +14.8 ps |
| Hold slack at FF and SS (sign-off) | 0 ps or more | +10.6 ps | +7.3 ps |
| Flat setup and hold between registers, all modes (own check) | 0 ps or more | | setup +55.9 ps at SS, hold +7.3 ps at FF |
| Throughput, every row and column | 100% | 100% (testbench) | 100% (testbench) |
| Latency without contention | 12 cycles | | 9 cycles (testbench) |
| Slot reuse after a grant | 4 cycles | | 3 cycles (testbench) |
| Clock insertion from the clk pin, flat | 595 ps | | 572.1 ps (own check) |
| Clock skew over all registers, flat | 100 ps | 36.5 ps (own registers) | 53.6 ps (own check) |
| SLVT share of cells | 32% | 10.3% | 14.0% |
| Static IR drop | 0.6% partition, 1.4% top, 2% both | 0.42% VDD, 0.39% VSS (estimate) | 0.92% VDD, 0.74% VSS (estimate); 1.34% VDD, 1.14% VSS with the partition's |
| Outline (die area) | 58,570 and 377,914 um2 | 58,569 um2 | 377,914 um2 |
| Channels between partitions | 12 um | | 11.8 um |
| RC fit of the 200 worst top nets | 10% | | 23 of 200 beyond 10%, mean 5.1% (open) |
| Stage setup margins by class (place, clock tree, route) | from measured drift | 3 of 9 missed (open) | 1 of 9 missed (open) |
| Router violations, DRC | 0 | 0, PASS | 0, PASS |
| Power at the workload (TT) | | 78.6 mW | 462.7 mW |
| Placed cells (logic, repair, hold and clock cells; without taps and fill) | about 26,000 and 18,000 planned | 38,531 | 64,310 |

Placed cells by class (`scripts/count_cells.tcl`, run 32):

| Class | column_pair | xbar_tile |
|---|---|---|
| Logic from synthesis | 13,413 | 21,327 |
| Flip-flops and clock gates | 7,949 | 9,656 |
| Clock buffers and inverters | 694 | 873 |
| Port buffers | 812 | 2,287 |
| Design repair (placement and later) | 5,404 | 12,361 |
| Setup repair | 2,482 | 1,167 |
| Hold buffers, functional and capture paths (memory inputs among them) | 5,888 (1,588) | 11,986 (4,643) |
| Hold buffers, shift paths (and both) | 1,889 | 3,629 |
| Tie cells | 0 | 1,024 |
| Placed cells | 38,531 | 64,310 |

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

Release 1.1 is the tag `v1.1`; its layouts are those of run 32 (commit 5e7affd; the commits after it change
documents only). Both levels pass the sign-off command, and the design is not signed off against every target:

- `column_pair`: SIGNOFF PASS in run 32 and `signoff run --release` PASS (29 checks).
- `xbar_tile`: SIGNOFF PASS in run 32 (29 checks) and `signoff run --release` PASS (30 checks, `levels`, `drc` and
  `record` among them, 120 minutes beside other runs).
- Open in [signoff/pending](signoff/pending), with figure, cause and attempts: the RC fit (23 of 200 nets beyond
  10%) and the stage margins (4 of 18 stage classes over both levels).

`make handoff` built and checked every hand-off view of both levels from the layouts of run 32 (exit 0): LEF against
the layout, Liberty at SS, TT and FF against the layout's port timing (worst 1.5 ps at the top, 1.1 ps in the
partition), the netlist with supply pins against the database, and the SDC of each mode with no unmatched object. The run record is [runs/008_flat_clock.rst](runs/008_flat_clock.rst) (runs 26 to 32).

Release 1.0 (tag `v1.0`, run 25) is superseded: its top failed the flat clock insertion (598.4 ps) and had no
sign-off run that passed.
