Design review
=============

The plan of the tile was reviewed against the requirements before design work
started. Each row below is a case that the plan failed, with the fix now in
the plan or the reason for none, and the test or run that covers it. Rows 1 to
9 come from that review. Rows 10 to 12 come from a second review of the reset
and credit changes that the interface needed. Rows 13 to 16 were found by the
testbench and rows 17 and 18 by the first layouts of the top, and each is
fixed. Rows 19 to 29 were found by the layout and closure runs. Rows 30 and 31
are survivors of the sign-off mutants check of the top that no sequence at the
ports can show, so unit testbenches of their modules cover them. Rows 32 and
33 are changes of the clock and scan structure that the hold buffer recovery
of release 1.4 made. Row 34 is a one-line fault that passed every test of the
test command, which only a start from an unknown state shows at the ports.

Bench runs are runs of the top-level testbench ``tb/xbar_tile_tb.sv`` with the
plusarg given. Runs built at R = 1, 2 and 3 use the read-ahead depth as a
define. The tile is built at R = 1, and all twelve bench runs pass there.
``workload``, ``contention``, ``random`` and ``slot_reuse`` also pass at R = 2
and 3. The two Murphi models are the credit protocol model and the crosspoint
pipeline model (Crossbar tile plan, Protocol models). Both pass, and the
rejected rules of rows 1 to 3 fail in the pipeline model with the traces that
the plan lists. Physical runs named below as still to come have not been
recorded yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At R = 1 a read needs room for two flits in a read-ahead of one, so it
       never starts. With rows 0 and 1 sending to column 0, the word that
       holds f1 and f2 is never read and the queue of row 0 stops for good.
     - serious
     - At R = 1 the read starts when the output scheduler grants a crosspoint
       whose read-ahead is empty and whose head is in the RAM. The first flit
       goes to the column multiplexer and the second into read-ahead.
     - pipeline model at R = 1, 2, 3. ``+test=contention``,
       ``+test=workload`` and ``+test=random`` built at R = 1, 2 and 3.
   * - 2
     - With a RAM backlog and one row streaming, a read takes the port in the
       cycle in which f0 and f1 complete a word. The write moves one cycle
       later and f2 arrives while both staging places are full, so f2 is lost.
     - serious
     - The second flit of a word is written straight from the entry register.
       It waits in the second place only when a read takes the port, and the
       word is written in the next cycle.
     - pipeline model. ``+test=workload``, and ``+test=contention``, which
       streams row 3 into column 5 after column stalls of 30 and 31 cycles,
       one for each read phase.
   * - 3
     - At R = 2 a read of {a, b} is in flight when flit c finds the RAM empty.
       c enters read-ahead on the same edge as a and b, so a flit is lost or
       overtaken. The lone-flit move fails in the same way.
     - serious
     - A flit bypasses the RAM, or a lone flit moves, only when the RAM holds
       no word, no read is in flight and read-ahead has room after the
       returning data. Returning data enters first.
     - pipeline model. ``+test=random`` with odd-length bursts and column
       stalls.
   * - 4
     - The partitions leave reset one cycle after the top. A credit from a
       grant in the top's last reset cycle meets a cleared count, which wraps
       to 255, and crosspoint (0, 0) is never served again.
     - serious
     - The core reset reaches every flip-flop through the same number of
       stages. An in-flight count never falls below zero, and a credit at zero
       is dropped and counted.
     - credit protocol model. ``+test=reset_core``, a core reset at 48
       successive cycle offsets in full traffic, with ``CREDIT_ERRORS`` and
       every counter checked against the reference model.
   * - 5
     - A counter read is acknowledged while ``reg_req`` is high. A core reset
       alone clears the core half, which sees the request again and returns 0,
       so the access is performed twice and ``reg_rdata`` changes.
     - serious
     - ``reg_ack`` and ``reg_rdata`` are held in ``reg_clk`` flops until
       ``reg_req`` falls. The ``reg_clk`` half sees the core reset and
       forwards nothing during it. An access not yet acknowledged is
       performed once after the reset.
     - ``+test=reset_core``, ``+test=reset_reg`` and ``+test=reset_both``,
       each reset in each of 48 cycles after ``reg_req`` rises, for reads and
       writes.
   * - 6
     - With a 360 ps trunk and 190 ps leaves, a partition's far registers
       arrive at 584 to 617 ps and the west column's row 7 registers at about
       625 ps, against 595 ps.
     - serious
     - Trunk 270 ps on M6 and M7, leaf trees 250 ps, 75 ps spare. SLVT clock
       cells, the measured layer resistance, and a tap at the middle of the
       west column.
     - first clock tree of both levels and flat timing, still to come.
   * - 7
     - A crosspoint limit field can hold 200, which lets 200 flits go toward
       a crosspoint whose RAM holds 128.
     - minor
     - A limit written out of range is clamped to it. The pipeline model
       shows that 130 would already overflow the RAM at R = 1.
     - ``+test=clamp`` writes 0, 129, 255 and 0xFFFFFFFF and checks the
       read-back and the traffic. Pipeline model.
   * - 8
     - After a scan flop's clock-to-output and setup and OCV on both clock
       branches, about 720 ps of a cycle are left, not 820. The row bus from
       row 7 to ``u_pair3`` is about 1,050 um, not 900.
     - minor
     - The plan uses 720 ps and 1,050 um, routes the row bus and credit
       return on M6 and M7 with repeaters, and puts any extra stage on the
       row bus only.
     - first synthesis at SS met setup with its wire estimate at both levels
       (+2 ps in the partition, +8 ps at the top). The first top layouts
       missed on the row bus, which row 18 fixes.
   * - 9
     - A partition with 4,900 um2 of cells gives 50.9% utilization, but its
       9,500 scan flops alone take about 3,500 um2.
     - minor
     - About 6,000 um2 of cells, a partition about 156 um wide and a west
       column about 108 um wide, sized again from the first synthesis.
     - first synthesis of ``column_pair``, 21,911 cells and 7,891
       flip-flops at R = 1. The floorplan check on a recorded placement still
       to come.
   * - 10
     - A partner that leaves reset before the tile sends row flits in the
       first cycles after ``rst_n`` rises. The tile is still in reset and
       loses them, and their credits are never returned.
     - serious
     - The interface fixes the 8th rising ``clk`` edge after ``rst_n`` rises
       as the first at which ``row_valid`` and ``col_credit`` may be high.
       The core leaves reset by the 7th.
     - ``+test=reset_core`` and ``+test=reset_both`` raise ``row_valid`` and
       ``col_credit`` from the 8th edge on.
   * - 11
     - A register write is acknowledged while the core is already in reset,
       and the reset then clears the register, so an acknowledged write is
       lost.
     - serious
     - The core enters reset 24 cycles after the synchronized ``rst_n``
       falls. The ``reg_clk`` half learns of the reset first and stops
       acknowledging. ``rst_n`` lasts at least 64 ``clk`` cycles.
     - ``+test=reset_core`` with a write pending in each of 48 cycles before
       the fall of ``rst_n``.
   * - 12
     - A ``col_credit`` pulse at a zero count is dropped inside the partition,
       which has no way to report it, so ``CREDIT_ERRORS`` misses it.
     - minor
     - The partition has a registered two-bit ``col_credit_error`` output,
       which the top adds with all other credit errors into
       ``CREDIT_ERRORS``.
     - credit protocol model. ``+test=registers`` pulses ``col_credit`` at
       zero on all eight columns in one cycle.
   * - 13
     - ``XP_CREDIT_LIMIT`` is raised while a queue waits at the old limit.
       The input scheduler kept a registered "room" flag computed from the
       old limit, so the first pick came one cycle later than the interface
       allows.
     - minor
     - The input scheduler registers its room flag against the limit's next
       value (``xp_limit_next`` from the register file), so a new limit
       applies to the next pick, as a new mask does.
     - ``+test=masks_limits``, which checks the first row credit after the
       limit rises, and writes each mask and limit at one clock phase during
       a full-rate stream.
   * - 14
     - ``COL_MASKj`` or ``COL_CREDIT_LIMITj`` is written during traffic. The
       partition staged both in flops at its edge, so the output scheduler
       used the old value for one more grant.
     - minor
     - The partition takes masks and limits straight from its ports again.
       They keep 300 ps of the cycle at the top, and the output schedulers
       use them in the cycle of the grant.
     - ``+test=masks_limits``, which checks the first flit after a column
       mask bit is set or a column limit rises.
   * - 15
     - A four-state power-on leaves the 5-bit reset entry counter unknown.
       An unknown count never reaches 24, so the core never enters reset and
       its control outputs stay unknown.
     - serious
     - The entry delay is a 24-bit shift register that fills with ones while
       the synchronized ``rst_n`` is low, which is full after 24 cycles from
       any start state.
     - the four-state reset simulation, and ``+test=reset_random_start``
       from a random start state.
   * - 16
     - One row streams to one column with ``XP_CREDIT_LIMIT`` 7, the value
       that the interface gave for full rate. At R = 1 the stream passes
       through the crosspoint RAM, which adds a cycle to the credit loop, so
       the column idles about one cycle in eight.
     - minor
     - The interface and the plan give the least limit for full rate at
       R = 1, which is 9 since the row bus has two stages (row 18). No RTL
       change.
     - ``+test=slot_reuse``, row 3 to column 6 at 9, 200 flits in 200
       cycles, at R = 1, 2 and 3.
   * - 17
     - The first top layout missed the 941 ps bound on the register port's
       ``reg_clk`` to ``clk`` paths, by up to 300 ps. They ran from the
       ``reg_clk`` request flops through the register file's read
       multiplexer and write fan-out.
     - serious
     - The ``clk`` half captures the request into ``clk`` flops beside the
       port in the first cycle in which it sees the synchronized request,
       and performs the access in the next cycle. ``reg_ack`` still rises
       within 6 ``reg_clk`` edges.
     - ``+test=registers`` and the ``reg_ack`` check of every run (at most 3
       edges measured). Timing of the crossing in the next top layout still
       to come.
   * - 18
     - The first top layouts missed the single-cycle row bus to ``u_pair3``
       by up to 830 ps, on about 1,050 um of wire from the row 7 register.
     - serious
     - The row bus takes the spare pipeline stage, a second register placed
       along the north strip. The latency becomes 9 cycles (limit 12), and
       one row to one column needs ``XP_CREDIT_LIMIT`` 9 for full rate at
       R = 1. The credit return keeps one cycle, so slot reuse stays at 3.
     - ``+test=workload``, which requires a latency of exactly 9 cycles, and
       the top's layout runs, still to come.
   * - 19
     - The register read multiplexer and the write fan-out to the limits
       above the partitions crossed the tile in one cycle with logic at both
       ends, and missed setup by about 410 ps in the first full pass.
     - serious
     - The register file registers its write strobes beside the decode and
       each unit's read word beside its registers, and the access is
       acknowledged one cycle later. A read and a write meet the counters in
       the same cycle. ``reg_ack`` still rises within 6 ``reg_clk`` edges.
     - ``+test=registers``, which checks that reads and writes see counter
       events from the same cycle, and sign-off's timing of run 9.
   * - 20
     - In func mode ``rst_n`` kept a path into every core flop. Synthesis had
       merged each test-mode reset bypass into a multiplexer with a
       consensus term, so no case analysis cut the pin. Sign-off's crossing
       search listed 3,125 crossings from it, and in capture mode its 2 ns
       input delay fell under the 941 ps crossing bound.
     - serious
     - Each bypass is a ``reset_bypass`` wrapper of separate gates, kept by
       synthesis, in which the pin passes an AND with ``test_mode``. The
       resets are constrained as asynchronous inputs, bounded from the pins
       without clock latency.
     - sign-off's crossings (9 of 9) and capture-mode timing of run 9, and
       ``+test=reset_core``, ``reset_reg`` and ``reset_both``.
   * - 21
     - The flits sent on a column were counted from ``col_valid``, which
       leaves a partition at its south edge. The wire to the counter crossed
       the partition on M7 with no repeater, and its edge reached 375 ps
       against the 320 ps limit.
     - minor
     - The counters count a column's grants, the OR of its eight credit
       pulses in the credit return registers. Every grant sends one flit.
     - ``+test=registers`` and the top's unit testbench, which compare
       ``COL_SENTj`` with the flits seen, and sign-off's electrical check of
       run 9.
   * - 22
     - The top's grid fed each row buffer memory (7.4 mW at sign-off, about
       10 mA) only through the core's M5 straps that crossed it, once or
       twice, and its M8 and M9 straps were 1.6 um wide at a 21.6 um pitch
       fed at one point a bump. Sign-off read 5.2% of static drop at the
       memories and 2.9% at the partitions' pins against the top's 1.4%.
     - serious
     - The memories get a mesh of their own from their M4 rails to M8, M8
       and M9 straps are 2 um wide at a 7.2 um pitch, and each bump is a
       16 um pad with VDD and VSS bumps in the same columns, so both rails
       have a bump column over the memories.
     - Sign-off's IR check of the closure run and the own IR split check.
   * - 23
     - The partitions' credit error flags left at their south edges and were
       counted in the north strip, so their wires crossed a partition with
       no repeater and reached 321 ps against the 320 ps slew limit.
     - minor
     - The flags leave from the partition's north edge.
     - Sign-off's electrical check of the closure run, and
       ``+test=registers`` for the error counts.
   * - 24
     - A partition's last scan chain ended at its south edge, so its
       ``scan_out`` crossed the partition through 570 ps of repeaters and
       the top's scan outputs were the worst paths of the flow in functional
       mode.
     - minor
     - Each chain is a strip that starts and ends at the north edge, where
       the scan ports lie, and the strips follow the order of the ports.
     - The scan shift simulation through all 60 chains and the stage slack
       of runs 17 to 24.
   * - 25
     - The tree builder balances a partition's registers with the top's and
       leaves the partition's port paths whatever slack that gives: the
       column credit inputs missed sign-off by 27.3 ps with 40 ps to spare
       on the outputs. In the partition, the entry clock gates sit 160 ps
       ahead of the registers' mean, and their enables from ``row_write``
       missed by 0.4 ps.
     - serious
     - The clock tree stage clocks each partition, and each clock gate whose
       enable holds less than 20 ps, later by buffers at its clock pin, by
       half the difference between the slack of its paths out and in, with
       the output ports credited by what sign-off reads them better.
     - Sign-off's slack check of runs 18, 20, 23 and 24.
   * - 26
     - The flow and sign-off take a port budget's reference clock from
       different registers and, for outputs, from different edges, so one
       stage margin for all paths could not hold: the top's output paths
       gained 50 to 65 ps to sign-off while its input paths lost up to 18 ps.
     - minor
     - Stages are timed as sign-off times them and judged by class
       (registers, inputs, outputs), each with margins from measured drift.
       Three classes still miss their margins in the final run (see the
       plan).
     - ``scripts/stage_slack.tcl`` and ``scripts/check_margins.tcl`` in
       ``make checks``.
   * - 27
     - The partitions' clock delays of row 25 were not bounded by the flat
       insertion limit, and the latest partition register reached 598.4 ps
       against 595 ps (run 25).
     - serious
     - The clock tree stage reads each partition's flat insertion from its
       pin's arrival and its view's clock tree path, and stops the delay
       15 ps short of the limit, the largest rise measured from the placed
       tree to the routed flat check.
     - ``scripts/check_clock.tcl`` in ``make checks``; runs 26 to 28 and 32.
   * - 28
     - The top's clocked inputs kept 15 ps more hold margin than other paths.
       Sign-off read 31.5 to 43.2 ps of hold on them at FF, and the hold
       buffers cost setup at SS: one input's seven buffers took 290 ps and
       it missed setup at sign-off by 6.3 ps (run 28).
     - serious
     - The inputs keep the hold margin of the other paths. The routed repair
       stage ends with threshold swaps, which move no cell, aimed 30 ps above
       zero where the rerouting of the repairs left setup short.
     - Sign-off's slack check of runs 29 to 32.
   * - 29
     - Nothing timed setup and hold flat across the hierarchy, so paths
       inside the partitions never met the top's real clock tree.
     - minor
     - ``scripts/check_flat_timing.tcl`` times each mode at SS and FF on both
       levels' netlists and extractions, and judges the paths between
       registers; port paths are reported, since their budgets read
       differently flat.
     - ``make check-flat-timing`` in ``make checks``.
   * - 30
     - The mutants check left the zero test of ``credit_taken`` in the input
       scheduler stuck at 1 (mutant 29 of the top's draw, row 7, queue 3).
       A crosspoint credit at a count of zero then wraps the count to 255,
       and the queue is never picked again. No bench run failed.
     - minor
     - No port sequence gives a credit at zero, so the RTL is unchanged.
       Every credit comes from the grant of a flit whose pick raised the
       count, and the counts, the row bus, the credit return and the
       partitions leave reset in the same cycle. The top alone can be in
       reset only in the cycle after ``test_mode`` falls, within 5 cycles
       after ``rst_n`` rises. A partition then still holds flits only if
       ``rst_n`` was low for less than its minimum of 64 cycles.
     - ``tests/cases/input_scheduler_unit_tb.sv`` in ``make sim`` and
       ``make ci``. It returns a credit at zero to every queue, alone and in
       the cycle of a pick, and requires one pick per credit at a limit of
       1. With the stuck test it fails with ``read_enable 0, expected a pick
       of queue 0``.
   * - 31
     - The mutants check left the reset of ``accepted`` and ``dropped`` in
       the row input of row 0 stuck at 0 (mutant 105 of the top's draw). The
       first reset edge then reports the flit in the row input register once
       more. No bench run failed.
     - minor
     - No port sequence shows it, so the RTL is unchanged. The extra pulse
       comes in the second cycle of the core reset, while ``ROW_ACCEPTED0``
       and ``ROW_DROPPED0`` are still held at zero. It would be counted only
       after a core reset of one cycle, and a legal ``rst_n`` gives at least
       39, from the 30th edge after it falls to the 4th after it rises.
       Raising ``test_mode`` for one cycle while ``rst_n`` is low would make
       a one-cycle reset, but the interface defines no change of mode during
       a reset, and the full reset that follows clears the counter.
     - ``tests/cases/row_input_unit_tb.sv`` in ``make sim`` and ``make ci``.
       It resets the row input for 1 to 3 cycles right behind an accepted
       and a dropped flit, and in random traffic, and requires ``accepted``
       and ``dropped`` low after every reset edge. With the lost reset it
       fails with ``accepted 1 and dropped 0 after a reset edge``.
   * - 32
     - The scan chains were stitched by location before the clock tree, so
       half of the links joined flip-flops on two clock leaves. At FF such a
       link loses the derates on the clock paths that it does not share, and
       in run 42 those links took all 1,950 link hold buffers of the
       partition and all 3,707 of the top, the links within a leaf none.
     - minor
     - A stage orders each chain again on the built tree, keeping its
       flip-flops, ports and length (``flow/scripts/scan_reorder.tcl``; the
       plan, Scan). No lockup latch is needed: the latest capture clock of a
       link after the reorder is 20.6 ps after its launch clock at FF.
     - Run 43: the scan shift simulation through all 60 chains
       (``make check-scan-shift``), sign-off's shift and capture modes, and
       the stage's report ``reports/scan_reorder.rpt`` (run record Hold
       buffer recovery, and release 1.4).
   * - 33
     - Each memory was clocked two buffers after the registers that write
       it, because the tree builder gave the memory's own clock buffer a
       root buffer of its own, and the memories' 50 ps input hold took
       1,429 hold buffers in the partition in run 42.
     - minor
     - The clock tree step takes that root buffer out and makes the memory's
       buffer a BUFx12f once the tree is built (the plan, Clock tree). The
       partition's memories are clocked about 16 ps earlier at SS; the read
       path gains that and the memory inputs' setup gives it up.
     - Run 43: sign-off's setup and hold at both levels, the flat clock
       insertion and skew (``make check-clock``) and the step's log of each
       memory's clock arrival, input setup and read setup.
   * - 34
     - A lost reset of ``row_errors``, the register file's stage that sums
       the crosspoint credit errors of a cycle, passed every test of the
       test command. The stage then keeps its power-up value through the
       first core reset, and ``CREDIT_ERRORS`` adds that value once after
       the reset. The bench runs start from zeros, where the stage holds
       zero; ``+test=reset_random_start`` starts from random values, but
       its core runs out of reset before its first core reset, so the stage
       has loaded the cycle's error sum, zero, by then.
     - minor
     - The RTL resets the stage, so it is unchanged. The four-state reset
       simulation now reads every mapped register through the register
       port after reset and a short run, and requires every word known and
       equal to its reset value, or to one for the row 0 and column 0
       counts of the one flit sent. The bench keeps its twelve runs, the
       most that the sign-off command's bench takes, so no bench run was
       added.
     - ``make check-four-state`` in ``make checks`` and ``make ci``. With
       the lost reset it fails with ``register 0x38 read xxxx...xxxx, with
       unknown bits``; with ``XP_CREDIT_LIMIT``'s reset value made 127 it
       fails with ``register 0x10 read 0x0000007f, expected 0x00000080``.
