First full pass of both levels
==============================

Both levels were built from commit 6c3396a with ``make xbar_tile`` (8 and 10
threads), from synthesis to GDS, and the partition's timing views were
written one corner a session. The partition then went through the whole
sign-off, and the top after it.

Partition
---------

.. code-block:: text

   SIGNOFF PASS column_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... power_mw=78.772 period_ns=0.94118 setup_slack_ns=0.01678 hold_slack_ns=0.011441 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Setup slack, sign-off
     - +16.8 ps
     - 0 or more
   * - Hold slack, sign-off
     - +11.4 ps
     - 0 or more
   * - Utilization at start
     - 52.0%
     - 52%
   * - Clock latency and skew (own registers, sign-off)
     - 311 ps, 27.8 ps
     - 
   * - Static IR drop
     - 0.50%
     - 0.6% (the partition's share)
   * - Placed cells
     - 42,387
     - about 26,000 planned
   * - Router violations, overflowed edges
     - 0, 4
     - 0
   * - SLVT share
     - 9.5%
     - 32% at most

The placed cell count is 1.6 times the plan. Synthesis gave 22,063 cells; the
rest are scan, hold buffers at the SRAM inputs and scan paths, and repair
buffers. The SRAM paths and the power of the macros rest on typical-only
views, so their slack and the IR drop are estimates.

Top
---

The top reached GDS with its own flow figures at SS: setup -418.4 ps
(TNS -80.2 ns), hold +10.5 ps, 488 overflowed edges at the last global route
and no router violations after the routed repairs. The worst paths are the
register read multiplexer (``access_address`` to ``read_hold``) and the second
row bus stage of the far partitions, as the run record of the first top
layouts describes.

The own checks on these layouts gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Clock insertion, flat, from the clk pin
     - 595.1 ps (FAIL)
     - 595 ps
   * - Clock skew, flat, over 40,704 registers
     - 82.3 ps
     - 100 ps
   * - SLVT share, top
     - 27.7%
     - 32%
   * - RC fit, 200 worst top nets
     - 99 beyond 10%, mean 21.8%, worst -69.3% (FAIL)
     - 10%
   * - Scan shift through every chain
     - PASS, 40,785 flops on 60 chains
     - 
   * - Four-state reset, RTL
     - PASS, no unknown control output
     - 
   * - Floorplan and scan targets, top
     - 16 of 16 PASS
     - 

Sign-off's timing of the top in func mode at SS, from a run of its timing
group alone after the whole run was stopped in DRC, puts the worst path on the
credit return rather than on the read multiplexer:

.. code-block:: text

   Endpoint: u_credit_return.row_credit[63]$_DFF_P_
                     0.0244    0.0008    0.2905 ^ u_pair3/clk (column_pair)
        1    8.0937    0.0405    0.5505    0.8410 v u_pair3/xp_credit[15] (column_pair)
                       0.0114    0.0002    1.8259 v u_credit_return.row_credit[63]$_DFF_P_/D
                                          -0.4170   slack (VIOLATED)

The credit pulse takes almost 1 ns of wire and repeaters from ``u_pair3`` to
the west column, where the flow's estimate gave it far less. This is the RC
fit below at work: the flow sizes the repeaters of the long north strip nets
against estimates of about 40% of their extracted delay. Fitting the layer
table to extraction is therefore the next step before another repeater or
stage change.

The same run shows a constraints fault in capture mode at SS (-2.2 ns) and TT
(-1.9 ns): ``rst_n`` reaches the ``reg_clk`` request flops through the
test-mode reset path, under the 941 ps bound of the ``clk`` to ``reg_clk``
crossings, with its 2 ns input delay counted in. The resets must be
constrained as asynchronous inputs, bounded from the port, rather than with an
input delay against ``clk``. Func mode holds hold at FF (+10.3 ps) and SS
(+29.1 ps) with no slew miss; shift mode and the IR check had not finished
when this record was written.

The flat clock check read the flow's SS parasitics of both levels, not
sign-off's. The RC fit compares the placement estimates of the kit's layer
values with extraction: the estimates read the long north strip nets at about
40% of their extracted delay, so the table still has to be fitted.
