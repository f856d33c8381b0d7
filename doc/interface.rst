Crossbar tile interface
=======================

The crossbar tile ``xbar_tile`` switches eight row inputs to eight column
outputs of one switch plane. Every link carries one 128-bit flit per cycle of
``clk`` with a valid bit and is credit controlled. The tile contains four
copies of the partition ``column_pair`` (``u_pair0`` to ``u_pair3``), and
``u_pairK`` serves columns 2K and 2K+1. This page describes what you can see at
the ports and registers of both levels. You can write a testbench from it
alone.

All ports are active high except ``rst_n`` and ``reg_rst_n``. Cycle numbers
count rising edges of ``clk``, and a signal "in cycle n" is sampled at the end
of cycle n.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift, capture)
     - Drives
   * - ``clk``
     - 941.18 ps (1.0625 GHz)
     - 10 ns
     - links, queues, crosspoints, schedulers, register file
   * - ``reg_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - register port handshake

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 0
     - 1

The reset and register port timing holds with each clock at the period that
this table gives for its mode. Outside a reset either clock may stop, and a
register access then completes once both run. In test_mode every flip-flop
takes its reset value at each rising edge of its clock at which its reset pin
is low, and the ``reg_clk`` half sees ``rst_n`` at once.

Ports of the top
----------------

Each budget is the time used outside the tile, counted from the mean clock
arrival at the registers, with a minimum of 0 ps, a ``BUFx4_ASAP7_75t_R``
driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 14 42

   * - Port
     - Dir
     - Width
     - Edge
     - Budget (func)
     - Use
   * - ``clk``
     - in
     - 1
     - north, NE corner
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - north
     -
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - register domain reset, active low
   * - ``row_data``
     - in
     - 1024
     - west
     - 470 ps
     - row i on bits 128i+127:128i
   * - ``row_valid``
     - in
     - 8
     - west
     - 470 ps
     - bit i: a flit of row i is on ``row_data``
   * - ``row_credit_valid``
     - out
     - 8
     - west
     - 470 ps
     - bit i: one slot of a queue of row i is returned
   * - ``row_credit_queue``
     - out
     - 24
     - west
     - 470 ps
     - bits 3i+2:3i: column of the returned slot
   * - ``col_data``
     - out
     - 1024
     - south
     - 375 ps
     - column j on bits 128j+127:128j
   * - ``col_valid``
     - out
     - 8
     - south
     - 375 ps
     - bit j: a flit is on column j
   * - ``col_credit``
     - in
     - 8
     - south
     - 375 ps
     - bit j: one flit of downstream space of column j is returned
   * - ``reg_req``
     - in
     - 1
     - north
     - 2.0 ns
     - request, ``reg_clk`` domain
   * - ``reg_write``
     - in
     - 1
     - north
     - 2.0 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - north
     - 2.0 ns
     - word address (register index)
   * - ``reg_wdata``
     - in
     - 32
     - north
     - 2.0 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - 2.0 ns
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - north
     - 2.0 ns
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - north
     - 2.0 ns (shift)
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - north
     - static
     - selects the reset pins and the test clocking
   * - ``scan_in``
     - in
     - 60
     - north
     - 2.0 ns (shift)
     - chain inputs
   * - ``scan_out``
     - out
     - 60
     - north
     - 2.0 ns (shift)
     - chain outputs

Bits 12K+n of ``scan_in`` and ``scan_out`` (K = 0 to 3, n = 0 to 11) belong to
chain n of ``u_pairK``. Bits 48 to 58 are the chains of the top's ``clk``
domain and bit 59 is the chain of the ``reg_clk`` domain. The top's own chain
outputs read 0 in the RTL until the chains are stitched after placement.

Ports of the partition
----------------------

Every port of ``column_pair`` is synchronous to ``clk``. The row bus and the
credit return get most of the cycle outside the partition, because they cross
the north strip of the top. The masks and limits get less, because they feed
the output schedulers in the same cycle. The column ports keep the top's 375 ps
beyond the die edge plus about 25 ps for the 10 um to it. The Crossbar tile
plan derives each budget under Timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 14 46

   * - Port
     - Dir
     - Width
     - Edge
     - Budget (func)
     - Use
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock
   * - ``reset``
     - in
     - 1
     - north
     - 450 ps
     - synchronous, active high, already synchronized at the top
   * - ``row_data``
     - in
     - 1024
     - north
     - 600 ps
     - all eight rows, row i on bits 128i+127:128i
   * - ``row_write``
     - in
     - 16
     - north
     - 600 ps
     - bit 2i+c: the flit of row i goes to local column c in this cycle
   * - ``cfg_row_mask``
     - in
     - 16
     - north
     - 300 ps
     - bit 8c+i: local column c may take from row i
   * - ``cfg_col_limit``
     - in
     - 14
     - north
     - 300 ps
     - bits 7c+6:7c: credit limit of local column c, 1 to 64
   * - ``xp_credit``
     - out
     - 16
     - north
     - 600 ps
     - bit 2i+c: one slot of crosspoint (i, c) is freed, registered output
   * - ``col_credit_error``
     - out
     - 2
     - north
     - 450 ps
     - bit c: a ``col_credit`` pulse of local column c was dropped at zero,
       registered output
   * - ``col_data``
     - out
     - 256
     - south
     - 400 ps
     - local column c on bits 128c+127:128c, registered output
   * - ``col_valid``
     - out
     - 2
     - south
     - 400 ps
     - bit c: a flit is on local column c, registered output
   * - ``col_credit``
     - in
     - 2
     - south
     - 400 ps
     - bit c: one flit of downstream space of local column c is returned
   * - ``scan_en``
     - in
     - 1
     - north
     - 20% of period
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - north
     - 20% of period
     - bypasses the internal reset register
   * - ``scan_in``
     - in
     - 12
     - north
     - 20% of period
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - north
     - 20% of period
     - chain outputs, 0 in the RTL until the chains are stitched

Scan and test ports get 20% of the period, which is 188 ps in func and 2.0 ns
in shift and capture. ``row_data``, ``row_write`` and ``reset`` enter a
register at the partition edge. ``cfg_row_mask`` and ``cfg_col_limit`` go
straight to the output schedulers with no stage at the edge. The top drives
the partition ports as follows.

* ``row_write`` bit 2i+c is high when the row bus carries a flit of row i for
  column 2K+c.
* ``cfg_row_mask`` bits 8c+7:8c carry ``COL_MASK`` of column 2K+c, and
  ``cfg_col_limit`` bits 7c+6:7c carry ``COL_CREDIT_LIMIT`` of column 2K+c,
  already clamped to 1 to 64. The partition's behaviour for a limit of 0 is
  not specified, because the top never drives it. The output scheduler uses
  the values on these ports in the cycle of its grant, so a change applies to
  the grant of the same cycle.
* ``reset`` is high for the cycles of the core reset. The partition adds one
  register, so its flip-flops leave reset in the same cycle as the top's. In
  test_mode that register is bypassed.

At the partition ports, a flit on ``row_data`` with its ``row_write`` bit in
cycle t reaches ``col_data`` in cycle t+4 when its crosspoint is empty and its
column has credit, and the ``xp_credit`` bit of its crosspoint is high in
cycle t+3.

Flits
-----

A flit is 128 bits. Bits 2:0 give its column, and the other bits are payload.
The tile passes all 128 bits unchanged, the column field included, from
``row_data`` to ``col_data``. Every accepted flit leaves exactly once, on the
column that its bits 2:0 name. Flits from one row to one column leave in the
order in which they arrived. No order is kept between different rows.

Row link
--------

In every cycle in which ``row_valid[i]`` is high, the tile takes the flit of
row i. The upstream partner keeps one credit counter for each of the eight
queues of row i, and each starts at 16 after a core reset. It spends a credit
of queue j to send a flit for column j and gets it back from a pulse on
``row_credit_valid[i]`` with ``row_credit_queue[3i+2:3i]`` equal to j.

The tile returns a slot when the input scheduler takes the flit out of its
queue. Each row returns at most one slot per cycle. A flit on the port in
cycle 0 that finds every queue of its row empty, its ``ROW_MASKi`` bit set
and its crosspoint with credit is returned in cycle 3. Accepted flits count
in ``ROW_ACCEPTEDi``.

A flit for a queue that already holds 16 flits is dropped and counted in
``ROW_DROPPEDi``, and no slot is returned for it. A flit is checked against
its queue in the cycle after it is on the port, and the queue counts as full
even when the scheduler takes a flit from it in that cycle, because a partner
that keeps the credit rule never sends into that slot before its credit is on
the port.

Column link
-----------

In every cycle in which ``col_valid[j]`` is high, a flit of column j is on
``col_data``. The tile counts the flits in flight on column j. The count rises
with every flit sent and falls with every ``col_credit[j]`` pulse, and the
tile sends only while the count is below ``COL_CREDIT_LIMITj``. The downstream
partner must have room for ``COL_CREDIT_LIMITj`` flits, and it returns one
pulse for every flit that it has passed on.

A credit pulse in cycle c can be used by a flit that the output scheduler
grants in cycle c+2 at the latest, and that flit is on the port in cycle c+4.
Column j therefore sends one flit per cycle when ``COL_CREDIT_LIMITj`` is at
least D+4, where D is the partner's delay in cycles from a flit on
``col_data`` to its pulse on ``col_credit``. With the reset limit of 16, the
partner may take up to 12 cycles.

A pulse that arrives while column j has no flit in flight is dropped. It
changes no count and adds one to ``CREDIT_ERRORS``. An extra pulse at any
other count can't be told from a good one, and the tile will then send one
flit more than the partner has room for.

Scheduling
----------

The input scheduler of row i picks one queue per cycle, round robin from the
queue after the one that it picked last. Queue j is eligible when it holds a
flit, bit j of ``ROW_MASKi`` is set and the crosspoint (i, j) has fewer flits
in flight than ``XP_CREDIT_LIMIT``. The count of crosspoint (i, j) rises in
the cycle of the pick and falls at the end of the second cycle after the
output scheduler grants that crosspoint, so a pick 3 cycles after the grant
can use the freed slot.

The output scheduler of column j grants one crosspoint per cycle, round robin
in the same way. Crosspoint i is eligible when it holds a flit, bit i of
``COL_MASKj`` is set and column j has fewer flits in flight than
``COL_CREDIT_LIMITj``. A queue or crosspoint that stays eligible is served
within 8 cycles. After a core reset, each input scheduler starts at queue 0
and each output scheduler at crosspoint 0.

A crosspoint holds 128 flits in its RAM, 2 in its write staging and R in
read-ahead, where R is the read-ahead depth (1 as built, up to 3).
``XP_CREDIT_LIMIT`` can't exceed 128, so a crosspoint never overflows.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Value
     - Condition
   * - Throughput of each row and each column
     - 1 flit per cycle, 136 Gb/s
     - every read-ahead depth R = 1 to 3
   * - Latency from ``row_data`` to ``col_data``
     - 9 cycles (limit 12)
     - empty queue and crosspoint, credit on both sides
   * - Row credit after arrival
     - 3 cycles
     - empty row buffer, crosspoint credit available
   * - Slot reuse after a grant
     - 3 cycles (limit 4)
     -
   * - One row to one column at full rate
     - ``XP_CREDIT_LIMIT`` at least 9
     - column drained at full rate, read-ahead depth 1
   * - One column at full rate
     - ``COL_CREDIT_LIMITj`` at least D+4
     - D is the partner's credit delay

Registers
---------

``reg_addr`` is a word index, and every register is 32 bits wide. Unmapped
addresses read 0 and ignore writes, and they are acknowledged like any other.
Unused bits of a mapped register read 0 and ignore writes. Reads return the
stored value, which for a limit is the clamped value.

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 8 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00 to 0x07
     - ``ROW_MASK0`` to ``ROW_MASK7``
     - RW
     - 0xFF
     - bits 7:0, bit j: row i may send to column j
   * - 0x08 to 0x0F
     - ``COL_MASK0`` to ``COL_MASK7``
     - RW
     - 0xFF
     - bits 7:0, bit i: column j may take from row i
   * - 0x10
     - ``XP_CREDIT_LIMIT``
     - RW
     - 128
     - bits 7:0, limit of every crosspoint, 1 to 128
   * - 0x18 to 0x1F
     - ``COL_CREDIT_LIMIT0`` to ``COL_CREDIT_LIMIT7``
     - RW
     - 16
     - bits 6:0, limit of column j, 1 to 64
   * - 0x20 to 0x27
     - ``ROW_ACCEPTED0`` to ``ROW_ACCEPTED7``
     - RW counter
     - 0
     - flits of row i written into the row buffer
   * - 0x28 to 0x2F
     - ``ROW_DROPPED0`` to ``ROW_DROPPED7``
     - RW counter
     - 0
     - flits of row i dropped for a full queue
   * - 0x30 to 0x37
     - ``COL_SENT0`` to ``COL_SENT7``
     - RW counter
     - 0
     - flits sent on column j
   * - 0x38
     - ``CREDIT_ERRORS``
     - RW counter
     - 0
     - credit pulses dropped at a zero count, crosspoint credits and
       ``col_credit`` of all eight columns

The written value of a limit is taken as a 32-bit unsigned number and clamped
to the range of the limit. For example, 0 is stored as 1, 0x100 as 128 in
``XP_CREDIT_LIMIT`` and 65 as 64 in ``COL_CREDIT_LIMITj``.

Counters are 32 bits wide and wrap. Every credit error of a cycle is counted,
up to 72 in one cycle (64 crosspoint counters and eight columns). Crosspoint
credit errors can't be caused from the ports while the tile keeps its own
rules, so in a correct run ``CREDIT_ERRORS`` counts only dropped ``col_credit``
pulses.

Counters lag the ports by a few cycles. Compare them exactly only after 8
cycles in which no flit, credit or register write has been at the ports.

A new mask or limit is in effect when ``reg_ack`` rises for its write.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``,
and you hold them stable while ``reg_req`` is high. The tile raises
``reg_ack`` once the access is done, and holds ``reg_ack`` and ``reg_rdata``
until ``reg_req`` falls. ``reg_ack`` falls at the first ``reg_clk`` edge that
samples ``reg_req`` low, and you raise ``reg_req`` again only while
``reg_ack`` is low.

The request crosses to ``clk`` through a two-flop synchronizer. In the first
``clk`` cycle in which the core sees it, the core captures the address, write
flag and write data into ``clk`` flops. It performs the access over the next
two cycles and then raises its acknowledge level, which crosses back through
another synchronizer. With both clocks at their func periods and the core out
of reset, ``reg_ack`` rises at the 3rd or 4th ``reg_clk`` edge after the edge
that samples ``reg_req`` high, when the previous ``reg_ack`` fell at least 3
edges before that sample. A request raised sooner waits up to 2 more edges
for the core's acknowledge level to read low, so ``reg_ack`` always rises
within 6 edges of the sample. The table shows a read with typical delays.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 10 16 36

   * - ``reg_clk`` edge
     - ``reg_req``
     - ``reg_addr``, ``reg_write``, ``reg_wdata``
     - ``reg_ack``
     - ``reg_rdata``
     - Inside the tile
   * - 0
     - 1
     - held
     - 0
     - not specified
     - request sampled, request level rises
   * - 1
     - 1
     - held
     - 0
     - not specified
     - core sees the request after 2 or 3 ``clk`` edges, captures it,
       performs it over the next two ``clk`` cycles and raises its
       acknowledge level
   * - 2
     - 1
     - held
     - 0
     - not specified
     - acknowledge level in the synchronizer
   * - 3
     - 1
     - held
     - 1
     - read value
     - ``reg_ack`` rises at edge 3 or 4
   * - 4
     - 0
     - free
     - 1
     - held
     - you lower ``reg_req``
   * - 5
     - 0
     - free
     - 0
     - not specified
     - request level falls
   * - 6 to 8
     - 0
     - free
     - 0
     - not specified
     - core drops its acknowledge level, and it crosses back
   * - 9
     - 1
     - held
     - 0
     - not specified
     - next request, taken once the acknowledge level reads low

``reg_rdata`` is specified only while ``reg_ack`` is high after a read. A read
returns the value held at the start of the second of the two ``clk`` cycles
in which the core performs it, the cycle in which a write would be applied.

Resets
------

``rst_n`` resets the core, which is everything on ``clk``, the register file
included. ``reg_rst_n`` resets only the ``reg_clk`` half of the register port.
You can apply either alone or both together, in any order. Both clear the tile
from any start state, so they serve as the power-on reset.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``reg_clk`` periods
     - covers the synchronizer, the entry delay of 24 cycles and the register
       port handshake
   * - ``reg_rst_n``
     - 4 ``reg_clk`` periods
     - covers the synchronizer and one cycle in reset

Core reset
~~~~~~~~~~

When ``rst_n`` falls, the tile keeps working for the entry delay. Flits and
credits at the ports are handled as usual for at least 26 rising ``clk``
edges after ``rst_n`` falls, and the core's flip-flops take their reset values
at the 29th or 30th edge. The ``reg_clk`` half sees ``rst_n`` low within 3
``reg_clk`` periods, which is earlier than the core enters reset.

While the core is in reset, the following holds at the ports.

* ``row_credit_valid`` and ``col_valid`` are low, and ``row_credit_queue`` and
  ``col_data`` are not specified.
* ``row_valid`` and ``col_credit`` are ignored and nothing is counted.
* No ``reg_ack`` rises. A ``reg_ack`` that was high when the ``reg_clk`` half
  saw the reset stays high until ``reg_req`` falls.
* A request that was not yet acknowledged waits, and it is performed once
  after the core leaves reset.
* Every register returns to its reset value, and every queue and crosspoint
  is empty.

After ``rst_n`` rises, the core's flip-flops are reset for the last time at
the 4th or 5th rising ``clk`` edge. The tile takes row flits and column
credits from the 8th rising ``clk`` edge after ``rst_n`` rises, and
``row_valid`` and ``col_credit`` must stay low from the rise of ``rst_n``
until that edge. A register request
may be raised at any time, and it waits until the core is out of reset. After
a core reset the link partners start again with 16 credits per row queue and
no column flit in flight, so they must be reset with the tile.

Register domain reset
~~~~~~~~~~~~~~~~~~~~~

A reset of the register domain alone doesn't disturb traffic, and it clears no
mask, limit or counter. ``reg_ack`` falls within 3 ``reg_clk`` periods of
``reg_rst_n`` falling and stays low while the domain is in reset. A request
that the ``reg_clk`` half has already passed to the core stays raised through
the reset until the core acknowledges it, so the access is performed, but no
``reg_ack`` rises for it. A request not yet passed on is dropped. A write
raised before the reset may therefore take effect. After the reset, the tile
takes a new request once that access is complete and the core's acknowledge
level reads low. If ``reg_req`` is still high when the reset ends, the access
is taken as a new one and performed again.

When requests meet
------------------

Where two requests meet on one register, counter or queue, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write and increment of one counter in one cycle
     - The counter stores the written value plus the increments of that cycle.
   * - Read and increment of one counter in one cycle
     - The read returns the value before that cycle's increments.
   * - Credit return and send on one in-flight count in one cycle
     - Both are applied and the count is unchanged. At a count of zero the
       credit is dropped and counted as an error, and the send raises the
       count to 1. This holds for the crosspoint counts and the column counts.
   * - Several credit errors in one cycle
     - Every one is added to ``CREDIT_ERRORS``.
   * - Limit written during traffic
     - The new limit applies to the next pick or grant, and no credit is made
       or lost. A limit lowered below the count stops new sends until the
       count falls below it. A pick or grant in the cycle of the write uses
       the old limit.
   * - Mask written during traffic
     - As for a limit. A flit already picked or granted goes on.
   * - Limit written out of range
     - The value is clamped as given under Registers, and the clamped value
       is read back.
   * - Flit for a full queue
     - Dropped, counted in ``ROW_DROPPEDi``, and no slot is returned. Other
       queues of the row are not affected.
   * - Flit for a masked column
     - The flit is accepted into its queue and counted in ``ROW_ACCEPTEDi``.
       It waits there until the mask bit is set again, and no slot of that
       queue is returned meanwhile. A clear bit of ``COL_MASKj`` holds flits
       in the crosspoint in the same way, and the input scheduler stops
       sending to it when its count reaches ``XP_CREDIT_LIMIT``.
   * - Column credit at a count of zero
     - Dropped and counted in ``CREDIT_ERRORS``. The partition reports it on
       ``col_credit_error``.
   * - Flits of several rows for one column in one cycle
     - All are accepted, each into its own crosspoint, and the output
       scheduler serves them round robin.
   * - Register access while the core is in reset
     - Not acknowledged and held. It is performed once after the core leaves
       reset. An access acknowledged in the 3 ``reg_clk`` periods after
       ``rst_n`` falls was performed before the core entered reset, so a write
       acknowledged then is undone by the reset.
   * - Register access while the register domain is in reset
     - Ignored. An access that the core had started is completed without an
       acknowledge.
   * - Read or write of an unmapped address
     - Acknowledged. A read returns 0 and a write changes nothing.
