# BUBUP-XBT crossbar tile

`xbar_tile` is the crosspoint-buffered crossbar tile of a 51.2 Tb/s switch plane: eight row inputs and eight
column outputs of 128-bit flits with credit return, one flit per cycle on every link at 1.0625 GHz (136 Gb/s),
in the ASAP7 kit. It is built as a top level with the row buffers, input schedulers and register port, and one
partition, `column_pair`, placed four times, which holds the 16 crosspoints and 2 output schedulers of two
columns. The chip holds 512 copies of the tile.

![The routed top with its four partitions](doc/images/xbar_tile.png)

The picture shows the routed top, with the partitions along the south edge and the row buffers in the west
column (`make picture-xbar_tile`, run 42 in [runs/](runs/README.rst)). The partition's picture is
[doc/images/column_pair.png](doc/images/column_pair.png) (`make picture-column_pair`, run 41, whose partition
layout run 42 repeats).

## Status

Both levels pass the sign-off command on commit ad56a70 (release 1.3). One `make -j2 signoff` run (run 42),
started from an empty build folder on that commit, gave:

- `column_pair`: SIGNOFF PASS (28 checks passed), and then `signoff run --release` PASS (29 checks passed);
- `xbar_tile`: SIGNOFF PASS (29 checks passed), and then `signoff run --release` PASS (30 checks passed);
- the figures of both levels recorded by `--record` in [runs/signoff.csv](runs/signoff.csv).

Every own check passes on the same build except one, so the design is still not signed off against every target of
the specification:

- the RC fit of the 200 worst top nets misses: 29 of 200 beyond 10% (mean 5.4%, worst +22.0%; 42 in run 41,
  23 in run 32). The check prices the flow's last global route. In run 41 the router took the worst nets over 1.4
  to 1.8 times that route, after the routed repairs had added 1,731 slew buffers in the routed north strip; the top
  now repairs that slew before detailed routing, and no judged net is detoured so. What is left is the spread of
  the nets' extracted capacitance around the layer table, which follows their neighbours (standard deviation 18%).
  The attempts and the cause are in [signoff/pending](signoff/pending) and the run record
  [runs/011_routed_slew_repairs.rst](runs/011_routed_slew_repairs.rst).

The stage margins are met: all nine path classes of each level end their stage with at least their margin
(placement, clock tree and routed repairs; the plan, Cell mix and stage margins), two of the top's routed margins
raised with run 42's drift. Against release 1.2 (run 41), the top's sign-off setup went from +36.9 to +44.5 ps,
its cell area from 8,075 to 7,756 um2 and its power from 461.8 to 461.0 mW, with 61,695 placed cells against
61,193; the partition is unchanged.

The other own checks pass on run 42: floorplan and scan targets, SLVT share, flat clock insertion (572.7 ps against
595 ps) and skew (52.5 ps against 100 ps), flat setup and hold across the hierarchy in all three modes at SS and FF
(paths between registers; port paths are reported and judged by sign-off at each level), cell classes, stage drift,
stage margins, bump feed points, IR split, scan shift through all 60 chains and the four-state reset run. RTL
freeze is declared at commit d6148ac.

## Targets and results

Figures come from run 42 (layouts of commit ad56a70, see [runs/](runs/README.rst)). Slack is sign-off's, at SS
with 5% OCV for setup and at FF and SS for hold. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | column_pair | xbar_tile |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, release PASS | PASS, release PASS |
| Setup slack at SS, 941.18 ps clock (sign-off) | 0 ps or more | +24.0 ps | +44.5 ps |
| Hold slack at FF and SS (sign-off) | 0 ps or more | +10.2 ps | +9.0 ps |
| Flat setup and hold between registers, all modes (own check) | 0 ps or more | | setup +43.9 ps at SS, hold +9.0 ps at FF |
| Throughput, every row and column | 100% | 100% (testbench) | 100% (testbench) |
| Latency without contention | 12 cycles | | 9 cycles (testbench) |
| Slot reuse after a grant | 4 cycles | | 3 cycles (testbench) |
| Clock insertion from the clk pin, flat | 595 ps | | 572.7 ps (own check) |
| Clock skew over all registers, flat | 100 ps | 38.0 ps (own registers) | 52.5 ps (own check) |
| SLVT share of cells | 32% | 10.8% | 12.9% |
| Static IR drop | 0.6% partition, 1.4% top, 2% both | 0.33% VDD, 0.39% VSS (estimate) | 0.92% VDD, 0.68% VSS (estimate); 1.25% VDD, 1.08% VSS with the partition's |
| Outline (die area) | 58,570 and 377,914 um2 | 58,569 um2 | 377,914 um2 |
| Channels between partitions | 12 um | | 11.8 um |
| RC fit of the 200 worst top nets | 10% | | 29 of 200 beyond 10%, mean 5.4% (open) |
| Stage setup margins by class (place, clock tree, route) | from measured drift | 9 of 9 met | 9 of 9 met |
| Router violations, DRC | 0 | 0, PASS | 0, PASS |
| Power at the workload (TT) | | 78.6 mW | 461.0 mW |
| Placed cells (logic, repair, hold and clock cells; without taps and fill) | about 26,000 and 18,000 planned | 38,042 | 61,695 |

Placed cells by class (`scripts/count_cells.tcl`, run 42):

| Class | column_pair | xbar_tile |
|---|---|---|
| Logic from synthesis | 13,421 | 21,308 |
| Flip-flops and clock gates | 7,949 | 9,656 |
| Clock buffers and inverters | 712 | 842 |
| Port buffers | 848 | 2,285 |
| Design repair (placement and later) | 5,427 | 10,821 |
| Setup repair | 2,314 | 2,632 |
| Hold buffers, functional and capture paths (memory inputs among them) | 5,397 (1,429) | 9,383 (4,159) |
| Hold buffers, shift paths (and both) | 1,974 | 3,744 |
| Tie cells | 0 | 1,024 |
| Placed cells | 38,042 | 61,695 |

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

Release 1.3 is the tag `v1.3`; its layouts are those of run 42 (commit ad56a70). The commits after it change
documents, the recorded figures and two stage margins of `scripts/check_margins.tcl` (raised with run 42's drift,
which run 42 meets), none of which is an input of the layout. Both levels pass the sign-off command, and the design
is not signed off against every target:

- `column_pair`: SIGNOFF PASS in run 42 (28 checks) and `signoff run --release` PASS (29 checks, `drc`,
  `mutants` and `record` among them).
- `xbar_tile`: SIGNOFF PASS in run 42 (29 checks) and `signoff run --release` PASS (30 checks,
  `levels`, `drc` and `record` among them; 72 minutes for `drc`).
- Every own check passes on run 42 except the RC fit (29 of 200 nets beyond 10%), which stays open in
  [signoff/pending](signoff/pending) with its figure, cause and attempts.

`make handoff` built and checked every hand-off view of both levels from the layouts of run 42 (exit 0): LEF against
the layout, Liberty at SS, TT and FF against the layout's port timing (worst 1.64 ps at the top), the netlist with
supply pins against the database, and the SDC of each mode with no unmatched object. The run record is
[runs/011_routed_slew_repairs.rst](runs/011_routed_slew_repairs.rst) (runs 42, 42a, 42b and 42c).

Release 1.2 (tag `v1.2`, run 41, commit 33821e0) is superseded: both levels passed the sign-off command with every
stage margin met, and its RC fit missed by 42 of 200 nets. Release 1.1 (tag `v1.1`, run 32, commit 5e7affd) is superseded: both levels passed the sign-off command, and 4 of its
18 stage classes missed their margins. Release 1.0 (tag `v1.0`, run 25) is superseded: its top failed the flat clock
insertion (598.4 ps) and had no sign-off run that passed.
