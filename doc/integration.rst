Crossbar tile integration notes
===============================

The crossbar tile ``xbar_tile`` is one tile of an 8 x 8 array that forms a
switch plane. It takes eight row links from the west and drives eight column
links to the south, each 128 bits wide at 1.0625 GHz, and it has a register
port on a slower clock at the north edge. The ports, registers and link rules
are specified in the Crossbar tile interface. These notes tell you what you
must provide around the tile and what you get from its build.

Instantiation
-------------

You instantiate the top level alone. The four partitions are inside it, and
the hand-off views contain them.

.. code-block:: verilog

   xbar_tile u_tile (
       .clk              (plane_clk),
       .rst_n            (plane_rst_n),
       .reg_clk          (cfg_clk),
       .reg_rst_n        (cfg_rst_n),
       .scan_en          (scan_en),
       .test_mode        (test_mode),
       .scan_in          (tile_scan_in),
       .scan_out         (tile_scan_out),
       .row_data         (row_data),
       .row_valid        (row_valid),
       .row_credit_valid (row_credit_valid),
       .row_credit_queue (row_credit_queue),
       .col_data         (col_data),
       .col_valid        (col_valid),
       .col_credit       (col_credit),
       .reg_req          (reg_req),
       .reg_write        (reg_write),
       .reg_addr         (reg_addr),
       .reg_wdata        (reg_wdata),
       .reg_ack          (reg_ack),
       .reg_rdata        (reg_rdata)
   );

The read-ahead depth of the crosspoints is fixed when the tile is built
(define ``XBAR_READ_AHEAD``, 1 to 3). The tile is built at 1, the depth that
fits the planned partition size. The depth changes area and the crosspoint
credit needed by a single stream, not the behaviour at the ports.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - north
     - ``clk`` at the north-east corner, ``rst_n``, ``reg_clk``,
       ``reg_rst_n``, the register port, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
   * - west
     - ``row_data``, ``row_valid``, ``row_credit_valid``,
       ``row_credit_queue``, row 0 to the north
   * - south
     - ``col_data``, ``col_valid``, ``col_credit``, column 0 to the west,
       each column under its own partition

Clocks
------

You provide two clocks, and both must run during every reset.

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift and capture
     - Note
   * - ``clk``
     - 941.18 ps
     - 10 ns
     - enters at the north-east corner, insertion at most 595 ps
   * - ``reg_clk``
     - 5 ns
     - 10 ns
     - asynchronous to ``clk``

The port budgets count from the mean clock arrival at the tile's registers:
470 ps at the row ports, 375 ps at the column ports and 2.0 ns at the register
port, with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. The minimum is
0 ps, so your side must give the hold time. ``rst_n`` and ``reg_rst_n`` are
asynchronous.

Reset sequence
--------------

At power-up, follow these steps.

1. Start both clocks.
2. Hold ``rst_n`` low for at least 64 ``clk`` cycles and 4 ``reg_clk``
   periods, and ``reg_rst_n`` low for at least 4 ``reg_clk`` periods. Their
   order is free, and they clear the tile from any power-on state.
3. Keep ``row_valid`` and ``col_credit`` low until the 8th rising ``clk`` edge
   after ``rst_n`` rises. The tile samples them from that edge on.
4. Give each upstream row partner 16 credits for each of the 8 queues of its
   row, and make room in each column partner for ``COL_CREDIT_LIMITj`` flits
   (16 after reset).
5. Program masks and limits through the register port if the reset values
   (all masks set, ``XP_CREDIT_LIMIT`` 128, ``COL_CREDIT_LIMITj`` 16) don't
   suit you. You can raise ``reg_req`` at any time, and it is acknowledged
   once the core is out of reset.

You can later reset either domain alone. A core reset alone takes effect
about 30 ``clk`` cycles after ``rst_n`` falls and clears every queue,
crosspoint and register, so the link partners must be reset with it. Flits
that you send between the fall of ``rst_n`` and the core reset are lost. A
register domain reset alone ends the handshake and leaves traffic and the
register file as they are.

Link partners
-------------

Every link is credit controlled, and the tile relies on its partners to keep
the credit rules.

* Upstream, on a row. Send a flit for column j only while you hold a credit
  for queue j of that row, and take a credit back for every
  ``row_credit_valid`` pulse, from the queue that ``row_credit_queue`` names.
  A flit for a full queue is dropped and counted in ``ROW_DROPPEDi``.
* Downstream, on a column. Take every flit on ``col_valid`` and return one
  ``col_credit`` pulse for each, after any delay. The column runs at full rate
  when ``COL_CREDIT_LIMITj`` is at least your delay plus 4 cycles. A pulse with
  no flit in flight is dropped and counted in ``CREDIT_ERRORS``. An extra pulse
  while flits are in flight can't be detected.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. Hold
``reg_addr``, ``reg_write`` and ``reg_wdata`` stable while ``reg_req`` is
high, wait for ``reg_ack``, take ``reg_rdata`` for a read, and lower
``reg_req``. Raise it again only after ``reg_ack`` has fallen. ``reg_ack``
rises 3 or 4 ``reg_clk`` edges after your request is sampled, and up to 6 when
you raise the request within 3 edges of the last ``reg_ack`` falling. A new
mask or limit is in effect when ``reg_ack`` rises. Unmapped addresses read 0.
Counters wrap at 32 bits, and you clear one by writing 0.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
   * - 12K to 12K+11 (K = 0 to 3)
     - the 12 chains of partition ``u_pairK``
   * - 48 to 58
     - the top's ``clk`` chains
   * - 59
     - the ``reg_clk`` chain

Shift with ``test_mode`` and ``scan_en`` high and both clocks at 10 ns.
Capture with ``scan_en`` low. In ``test_mode`` the reset pins act directly on
the flip-flops, and the clock gates are open while ``scan_en`` is high. Every
chain holds at most 1,000 flip-flops of one clock domain. The chains are
stitched after placement, so the RTL ties the scan outputs to 0, and only the
netlist and the hand-off views have them.

Hand-off views
--------------

``make views`` builds the hand-off views of each level from the routed
database and puts them under ``build/<level>/views/``, where the level is
``xbar_tile`` or ``column_pair``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the layout, partitions and macros merged in
   * - LEF
     - outline, pins and blockages for placement at the next level
   * - Liberty
     - one timing view per corner: SS (0.63 V, 100 C), FF and typical
   * - Netlist
     - the routed gate-level Verilog, with the scan chains stitched
   * - SPEF
     - extracted parasitics of the routed level
   * - SDC
     - the constraints of each mode (func, shift, capture)

Build the views with ``make views`` from a clean checkout, so that the tools
and the kit come from the machine and nothing is taken from an earlier build.

Known limits
------------

* The tile is not signed off. Both levels have been synthesized once, and the
  testbench passes on the RTL at every read-ahead depth. No layout has been
  recorded as a run yet, so the areas, wire delays and clock figures in the
  plan are planned values.
* With ``XP_CREDIT_LIMIT`` below 9, a single row streaming to a single column
  can't reach full rate. The row bus takes two cycles, and at read-ahead depth
  1 the flits of a lone stream pass through the crosspoint RAM, which adds a
  cycle more to the credit loop.
* The kit's SRAM views are typical only (0.7 V, 25 C). Every timing and power
  figure that rests on them is an estimate, and sign-off times those macros
  with an extra derate of 10%.
* A bad column credit is detected only when its column has no flit in flight.
* Crosspoint credit errors can't be caused from the ports, so in a correct
  system ``CREDIT_ERRORS`` counts only dropped column credits.
* At the built read-ahead depth of 1, the 12 scan chains of a partition hold
  about 660 flip-flops each. At a depth of 3 they would be full (about 1,000
  each).
* The static drop budget of the tile is 1.4% at the top and 0.6% in a
  partition, each macro counted at 1.5 mW. Your grid must feed the M9 bump
  array of the tile so that the chip's own drop stays within its share.
