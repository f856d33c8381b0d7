First layouts of the top
========================

The top was laid out with the partition as a hardened block, its timing views
written from the routed partition one corner at a time. Setup slack below is
the flow's own figure at the SS corner with 5% OCV, on placement estimates
up to the clock tree and on global-route estimates after it.

Register port crossing
----------------------

The first global route missed the ``reg_clk`` to ``clk`` bound of 941 ps by
up to 300 ps:

.. code-block:: text

   u_reg_access.read_hold[0]$_DFFE_PP_/D   926.95   1226.64   -299.69 (VIOLATED)
   u_reg_port.access_write_data[0]$_DFFE_PP_/D   922.68   1205.33   -282.64 (VIOLATED)

The register file's read multiplexer and write fan-out ran straight from the
``reg_clk`` request flops. The clk half now captures the request into clk
flops beside the port in its first synchronized cycle and performs the
access one cycle later, so the crossing is a short hop.

Row bus
-------

The same run missed the row bus to ``u_pair3`` by 831 ps. The flit crossed
about 1,050 um from the row 6 register beside the row buffers, through 46
small repeaters, and the top's registers were clocked about 450 ps later
than the partition's pin. The plan keeps a spare cycle for the row bus, so
the row bus now takes two cycles (latency 9 against the limit of 12). A
single second stage in the middle of the north strip, and bands of
per-partition stages fenced above the partitions, both crowded the strip at
global route (500 and 8,700 overflowed tracks), because 4,352 partition pins
then drew from one small area. Each partition now has its own second stage,
left to timing-driven placement.

Long nets and fan-out registers
-------------------------------

The row credit ports missed by 420 ps, because one flop fed both the west
edge port and the row bus decode, and repair buffered it through a detour.
The row bus now decodes from a copy of its own. Masks and limits are fenced
right above their partition, the row credit flops beside their ports, the
partitions' reset stage in the middle of the north strip and the top's reset
stage at the corner of the west column. The counters now add late events
only as a select, the credit error sum is registered in two groups, and the
column sent events take three stages from the south edge to the counters.

.. list-table::
   :header-rows: 1

   * - Layout
     - Place (ps)
     - Clock tree (ps)
     - Global route, repaired (ps)
     - Overflowed edges
   * - One-cycle row bus
     - -258
     - -140
     - -874
     - 206
   * - Second stage, no fences
     - -61
     - -118
     - -625 (before repair)
     - 105
   * - Fences, one central second stage
     - -55
     - -98
     - failed (congestion)
     - 271
   * - Bands of per-partition stages
     - -606
     - -638
     - failed (congestion)
     - 8,758
   * - Per-partition stages placed freely
     - -158
     - -125
     - -388
     - 488

What is still open after these runs: the register read multiplexer
(``access_address`` to ``read_hold``, -388 ps), now that the masks and limits
sit above the partitions, and the second row bus stage of the far
partitions (-385 ps). Both need a stage or a placement that these runs did
not try. The clock tree is the stock tree builder's, not the trunk that the
plan describes.
