# BUBUP-XBT crossbar tile

`xbar_tile` is the crosspoint-buffered crossbar tile of a 51.2 Tb/s switch plane: eight row inputs and eight
column outputs of 128-bit flits with credit return, one flit per cycle on every link at 1.0625 GHz (136 Gb/s),
in the ASAP7 kit. It is built as a top level with the row buffers, input schedulers and register port, and one
partition, `column_pair`, placed four times, which holds the 16 crosspoints and 2 output schedulers of two
columns. The chip holds 512 copies of the tile.

![The routed top with its four partitions](doc/images/xbar_tile.png)

The picture shows the routed top, with the partitions along the south edge and the row buffers in the west
column (`make picture-xbar_tile`, run 46 in [runs/](runs/README.rst)). The partition's picture is
[doc/images/column_pair.png](doc/images/column_pair.png) (`make picture-column_pair`, run 46).

## Status

Both levels pass the sign-off command on commit 431f9d6 (release 1.6). One `make -j2 signoff` run (run 46),
started from an empty build folder on that commit, gave:

- `column_pair`: SIGNOFF PASS (28 checks passed), and then `signoff run --release` PASS (29 checks passed);
- `xbar_tile`: SIGNOFF PASS (29 checks passed), and then `signoff run --release` PASS (30 checks passed);
- the figures of both levels recorded by `--record` in [runs/signoff.csv](runs/signoff.csv).

Release 1.6 mends two RTL defects that the testbench's `slot_reuse` and `reset_reg` runs show on release 1.5. At
read-ahead depth 1 a crosspoint did not count the flit that moves from its staging into read-ahead in the cycle of a
departure, so a burst through an empty tile left every second cycle; the crosspoint now counts that move in its
readiness. After a register domain reset of 4 periods in capture mode, the write in the first cycle after the reset
was acknowledged without being performed, because the reset withdrew a request that the core had already captured;
the reset now leaves such a request up until the core acknowledges it, and no `reg_ack` rises for it. Both runs
pass at depths 1, 2 and 3 on the RTL, and on the synthesized and routed netlists at depth 1 (sign-off's `gatesim`). The run record is [runs/014_port_defects.rst](runs/014_port_defects.rst).

The new layout meets every limit that the sign-off command judges, but two own checks that release 1.5 passed now
miss, so the design is not signed off against every target of the specification:

- the flat clock insertion reads 595.5 ps against 595 ps (572.9 ps in release 1.5), at a row input register of
  row 5, whose clock the top's tree gave 42.6 ps after the port registers' mean (24.0 ps in release 1.5);
- two of the partition's nine stage classes end their stage below their margins, both on input paths: the clock
  tree stage at -8.8 ps against -8 ps and the routed repairs at -13.3 ps against 6 ps, while sign-off reads the
  partition at +7.1 ps;
- the RC fit of the 200 worst top nets still misses, with 18 of 200 beyond 10% (39 in release 1.5).

The three stand in [signoff/pending](signoff/pending) with their figures and causes. Against release 1.5 the new
layout also has less setup slack (+7.1 and +16.0 ps against +25.5 and +30.7 ps) and more hold buffers (26,611 in
the tile against 16,212), and the flat skew rose from 53.7 to 87.3 ps within its 100 ps. The layout scripts and
settings are those of release 1.5, so these changes follow from the new RTL's placement and tree; the run record
gives what was traced. Every other own check passes on run 46: floorplan and scan targets, SLVT share, flat setup
and hold across the hierarchy in all three modes at SS and FF (paths between registers), cell classes, stage drift,
bump feed points, IR split, scan shift through all 60 chains and the four-state reset run. RTL freeze is declared at
commit d6148ac; the two mends are the RTL changes since release 1.5.

## Targets and results

Figures come from run 46 (layouts of commit 431f9d6, see [runs/](runs/README.rst)). Slack is sign-off's, at SS
with 5% OCV for setup and at FF and SS for hold. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | column_pair | xbar_tile |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, release PASS | PASS, release PASS |
| Setup slack at SS, 941.18 ps clock (sign-off) | 0 ps or more | +7.1 ps | +16.0 ps |
| Hold slack at FF and SS (sign-off) | 0 ps or more | +10.5 ps | +8.6 ps |
| Flat setup and hold between registers, all modes (own check) | 0 ps or more | | setup +49.7 ps at SS, hold +9.1 ps at FF |
| Throughput, every row and column | 100% | 100% (testbench) | 100% (testbench) |
| Latency without contention | 12 cycles | | 9 cycles (testbench) |
| Slot reuse after a grant | 4 cycles | | 3 cycles (testbench) |
| Clock insertion from the clk pin, flat | 595 ps | | 595.5 ps (own check, open) |
| Clock skew over all registers, flat | 100 ps | 66.3 ps over the four partitions' registers in the tile (own check) | 87.3 ps (own check) |
| SLVT share of cells | 32% | 12.0% | 11.8% |
| Static IR drop | 0.6% partition, 1.4% top, 2% both | 0.44% VDD, 0.51% VSS (estimate) | 0.92% VDD, 0.89% VSS (estimate); 1.36% VDD, 1.40% VSS with the partition's |
| Outline (die area) | 58,570 and 377,914 um2 | 58,569 um2 | 377,914 um2 |
| Channels between partitions | 12 um | | 11.8 um |
| RC fit of the 200 worst top nets | 10% | | 18 of 200 beyond 10%, mean 5.0% (open) |
| Stage setup margins by class (place, clock tree, route) | from measured drift | 7 of 9 met (open) | 9 of 9 met |
| Router violations, DRC | 0 | 0, PASS | 0, PASS |
| Power at the workload (TT) | | 78.6 mW | 461.2 mW |
| Placed cells (logic, repair, hold and clock cells; without taps and fill) | about 26,000 and 18,000 planned | 34,427 | 61,074 |
| Hold buffers | | 3,727 (1,998 in run 44) | 11,703 (8,220 in run 44) |

Placed cells by class (`scripts/count_cells.tcl`, run 46, with run 44 for comparison):

| Class | column_pair, run 46 (run 44) | xbar_tile, run 46 (run 44) |
|---|---|---|
| Logic from synthesis | 13,340 (13,409) | 21,737 (21,315) |
| Flip-flops and clock gates | 7,949 (7,949) | 9,657 (9,656) |
| Clock buffers and inverters | 660 (696) | 857 (854) |
| Port buffers | 1,041 (848) | 2,279 (2,283) |
| Design repair (placement and later) | 5,462 (5,580) | 11,811 (10,900) |
| Setup repair | 2,248 (2,341) | 2,006 (2,527) |
| Hold buffers, memory inputs | 564 (128) | 3,587 (2,769) |
| Hold buffers, other functional and capture paths | 2,924 (1,633) | 7,902 (5,250) |
| Hold buffers, shift paths (and both) | 239 (237) | 214 (201) |
| Tie cells | 0 (0) | 1,024 (1,024) |
| Placed cells | 34,427 (32,821) | 61,074 (56,779) |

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

Release 1.6 is the tag `v1.6`; its layouts are those of run 46 (commit 431f9d6). The commits after 431f9d6 change documents, the recorded figures and four stage margins of
`scripts/check_margins.tcl` (raised with run 46's drift, which run 46 meets), so that the layout's inputs are those of
431f9d6. Both levels pass the sign-off command, and the design is not signed off against every target:

- `column_pair`: SIGNOFF PASS in run 46 (28 checks) and `signoff run --release` PASS (29 checks, `drc`,
  `mutants` and `record` among them).
- `xbar_tile`: SIGNOFF PASS in run 46 (29 checks) and `signoff run --release` PASS (30 checks, `levels`,
  `drc` and `record` among them).
- Every own check passes on run 46 except the flat clock insertion (595.5 ps against 595 ps), two of the
  partition's stage margins and the RC fit (18 of 200 nets beyond 10%), which stay open in
  [signoff/pending](signoff/pending) with their figures and causes.

`make handoff` built and checked every hand-off view of both levels from the layouts of run 46 (exit 0): LEF
against the layout, Liberty at SS, TT and FF against the layout's port timing (worst 1.59 ps at the top), the
netlist with supply pins against the database, and the SDC of each mode with no unmatched object. The scan chains
are ordered along the clock tree, and the build writes their order to `build/LEVEL/reports/scan_order.rpt`. The run
record is [runs/014_port_defects.rst](runs/014_port_defects.rst). No ECO or metal change stands in the tree.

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
