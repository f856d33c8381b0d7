First synthesis and the read-ahead depth
========================================

Both levels were synthesized at the SS corner against the 941.18 ps clock,
with every register kept and the flops limited to the plain types that have a
scan twin. The partition was built at each read-ahead depth by the
``XBAR_READ_AHEAD`` define. Counts include the macros (16 in the partition,
20 in the top) and exclude scan, which the layout adds.

.. list-table::
   :header-rows: 1

   * - Level
     - R
     - Cells
     - Flip-flops
     - Clock gates
     - SLVT
     - Setup slack, wire estimate
   * - column_pair
     - 1
     - 21,911
     - 7,891
     - 58
     - 1.5%
     - +2 ps
   * - column_pair
     - 2
     - 30,523
     - 9,939
     - 74
     - 1.2%
     - +5 ps
   * - column_pair
     - 3
     - 39,770
     - 11,987
     - 90
     - 0.5%
     - +9 ps
   * - xbar_tile
     - 
     - 22,107
     - 4,940
     - 16
     - 2.6%
     - +8 ps

The plan sets R from the first synthesis, at the depth whose count lies
nearest the planned 26,000 cells of a partition. R = 1 lies 4,089 cells
under it and R = 2 lies 4,523 over it, so R = 1 was chosen and is now the
default of ``XBAR_READ_AHEAD``. Each depth keeps one flit per cycle on every
column in the partition's unit testbench (``tests/cases/run_column_pair_unit.sh``),
so the choice costs no throughput. At R = 1 a flit that reaches an idle
crosspoint through the RAM takes up to two cycles more, which still leaves the
tile within the 12-cycle latency limit.

About a quarter of the cells are inverters. The only flops allowed have an
inverted output, because their scan twins have only QN, and every register
keeps the polarity of the RTL so that equivalence checking can pair them.

Three paths were tight at synthesis and were read before layout:

- ``cfg_row_mask`` and ``cfg_col_limit`` to the output schedulers, about
  350 ps of logic behind a 450 ps input budget, with the scheduler up to
  380 um from the north edge. The partition now takes both into flops at its
  edge. A new mask or limit then takes effect one cycle later, which stays
  inside the register port's acknowledge and is not visible at the ports.
- At R = 1, the grant to the crosspoint's word count and RAM enable, 817 ps
  against 893 ps required, before wires. This is the pick-to-RAM path that
  the plan budgets within one cycle.
- At the top, the carry of the 32-bit counters of the register file, about
  800 ps.

Not run at this point: scan insertion, layout timing and gate simulation.
