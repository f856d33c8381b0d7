Crosspoint readiness and the register port after its reset
===========================================================

Two defects of release 1.5 showed at the ports, both in the RTL: a burst
through an empty crosspoint left every second cycle at read-ahead depth 1,
and a write in the first cycle after a register domain reset of 4 periods in
capture mode was acknowledged without being performed. The testbench's
``slot_reuse`` and ``reset_reg`` runs now send such bursts and resets. This
record covers both mends and run 46, which lays out both levels with them
and builds release 1.6.

Crosspoint readiness
--------------------

A crosspoint offers its head to the output scheduler through ``ready``,
which feeds the pick of the same cycle. It counted read-ahead after the
cycle's departure and the returning word, but not the flit that moves from
the first staging place into read-ahead in that cycle (the lone-flit move).
At depth 1 the second flit of a burst waits in staging while the first sits
in read-ahead, and moves in the cycle in which the first leaves, so the
column idled one cycle before granting it:

.. code-block:: text

   row i sends two flits for column j in cycles 0 and 1, depth 1
   cycle   crosspoint                                   ready  pick
   6       f0 bypasses into read-ahead                  0      0
   7       f1 enters staging, read-ahead full           1      1
   8       f0 leaves, f1 moves into read-ahead          0      0    before
   8       f0 leaves, f1 moves into read-ahead          1      1    after
   col_valid: cycles 9 and 11 before, 9 and 10 after

   release 1.5, +test=slot_reuse at depth 1:
   ERROR cycle 83: column 0: a flit of row 3 took 10 cycles through an
   empty tile, 9 expected

At depths 2 and 3 the second flit bypasses, and the lone flit behind a
drained RAM moves while read-ahead still holds a flit, so neither depth
reached this state. ``ready`` now also counts the lone-flit move. The move
needs an empty RAM and no read start and depends on no pick, so no loop
forms, and the pick-to-RAM path at depth 1 starts no read on it. A flit
that bypasses still counts from the next cycle, which keeps the latency of
9 cycles.

The crosspoint pipeline model already counted the lone move, which is why
it passed while the RTL had the bubble. It also counted a flit that
bypasses in its own cycle, one cycle earlier than the RTL. It now counts
that flit from the next cycle, as the RTL does, and passes at R = 1, 2 and
3 (63, 86 and 78 states). Run once with the old readiness, it fails at
R = 1 with "bubble behind a backlog" and passes at R = 2 and 3.

The register port after its reset
---------------------------------

The ``reg_clk`` half cleared its request level in a register domain reset
even when the ``clk`` half had already captured the request. The ``clk``
half then finished the access and raised its acknowledge level whether or
not the request was still high. With ``clk`` at 941 ps and ``reg_clk`` at
5 ns this happens long before a 4-period reset ends. With both clocks at
10 ns (capture mode) it happens after the ``reg_clk`` half has left the
reset and raised the next request, which takes the late level as its own
acknowledge. The ``clk`` half, seeing the new request while its acknowledge
level is high, never captures it:

.. code-block:: text

   release 1.5, +test=reset_reg, every depth:
   ERROR cycle 8652: capture mode, register reset 1 cycles after reg_req,
   request dropped: register 0x1c read 0x00000025, expected 0x00000029

The mend keeps the handshake whole instead of racing it. The reset no longer
clears a request level that is already high. The level stays up until the
``clk`` half acknowledges it, and a new flop (``orphaned``) marks the
request as taken from its master, so that its completion raises no
``reg_ack`` and loads no ``reg_rdata``. The ``clk`` half therefore never
sees a request fall before its acknowledge, for any reset length and any
ratio of the clocks, and it is unchanged. A core reset still withdraws an
unacknowledged request, as both halves are reset then.

The other mend considered, raising the acknowledge level only while the
``clk`` half still sees the request, also passes the testbench (probe on
release 1.5's RTL, ``reset_reg``, ``reset_core``, ``reset_both`` and
``registers``). By reasoning it leaves a race at equal periods with aligned
edges: when the reset is first sampled at the ``reg_clk`` edge that
coincides with the ``clk`` edge on which the request is sampled for the last
time, the acknowledge level still rises two cycles later, one edge too late
for the ``reg_clk`` half's synchronizer to stop the next request, and passes
on as that request's acknowledge. No testbench run shows this, since it needs
the edges of both clocks to coincide. It was not adopted.

Run 46
------

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from an
empty build folder on commit 431f9d6, with the layout scripts and settings of
release 1.5. Both levels pass the sign-off command, and then ``signoff run
--release`` at each level (29 and 30 checks). Before the layout, the 12 bench runs passed at
R = 1, 2 and 3, ``make read-ahead`` passed, the unit testbenches passed and
both models passed.

.. code-block:: text

   SIGNOFF PASS column_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   --release: SIGNOFF PASS column_pair: 29 passed; SIGNOFF PASS xbar_tile: 30 passed
   column_pair  setup/func/SS 0.007067 ns, cfg_col_limit[2] to g_column[0].g_row[7].u_crosspoint.u_sram.u_macro/ce_in
   xbar_tile    setup/func/SS 0.01596 ns, row_data[1005] to g_row[7].u_input.flit[109]$_DFF_P_/D
   check_clock: insertion 595.5 ps, limit 595 ps, FAIL
   check_clock: skew 87.3 ps over 41091 registers, limit 100 ps, PASS
   check_rc_fit: 18 of 200 nets beyond 10.0%, 11 estimated faster than extracted and 7 slower

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 44 (release 1.5)
     - Run 46 (release 1.6)
   * - Sign-off setup, partition and top
     - +25.5 and +30.7 ps
     - +7.1 and +16.0 ps
   * - Sign-off hold, partition and top
     - +6.8 and +9.6 ps
     - +10.5 and +8.6 ps
   * - Hold buffers, partition and top (tile)
     - 1,998 and 8,220 (16,212)
     - 3,727 and 11,703 (26,611)
   * - Placed cells, partition and top (tile)
     - 32,821 and 56,779 (188,063)
     - 34,427 and 61,074 (198,782)
   * - Workload power, partition and top
     - 78.5 and 461.1 mW
     - 78.6 and 461.2 mW
   * - Flat clock insertion and skew
     - 572.9 and 53.7 ps
     - 595.5 ps (limit 595) and 87.3 ps
   * - Static drop, top with the partition's
     - 1.45% and 1.51%
     - 1.36% and 1.40%
   * - SLVT share, partition and top
     - 12.5% and 14.7%
     - 12.0% and 11.8%
   * - Stage classes at or above their margins
     - 18 of 18
     - 16 of 18
   * - RC fit, nets beyond 10% of 200
     - 39
     - 18
   * - Latency, slot reuse, throughput at R = 1 to 3
     - 9 cycles, 3 cycles, 100%
     - 9 cycles, 3 cycles, 100%

The flat timing in all modes, the scan shift through all 60 chains, the
four-state reset run, the floorplan, cell class, drift, bump and IR split
checks pass, and ``make handoff`` built and checked every view (exit 0,
worst Liberty difference 1.59 ps at the top).

The mends change a few gates, but the layout moved far more than that. The
partition's clock tree stage gave its entry registers, which take the row
bus, a clock up to 375.9 ps late in the flow's reading, where release 1.5's
RTL on the same scripts gives 330.1 ps (probe 46a, up to the clock tree
stage on 362a7ff). The row bus input paths then need more hold padding
(711 endpoints and 2,427 hold buffers at that stage, against 313 and 775),
and the setup repair, which went further (+9.1 ps against -14.2 ps at that
stage), left shorter paths to pad. At the top the row 5 input registers came
42.6 ps after the port registers' mean at SS, and the flat insertion
reached 595.5 ps there. What makes the two trees differ was not traced
further; the placements already differ at the end of the placement stage
(1,247 hold buffers placed against ideal clocks, against 1,329).

The partition misses two stage margins, both on input paths into the
entry registers: the clock tree stage ends at -8.8 ps against -8 ps, and
the routed repairs at -13.3 ps against 6 ps. The flow's own last reading of
the same routed path is +8.1 ps, above the routed target of 6 ps, so the
repair stopped; the stage slack run reads it 21 ps lower because it chooses
the budgets' reference register before loading parasitics (run record The
budgets' reference register, and release 1.5), and sign-off reads the
partition at +7.1 ps. With run 46's drift four margins were raised after the
run (the plan, Cell mix and stage margins), and run 46 meets them.

Not done
--------

- The flat clock insertion (595.5 ps against 595 ps) and the two partition
  margins stay open in ``signoff/pending``. No layout run followed run 46 in
  this round, and no ECO was tried on the top's clock tree.
- The top's clock tree setup target (50 ps) is below its raised input margin
  (55 ps) and was left for the next layout run, so that the flow at this
  commit still rebuilds run 46.
- The register port mend was checked by the testbench (``reset_reg`` in func
  and capture mode, ``reset_core``, ``reset_both``) and by reasoning over the
  handshake; no formal proof of the handshake was run.
