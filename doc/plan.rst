Crossbar tile plan
==================

The crossbar tile ``xbar_tile`` switches the eight row inputs of one switch
plane to its eight column outputs, one 128-bit flit per cycle on every link at
1.0625 GHz (136 Gb/s). It is built in the ASAP7 kit as a top level and one
partition, ``column_pair``, which is placed four times. This page is the
specification of the tile and the plan for building it. What you can see at
the ports and registers is specified in the Crossbar tile interface, and this
page doesn't repeat it.

Data flow
---------

A flit that arrives on row i is registered at the west edge and written into
the row buffer of row i, in the queue of its column (bits 2:0 of the flit).
The input scheduler of row i picks one queue per cycle whose crosspoint has
credit, reads the flit and puts it on the row bus. The row bus carries all
eight rows east along the north strip into every partition, in two register
stages. There the flit is written into crosspoint (i, j), which buffers up to
128 flits. The output scheduler of column j drains one flit per cycle from the
eight crosspoints of its column onto the column port, and returns each freed
slot as a credit to the input scheduler of its row. The input and output
sides wait on each other only through these credits.

Units and levels
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 8 60

   * - Unit
     - Level
     - Count
     - Contents
   * - Row input
     - top
     - 8
     - port register, column decode, queue write pointers, full check
   * - Row buffer
     - top
     - 8
     - two ``regfile_128x64`` side by side, eight queues of 16 flits
   * - Input scheduler
     - top
     - 8
     - round-robin pick, queue counts, crosspoint in-flight counts, row credit
   * - Row bus
     - top
     - 1
     - 1,024 data bits and 64 write enables, registered beside the row
       buffers and again along the north strip
   * - Credit return
     - top
     - 1
     - 64 crosspoint credits, registered beside the input schedulers
   * - Register port
     - top
     - 1
     - handshake on ``reg_clk``, request capture, register file and counters
       on ``clk``
   * - Crosspoint
     - partition
     - 16
     - one ``sram_64x256``, write staging, read-ahead, bypass
   * - Output scheduler
     - partition
     - 2
     - round-robin grant, column in-flight count, 8:1 column multiplexer,
       column output register

Every SRAM, clock gate and synchronizer sits behind its own wrapper
(``sram_64x256``, ``regfile_128x64``, ``clock_gate``, ``sync_2ff``).

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - Top
     - ``xbar_tile``
     - 1
     - 18,000
     - 16 ``fakeregfile_128x64``
   * - Partition
     - ``column_pair``
     - ``u_pair0`` to ``u_pair3``
     - 26,000 each
     - 16 ``fakeram7_64x256`` each

The first synthesis gave 21,911 cells per partition at the chosen read-ahead
depth and 22,107 at the top, macros included (First synthesis and the
read-ahead depth). The top's figure predates the second row bus stage.

``u_pairK`` serves columns 2K and 2K+1. The four copies are identical and
don't know their column numbers, so the top decodes the column of each flit
into the write enables of the row bus. The partition is instantiated without a
parameter override. Its ports, with the budgets derived under Timing budgets,
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 8 58

   * - Port
     - Dir
     - Width
     - Edge
     - Source or destination
   * - ``clk``, ``reset``
     - in
     - 1 each
     - north
     - clock tap of the trunk, top register ``reset_stage``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - top ports
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - north
     - top ports ``scan_in`` and ``scan_out``, bits 12K to 12K+11
   * - ``row_data``
     - in
     - 1024
     - north
     - second row bus register
   * - ``row_write``
     - in
     - 16
     - north
     - second row bus register, write enables of columns 2K and 2K+1
   * - ``xp_credit``
     - out
     - 16
     - north
     - credit return register beside the input schedulers
   * - ``cfg_row_mask``
     - in
     - 16
     - north
     - ``COL_MASK`` registers of columns 2K and 2K+1, straight to the output
       schedulers
   * - ``cfg_col_limit``
     - in
     - 14
     - north
     - clamped ``COL_CREDIT_LIMIT`` registers of columns 2K and 2K+1,
       straight to the output schedulers
   * - ``col_credit_error``
     - out
     - 2
     - north
     - ``CREDIT_ERRORS`` adder in the north strip
   * - ``col_data``
     - out
     - 256
     - south
     - top ports ``col_data``, columns 2K and 2K+1
   * - ``col_valid``
     - out
     - 2
     - south
     - top ports ``col_valid``
   * - ``col_credit``
     - in
     - 2
     - south
     - top ports ``col_credit``

Memories
--------

The row buffer of row i is one memory of 128 words by 128 bits, made of two
``fakeregfile_128x64`` that share their addresses. Its address is the column
(3 bits) above a 4-bit slot pointer, and its write masks are tied to ones. The
kit's register file has separate read and write ports, so the buffer is written
and read in the same cycle. A read of the slot being written returns the old
word, which never matters because a queue is read only after its flit was
written.

The crosspoint memory is one ``fakeram7_64x256``, a single-port RAM of 64
words by 256 bits. Each word holds two flits, so a stream of one flit per
cycle needs one write and one read every second cycle, and the single port
serves both. The queue of a crosspoint runs from read-ahead (the head) through
the RAM to the write staging (the tail).

Crosspoint queue
~~~~~~~~~~~~~~~~

The crosspoint works by the following rules in every cycle, in this order.

1. A flit granted in the last cycle leaves for the column multiplexer. It
   comes from read-ahead, or at R = 1 and 2 from the RAM output when
   read-ahead is empty and the read data returns in this cycle.
2. Returning read data enters read-ahead ahead of any other flit, less the
   flit that the multiplexer took.
3. A read starts by the read-start rule below. A read has the port before any
   write.
4. A word held back by a read in the last cycle is written.
5. A lone flit in the first staging place moves into read-ahead when the RAM
   holds no word, no read starts and read-ahead has room after steps 1 and 2.
6. The flit in the entry register goes straight into read-ahead (bypass) when
   the staging was empty at the start of the cycle and the conditions of
   step 5 hold. Otherwise it enters the first staging place if that is free.
   If the first place holds a flit, the two are written as one word straight
   from the entry register. When the port is taken, the flit waits in the
   second place and the word is written in the next cycle.

Read-ahead holds R flits in flops. The tile is built at R = 1, the depth whose
first synthesis lay nearest the planned 26,000 cells of a partition (21,911
cells at R = 1, 30,523 at R = 2 and 39,770 at R = 3). The RTL still accepts 1
to 3 through the define ``XBAR_READ_AHEAD``, so R = 2 and 3 stay design
alternatives with the same behaviour at the ports. The read-start rule counts
the flits in read-ahead after this cycle's departure, with the returning data
included.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - R
     - A read starts when
     - The crosspoint is ready for a grant when
   * - 1
     - the output scheduler grants it, read-ahead is empty and the RAM holds
       a word
     - read-ahead holds a flit, or it is empty and the RAM holds a word
   * - 2
     - read-ahead will hold no flit and the RAM holds a word
     - read-ahead holds a flit, or a read starts in this cycle
   * - 3
     - read-ahead will hold at most one flit and the RAM holds a word
     - read-ahead holds a flit

In the last column, read-ahead is counted at the end of the cycle, after the
departure of that cycle, the returning data and the lone-flit move (step 5).
A flit that bypasses (step 6) counts from the next cycle, in which the output
scheduler grants it (cycle 7 in the pipeline table).

At R = 1 and 2 the RAM output also feeds the column multiplexer in its return
cycle. At R = 3 it is registered into read-ahead first, which takes the RAM's
218 ps read time (an estimate from the typical-only view) off the column path.
At R = 1 the pick drives the RAM enable and address within one cycle. Reads
never start in two cycles in a row, so a held-back word waits at most one
cycle. The crosspoint pipeline model proves both statements at every R.

With ``XP_CREDIT_LIMIT`` clamped to 128 (two flits for each of the 64 words),
the RAM never overflows at any R. The pipeline model shows how little margin
that leaves. A credit of two flits per word plus 2 overflows the RAM at R = 1,
and plus 3 at R = 2, so a limit of 130 would overflow the RAM at R = 1.

Pipeline and fixed timings
--------------------------

Cycle 0 is the cycle in which a flit is on its row port with ``row_valid``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Cycle
     - Level
     - Step
   * - 0
     - top
     - row input register captures the flit
   * - 1
     - top
     - flit is written into its queue, and the queue count rises
   * - 2
     - top
     - input scheduler picks the queue, starts the read, raises the in-flight
       count of the crosspoint and registers the row credit
   * - 3
     - top
     - row buffer data (218 ps after the edge, an estimate) is registered
       beside the row buffers with its write enable, and the row credit is on
       the port
   * - 4
     - top
     - second row bus register, placed along the north strip, takes the flit
       and its write enable
   * - 5
     - top to partition
     - row bus crosses the rest of the north strip into the entry register
       of the partition
   * - 6
     - partition
     - crosspoint takes the flit, and an empty crosspoint passes it into
       read-ahead
   * - 7
     - partition
     - output scheduler grants the crosspoint and registers the grant
   * - 8
     - partition
     - column multiplexer feeds the column output register
   * - 9
     -
     - flit is on the column port

The three fixed timings are met as follows.

* Latency. A flit reaches its column port 9 cycles after it arrives, against
  the limit of 12. The row bus has taken one of the 4 spare cycles for its
  second stage, because the first top layouts missed the single-cycle
  crossing (Row bus stage, under Timing budgets). A spare stage goes on the
  row bus and never on the credit return, which would bring slot reuse to its
  limit.
* Slot reuse. A slot is freed in the cycle of its grant (g). ``xp_credit`` is
  registered at the partition boundary (g+1) and again beside the input
  scheduler (g+2), and the in-flight count falls at the end of g+2. A pick in
  g+3 can use the slot, against the limit of 4.
* Pick. Each input scheduler picks and updates its queue counts and in-flight
  counts in one cycle. The eligibility of the eight queues comes from the mask
  and two registered flags, one for a queue that holds a flit and one for a
  crosspoint with room. The room flag is registered against the next value of
  the limit (``xp_limit_next`` from the register file), so a new limit applies
  to the next pick, as a new mask does, and no wire from the register file
  lies on the pick path. The pick is then a round-robin priority encoder and
  one increment.

Credit loops
------------

Three credit loops bound the throughput. Each is given here by its round trip
in cycles, which is the smallest credit that keeps one flit per cycle moving.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Loop
     - Round trip
     - Credit
   * - Row queue
     - row credit on the port 3 cycles after arrival, plus the upstream
       partner's own delay
     - 16 per queue, fixed
   * - Crosspoint
     - pick in cycle 2, grant in cycle 7, count falls in cycle 9, next pick
       in cycle 10, so 8 cycles for a flit that bypasses the RAM. At R = 1 a
       lone stream passes through the RAM, which adds a cycle.
     - ``XP_CREDIT_LIMIT``, 1 to 128, at least 9 for full rate at R = 1
   * - Column
     - grant in g, flit on the port in g+2, credit back after the partner's
       delay D, grant with that credit in g+D+4
     - ``COL_CREDIT_LIMITj``, 1 to 64, at least D+4 for full rate

Every in-flight count compares with its limit, so a limit written during
traffic creates or loses no credit. A credit that finds its count at zero is
dropped and counted in ``CREDIT_ERRORS``. The partition reports dropped column
credits on ``col_credit_error``, and the top adds them with its own crosspoint
credit errors.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``reg_clk``
   * - func
     - 0
     - 0
     - 941.18 ps
     - 5 ns
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
   * - capture
     - 0
     - 1
     - 10 ns
     - 10 ns

``clk`` enters at the north-east corner. ``reg_clk`` is asynchronous to
``clk`` and serves only the ``reg_clk`` half of the register port, which holds
the request, ``reg_ack`` and ``reg_rdata``. The two halves pass a request
level and an acknowledge level through ``sync_2ff``, and the register data
crosses as a bus that is held stable while the levels cross. The ``clk`` half
captures the address, write flag and write data into ``clk`` flops beside the
port in the first cycle in which it sees the synchronized request. In the next
cycle it decodes the access into registered write strobes, and in the cycle
after that the write is applied and every register unit registers its word of
the addressed group beside its registers. The ``clk`` half then takes the word
of the addressed unit and raises its acknowledge level. Every path between the
clocks therefore ends at a flop near the port, and no path of the register
file crosses the tile with logic at both ends.

In test_mode the synchronized resets and the entry delay are replaced by the
reset pins, and the partition's reset register is bypassed. Each bypass is a
``reset_bypass`` wrapper of separate gates, in which the pin passes an AND with
``test_mode``. Case analysis in func mode then cuts every path from the pin
except into the synchronizers. Clock gates take
``scan_en`` on their test enable, so they are open during shift.

Resets
------

Each reset is asynchronous at its pin, passes through a ``sync_2ff`` of its own
domain and is then used as a synchronous reset, because no scan flop of the kit
has an asynchronous reset.

The core reset runs through these stages after its synchronizer:

1. an entry delay, which raises the core reset 24 cycles after the
   synchronized ``rst_n`` falls and drops it in the cycle after it rises,
2. the top register ``reset_stage``,
3. one more register, inside each partition for the partition's flip-flops
   and in the top for the top's.

The entry delay is a 24-bit shift register that fills with ones while the
synchronized ``rst_n`` is low and is cleared while it is high. It is full of
ones after 24 low cycles from any start state, so a power-on reset clears the
tile. A counter would stay unknown after a four-state power-on, and the core
would never enter reset. Every core flip-flop is reset by the same edge and
leaves reset on the same edge, top and partitions alike.

In the sequence below, edge n is the n-th rising ``clk`` edge after the change
at the pin. A synchronizer takes 2 edges, or 3 when its first stage goes
metastable. A level that crosses between the clocks may also take up to one
``clk`` period of wire, the bound that the constraints set.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event after ``rst_n`` falls
     - Earliest edge
     - Latest edge
   * - synchronized ``rst_n`` low
     - 2
     - 3
   * - ``reg_clk`` half sees ``rst_n`` low and stops acknowledging (1 to 3
       ``reg_clk`` periods)
     - 6
     - 17
   * - ``reg_clk`` half drops its request level (one ``reg_clk`` edge later)
     - 11
     - 23
   * - request level reads low on the ``clk`` side
     - 13
     - 26
   * - last access started by the ``clk`` half is performed
     -
     - 27
   * - entry delay full, core reset raised at the top
     - 26
     - 27
   * - every core flip-flop takes its reset value
     - 29
     - 30

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event after ``rst_n`` rises
     - Earliest edge
     - Latest edge
   * - synchronized ``rst_n`` high
     - 2
     - 3
   * - core reset falls at the top
     - 3
     - 4
   * - last edge at which core flip-flops are reset
     - 4
     - 5
   * - first edge of normal operation
     - 5
     - 6
   * - first edge at which the ports are sampled
     - 8
     - 8

The entry delay lets the ``reg_clk`` half learn of the reset and stop
acknowledging at least 12 edges before any core register is cleared. The last
access that the ``clk`` half can start is performed by edge 27, before the
reset. That access is not acknowledged, and the ``reg_clk`` half forwards it
again after the reset. A write acknowledged before the ``reg_clk`` half saw
the reset was performed before the reset, and no write is acknowledged after
the core has been cleared. The first sampling edge, 8, leaves two edges to
spare over the latest exit.

Minimum lengths
~~~~~~~~~~~~~~~

The core reset must clear the register port handshake and then every core
flip-flop. The handshake is cleared during the entry delay, whatever the
length of the reset. A flip-flop needs one reset edge, and every pipeline is
cleared by that same edge because all stages leave reset together. The
synchronized ``rst_n`` must therefore stay low for the 24 cycles of the entry
delay and one more, and the synchronizer can shorten a low pulse by one cycle,
so ``rst_n`` needs at least 26 ``clk`` cycles. The specification sets 64
``clk`` cycles, which leaves 38 cycles of margin, and also 4 ``reg_clk``
periods.

The register domain reset needs its synchronizer (2 or 3 edges) and one edge
in reset, which makes 4 ``reg_clk`` periods. The reset doesn't withdraw a
request level that the ``reg_clk`` half has already raised. The level stays
high until the acknowledge level answers it, and that answer raises no
``reg_ack``, because the request's master was reset. The ``clk`` half
therefore never sees its request fall before its acknowledge, and the
handshake holds for any reset length and any ratio of the two clocks. A new
request waits until the acknowledge level has fallen, as after any access.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears every queue, crosspoint, count and register. The
``reg_clk`` half keeps a request that was not acknowledged and forwards it
once after the core reset, when the acknowledge level reads low. A register
domain reset alone clears the ``reg_clk`` half, except a request level that
is already high, which stays high until the core has performed the access.
Traffic and the register file are not disturbed.

Scan
----

Every flip-flop is placed on a scan chain after placement. A chain holds one
clock domain, at most 1,000 flip-flops, and never ends on the first stage of a
synchronizer. The ports follow the interface: 12 chains per partition and 60
scan ports at the top, of which 48 are partition chains, 11 are top ``clk``
chains and 1 is the ``reg_clk`` chain.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Partition flip-flops
     - R = 1
     - R = 2
     - R = 3
   * - First synthesis
     - 7,891
     - 9,939
     - 11,987
   * - Per partition chain (12 chains)
     - 658
     - 829
     - 999

At the built depth, R = 1, the 12 chains of a partition hold 657 or 658
flip-flops each. At R = 3 they would be full. Counted from the RTL, the top
holds about 6,000 ``clk`` flip-flops, about 546 per chain, and 81 ``reg_clk``
flip-flops on its one ``reg_clk`` chain. The second row bus stage added 1,088
of them (1,024 data bits and 64 write enables), and the room flags of the
input schedulers added 64.

The chains are stitched by location after the first global placement
(``flow/scripts/scan_stitch.tcl``). Each clock domain is cut into vertical
strips of equal flip-flop count, one a chain, and each strip is walked along an
even number of upright passes that start and end at its north side, where all
scan ports of both levels lie. The strips go to the chains in the order of
their ports along the edge. The first layouts cut one serpentine over the whole
domain into chains instead, so that a partition's last chain ended at its south
edge: its ``scan_out`` then took 570 ps of repeaters to reach the north edge,
and the top's scan outputs were the worst endpoints of the flow in functional
mode (-24.3 ps after the routed repairs, run 16 on the layouts of run 15).

From run 43 the chains are ordered again once the clock tree is built
(``flow/scripts/scan_reorder.tcl``, inside the clock tree step, before its
repairs). Stitched before the tree, every second link joined flip-flops on
two clock leaves, and at FF such a link loses to the early and late derates
on the part of the two clock paths that it does not share: in run 42 the
links between leaves carried all 1,950 of the partition's link hold buffers
and all 3,707 of the top's, and the links within one leaf none, whatever
their nominal skew. Each chain keeps its flip-flops, its ports and its
length, and is walked on the tree: at each depth it takes all its flip-flops
on one branch before the next, nearest first. Synchronizer pairs stay
together and falling-edge flip-flops stay at the end. Each chain's last flip-flop stays last, so
the path to the scan output keeps its inversions. The leaf changes fell
from 3,572 to 1,325 in the partition and from 4,911 to 838 at the top (run
43), and the shift hold buffers from 1,974 to 237 and from 3,744 to
296. The links are longer: 18.3 to 33.0 mm over the partition's 12
chains and 20.4 to 29.5 mm over the top's. No link needs a lockup latch: the
latest capture clock of a link after the reorder is 20.6 ps after its launch
clock at FF in the partition and 9.5 ps at the top, far below the
clock-to-output delay. The stage writes
each chain's figures before and after to ``reports/scan_reorder.rpt`` and the
order as built to ``reports/scan_order.rpt`` (run record Hold buffer
recovery, and release 1.4).

Clock gating
------------

Wide registers that load under an enable sit behind a ``clock_gate``: the two
staging places and the R read-ahead places of every crosspoint, the entry
register of every row in a partition, and the row input and row bus registers
at the top. The first synthesis kept 58 gates per partition at R = 1 (74 at
R = 2) and 16 at the top. The second row bus stage adds one gate per row,
which makes 24 at the top. Their test enable is ``scan_en``. The wrapper
instantiates the RVT cell ``ICGx1_ASAP7_75t_R``, and the clock tree stage swaps
every gate for its SLVT version of the same footprint, because the tree of a
partition has no room for RVT delay.

Placed cells
------------

The first synthesis at R = 1 (run 1) replaced the planned sizes, and layout
then roughly doubled them. The synthesis counts below include the macros (16
in the partition, and at the top its 16 memories and the four partitions).
The placed count is sign-off's, which leaves out macros, tap cells, fill and
decaps.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - First synthesis, R = 1 (run 1)
     - Final netlist
     - Placed
   * - ``column_pair``
     - 26,000
     - 21,911
     - 22,063
     - 42,387 (run 6)
   * - ``xbar_tile``
     - 18,000
     - 22,107
     - 31,629
     - 65,681 (run 9)

The top's netlist grew after run 1 mostly through the four copies of the
second row bus stage, one for each partition, which hold 4,160 flip-flops and
32 clock gates.

Every placed cell falls in exactly one of the classes below.
``scripts/count_cells.tcl`` counts them in the router on a level's final
database (``BUILD/8_finish.odb``), prints the table and fails when a cell falls
in no class or when the classes do not add up to sign-off's ``placed_cells``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - ``column_pair`` (run 6)
     - ``xbar_tile`` (run 9)
   * - Logic from synthesis
     - 13,330
     - 20,838
   * - Flip-flops
     - 7,891
     - 9,608
   * - Clock gates
     - 58
     - 48
   * - Clock buffers and inverters
     - 702
     - 921
   * - Port buffers
     - 1,186
     - 2,273
   * - Design repair in global placement
     - 5,365
     - 10,687
   * - Design repair after global placement (long wires, slew, load, fanout)
     - 895
     - 2,892
   * - Setup repair
     - 2,347
     - 2,455
   * - Hold buffers, memory inputs
     - 2,524
     - 3,146
   * - Hold buffers, other functional and capture paths
     - 5,017
     - 6,148
   * - Hold buffers, shift paths
     - 3,055
     - 5,583
   * - Hold buffers, shift and functional paths
     - 17
     - 58
   * - Tie cells
     - 0
     - 1,024
   * - **Placed cells**
     - **42,387**
     - **65,681**
   * - Tap cells (not counted as placed)
     - 4,931
     - 11,278
   * - Fill and decaps (not counted as placed)
     - 807,294
     - 379,816

Run 15, with the hold margin cut to 6 ps and the fitted RC table, placed
39,841 cells in the partition and 61,914 at the top, of which 8,929 and
14,201 are hold buffers (10,613 and 14,935 before). Run 25 placed 38,531 and
65,758, of which 7,777 and 16,236 are hold buffers. Run 32 placed the same
38,531 in the partition and 64,310 at the top, of which 15,615 are hold
buffers; the README gives its table by class.

The classes are told apart as follows.

* Clock cells are found by following each clock from its port through
  buffers, inverters and clock gates, whatever their names. The buffer that
  the clock tree stage puts in front of each memory counts here.
* Flip-flops and clock gates are told by their Liberty cells, and tap, tie,
  fill and decap cells by their LEF class.
* The repairs name their cells by a prefix and number them from one counter
  that runs on across the stages: ``input`` and ``output`` for port buffers,
  ``load_slew``, ``max_length`` and ``wire`` for design repair, ``rebuffer``
  and ``clone`` for setup repair and ``hold`` for hold repair. Timing-driven
  global placement runs its own design repair, whose cells are also named
  ``rebuffer``, before the ports are buffered. A ``rebuffer`` numbered below
  the first port buffer therefore comes from global placement, and any later
  one from setup repair.
* Every other cell must carry a name from synthesis, and a cell with any
  other name falls in no class.

A hold buffer is classed by the endpoints that its paths reach, traced through
further hold buffers and logic to the pins of flip-flops, clock gates, macros
and ports. A scan-in pin, a partition's scan input and a scan output port
carry data only in shift mode, and a scan enable pin changes only between
shift and capture, so a hold buffer whose paths end only at these serves
shift. One whose paths end only at memory inputs serves the
memories' hold in functional and capture mode, and one that reaches any other
data pin serves functional and capture paths. A buffer whose paths end at
both kinds is counted apart.

Run 47 (release 1.7) placed 35,486 cells in the partition and
58,745 at the top, of which 4,475 and 9,941 are hold
buffers (run 46: 34,427 and 61,074, with 3,727 and 11,703; run 44: 32,821 and
56,779, with 1,998 and 8,220; run 42: 38,042 and 61,695, with 7,371 and
13,127). The README gives
its table by class, and the run records Hold buffer recovery, and release 1.4,
The budgets' reference register, and release 1.5, and Crosspoint readiness
and the register port after its reset the hold buffers by endpoint group.

Until run 42, hold buffers were the largest addition, about a quarter of the placed cells at
both levels. Shift paths take 29% of them in the partition and 37% at the top,
because a flip-flop drives the next scan-in pin with no logic between. The
memory inputs take 24% and 21%, because of their 50 ps of hold (typical view,
an estimate). Global placement adds more repair buffers than all later design
repair.
The top's 1,024 tie cells hold the write masks of its 16 memories high, one
for each pin, because design repair splits a tie cell that drives too many
pins or too much wire. The top has 48 clock gates, one for each row in the row
input, in the first row bus stage and in each of the four second stages.

Floorplan
---------

The die is a rectangle 1.6 times as wide as tall, about 770 by 480 um, and its
outline is fixed at RTL freeze from measured areas. It is derived as follows.

* A partition holds two columns of eight ``fakeram7_64x256`` (33.25 by
  46.8 um). Eight stacked take 374.4 um, so the partition is 380 um tall. Two
  macro widths and a central channel of 88 um take 154.5 um, so it is 156 um
  wide.
* The partition's 16 macros take 24,900 um2. With about 6,000 um2 of cells at
  52% utilization, the area is (24,900 + 6,000) / 0.52 = 59,400 um2, which is
  156 by 380 um. The outline is sized again from the first synthesis as
  (24,900 + cell area) / (0.52 x 380 um).
* Width: a west column of 108 um, four partitions of 156 um and three channels
  of 12 um make 768 um, or 770 um.
* Height: 10 um of port strip under the partitions, 380 um of partition and a
  north strip of 90 um make 480 um.

The partitions sit side by side along the south edge in column order, 10 um
above the die edge so that the top can place its column port buffers. The
channels between them are at most 12 um. In a partition the west macro column
is mirrored (MY) and the east column is not (R0), so every macro faces the
88 um channel. The crosspoint logic of row i lies beside the pins of its two
macros. The entry register stands at the north end of the channel, beside the
pins, so the north strip crossing gets the whole cycle. Each column
multiplexer gathers its eight read-ahead registers down the channel to the
column output register at the south edge.

The west column holds the row ports (row 0 to the north), the row input
registers, the 16 ``fakeregfile_128x64`` (8.36 by 33.6 um, pins toward the
schedulers) and the input schedulers. The north strip carries the row bus east
to the north edge of each partition and the credits back west, and holds the
second row bus register, the register port and the register file.

Routing layers
~~~~~~~~~~~~~~

Partitions route signals on M2 to M6, and the top on M2 to M7. The top crosses
a partition only on M7, which is vertical, so every horizontal top net stays
in the north strip or the west column. The row bus and the credit return run
on M6 and M7 with repeaters about every 140 um. M8 and M9 carry power.

Power grid
----------

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top reaches them on M7 straps from M8. M8 and M9 carry only power,
so their straps are 2 um wide at a 7.2 um pitch for each pair and take over
half of each layer. The top's M5, M6 and M7 straps follow the partition's
pitches (5.4, 5.4 and 10.8 um).

The static drop budget of 2% per rail is split into 1.4% at the top and 0.6%
inside a partition, because the drops of the two levels add. At the analysis
voltage of 0.7 V that is 9.8 mV and 4.2 mV. The requirements count 1.5 mW for
each macro. Sign-off adds this to the power that the memory's own view gives
at the workload, so it draws 7.4 mW for a row buffer memory and 4.5 mW for a
partition memory, and the grid is sized for these larger figures. A partition
then draws 79 mW (112 mA) and the west column's 16 memories 118 mW (170 mA).
These figures rest on the typical-only SRAM views and are estimates.

The row buffer memories are the densest load of the die, about 10 mA on each
8.36 by 33.6 um memory. Their supply pins are 45 M4 rails for each supply
across the memory's width. Each memory has a mesh of its own: M5 straps of
each supply every 1.08 um that land on every rail, and M6 and M7 straps every
5.4 and 4.32 um, joined to the M8 straps above. M6 and M7 take only a fifth of
each layer over a memory, because the nets of the low column cross the high
column on them. The M5 straps stop
0.9 um short of the pin edge, and an M5 obstruction covers that edge, so the
router reaches the pins on M4 from outside the memory. The memories' mesh keeps
the core straps 1.08 um away, half the placement halo, so the rails of the
rows beside a memory still meet the core's M5 straps.

The grid is fed from the chip's bumps. Each rail has one bump every 43.2 um
in both directions, and the VSS bumps sit in the same columns as the VDD
bumps, half a pitch further north, so that both rails have a bump column over
the row buffer memories. A bump is a 16 um pad, fed to every M9 strap of its
rail under it at points 1.6 um apart. ``scripts/bump_sources.py`` writes these
points from the final DEF into ``signoff/xbar_tile.power.toml``.

On the top of run 9 with the earlier grid (M8 and M9 straps 1.6 um wide at a
21.6 um pitch, no memory mesh, one point for each bump) sign-off read 5.2% on
VDD and 3.7% on VSS at the row buffer memories, and 2.9% at the partitions'
pins. The drop is the sum of the spreading around each bump in the thin M8
and M9 mesh and of the path down to the memories' M4 rails, which the core's
M5 straps crossed only once or twice. An analysis of run 9's placement with
the grid above gave 1.06% on VDD (7.4 mV, at the west column's clock drivers)
and 0.76% on VSS.

Clock tree
----------

The ``clk`` tree is the router's balanced tree, built from the ``clk`` pin at
the north-east corner with SLVT buffers and clock gates. It is routed on M6
and M7 at the top and on M5 and M6 in the partition, and it is built with the
measured resistance of those layers, because the platform's default clock wire
(51.4 ohm/um) is four times the resistance of M6 (11.9 ohm/um) and would make
the tree builder insert far too many buffers. The trunk that was planned, with
taps balanced to the north edge of each partition and to the middle of the
west column, was not built.

Before the tree is built, every memory gets a clock buffer of its own beside
its clock pins, so the memory is a sink of the register tree and is clocked
with the flip-flops near it. The tree builder gives that buffer's output a
root buffer of its own, so until run 42 a memory was clocked two buffers
after the registers around it, and its 50 ps input hold (an estimate from
the typical-only view) took hold buffers on the write data and address. From
run 43 the clock tree step takes out each tree buffer that drives memory
clock pins alone and makes the memory's own buffer a BUFx12f once the tree
is built. The partition's memories are then clocked 14.9 to 17.0 ps earlier
at SS: the read path into the eight-way column multiplexer gains that, the
memory inputs' setup gives it up and the flow repairs them, and the
partition's memory-input hold buffers fell from 1,429 to 128 (run record
Hold buffer recovery, and release 1.4). The step logs each memory's clock
arrival, worst input setup and worst read setup before and after. Built
before the tree, a BUFx12f changed the tree and took three times the hold
buffers. The tree builder copies each of these buffers once
at the top, so the 16 row buffer memories are driven by 32 of them, one for
each clock pin, each followed by one tree buffer.

The tree of run 9 has 18 levels, counted in cells from the ``clk`` pin. A
chain of four buffers runs from the corner along the north strip to its
middle (x = 438 um, 138 ps). Levels 5 and 6 split it east and west, and at
level 7 a leaf buffer above each partition drives its ``clk`` pin. The rest of
the tree serves the top's own registers and memories, which it delays until
they arrive with the partitions' registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Clock gates
     - Memory clock buffers
   * - 1 to 4
     - 1 each
     -
     -
   * - 5 and 6
     - 2 each
     -
     -
   * - 7
     - 5
     -
     -
   * - 8 and 9
     - 2 each
     -
     -
   * - 10
     - 3
     -
     -
   * - 11
     - 7
     - 1
     -
   * - 12
     - 10
     - 3
     -
   * - 13
     - 14
     -
     -
   * - 14
     - 29
     - 2
     -
   * - 15
     - 46
     - 26
     - 32
   * - 16
     - 159
     - 16
     -
   * - 17
     - 466
     -
     -
   * - 18
     - 132
     -
     -
   * - Total
     - 883
     - 48
     - 32

After the tree is built and before its repairs, the clock tree stage
(``flow/scripts/cts.tcl``) moves two kinds of sinks later where their paths
ask for it.

- At the top, each partition's ``clk`` pin. The tree balances a partition's
  registers with the top's, but the paths into a partition and the paths out
  of it then keep whatever slack that leaves them: in one layout the column
  credit inputs missed sign-off by 27.3 ps while the paths out of the
  partitions had 40 ps to spare. Where the worst path out of a partition has
  more slack than the worst path into it, buffers (``BUFx4f``, SLVT) go beside
  its clock pin until its clock arrives half the difference later, at most
  60 ps and eight buffers, with the paths to output ports credited by the
  50 ps that sign-off reads them better (Cell mix and stage margins). The
  delay is bounded by the flat insertion limit: the stage reads each
  partition's latest register as the pin's late arrival without derates
  plus the partition view's ``max_clock_tree_path`` at the pin's slew, and
  stops 15 ps short of 595 ps. From the placed tree to the routed flat check
  that figure moved by -16.5 to +12.9 ps in runs 25 to 27, and the margin
  covers the largest rise. Without the bound (run 25) the partitions got two
  to four buffers and 29 to 56 ps, and the latest partition register
  reached 598.4 ps. With it, in run 32, u_pair2 got one buffer (14.4 ps), the
  others none, and the flat insertion is 572.1 ps; the partitions' column
  credit inputs still meet sign-off with their smaller delays (+14.8 ps at
  u_pair2, the top's worst setup path).
- In the partition, each clock gate whose enable holds less than 20 ps. A
  gate sits high in the tree, about 160 ps ahead of the registers' mean, from
  which the input budgets count, so the entry gates' enables from
  ``row_write`` had about 110 ps for their logic and wire, and one layout
  missed sign-off there by 0.4 ps. The gate's clock pin gets buffers in the
  same way, by half the difference between the slack of the paths that its
  registers launch and that of its enable, at most 40 ps. The gate's
  registers move with it, which also helps the paths that they capture, and
  since they hold ports, the delay stops before the gate's latest register
  comes within 12 ps of the port skew limit (35 ps from the mean). Without
  that bound the entry gates got 42 to 49 ps, and sign-off read an entry
  register 49.1 ps from the mean against 47.1 ps (run 24). In run 47 the
  six entry gates of rows 2 to 7 got one or two buffers and 19.0 to 30.3 ps
  each, and two crosspoints' second gates one buffer each (19.9 and
  20.1 ps).

A partition's own tree has 686 buffers in 7 or 8 levels and its 58 clock
gates (run 6). The ``reg_clk`` tree has 6 buffers in 2 levels at the register
port, with an insertion of about 53 ps.

The insertion below is read from the final database of run 9 with the flow's
parasitics at SS and without OCV. The flat figures read both levels' final
netlists together, with each partition annotated with its own parasitics.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Sinks
     - Count
     - Level
     - Insertion (ps)
   * - ``u_pair0/clk``
     - 1
     - 7
     - 241.1
   * - ``u_pair1/clk``
     - 1
     - 7
     - 236.3
   * - ``u_pair2/clk``
     - 1
     - 7
     - 226.5
   * - ``u_pair3/clk``
     - 1
     - 7
     - 237.7
   * - Partition registers, flat
     - 31,564
     - 7, then 7 to 8 inside
     - 509.6 to 552.0
   * - West column memories, clock pins
     - 32
     - 16
     - 506.1 to 521.7
   * - West column flip-flops
     - 1,401
     - 16 and 17
     - 510.0 to 548.8
   * - North strip flip-flops
     - 8,126
     - 16 to 18
     - 511.7 to 556.8

The worst insertion is 556.8 ps, 38.2 ps under the limit of 595 ps. Sign-off's
own figure at SS, 539.1 ps, leaves 55.9 ps. Against the planned split, the
top's part up to a partition's ``clk`` pin takes at most 241 ps of the 270 ps
planned for the trunk, and the partition's own tree takes 311 ps at SS from
its pin (sign-off of run 6) against the 250 ps planned for a leaf tree. The
61 ps over the leaf budget come out of the 75 ps spare. Skew over all
registers, partitions included, is 47.1 ps flat against the limit of 100 ps.

The kit's SRAM inputs need 50 ps of hold (typical view, an estimate), so hold
buffers sit at almost every memory input (Placed cells).

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty, and hold at FF and SS with 8 ps. The cycle left for logic and
wire is derived from the scan flop ``SDFHx1_ASAP7_75t_R`` at SS, with a 40 ps
clock slew and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Within a level
     - Across levels
   * - Clock period
     - 941 ps
     - 941 ps
   * - Setup uncertainty
     - -30 ps
     - -30 ps
   * - Clock to output
     - -105 ps
     - -105 ps
   * - Setup
     - -30 ps
     - -30 ps
   * - OCV on the clock paths that are not common (5% of 2 x 250 ps or
       2 x 400 ps)
     - -25 ps
     - -40 ps
   * - OCV on the data path (5%)
     - -32 ps
     - -32 ps
   * - Left for logic and wire
     - 719 ps
     - 704 ps

The longest planned wires are the row bus and the credit return, each about
1,050 um from the row 7 register to ``u_pair3``, and the column multiplexer
(380 um). The credit return and the column multiplexer are each given a whole
cycle, and the row bus two. With strong RVT repeaters every 140 um on M6 at
SS, a repeated wire costs about 0.48 ps/um, so 1,050 um takes about 500 ps of
the 704 ps.

The top's port budgets come from the requirements: 470 ps at the row ports,
375 ps at the column ports and 2.0 ns at the register port. The partition's
budgets split the cycle between the levels. Each budget is the part of the
941 ps period that the top keeps, and the partition gets the rest less the
30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 30

   * - Partition ports
     - Budget
     - Kept by the top for
     - Left inside the partition
   * - ``row_data``, ``row_write`` (in)
     - 600 ps
     - the second row bus register's clock to output and its repeated wire
       to the north edge of the partition
     - 311 ps for a pin buffer, up to 60 um and the entry register's setup
   * - ``cfg_row_mask``, ``cfg_col_limit`` (in)
     - 300 ps
     - the register file's clock to output and the wire to the partition's
       north edge
     - 611 ps for the output scheduler's eligibility and pick (about 350 ps
       of logic at synthesis), up to 380 um down the channel and, at R = 1,
       the RAM enable and address
   * - ``reset`` (in)
     - 450 ps
     - the top's reset stage and the wire to the partition
     - 461 ps into the partition's own reset register at the edge
   * - ``xp_credit`` (out)
     - 600 ps
     - about 1,000 um of repeated wire to the credit register beside the
       input schedulers, and its setup
     - 311 ps for clock to output and a pin buffer
   * - ``col_credit_error`` (out)
     - 450 ps
     - the wire to the error counter in the north strip, no farther than the
       configuration registers
     - 461 ps
   * - ``col_data``, ``col_valid`` (out), ``col_credit`` (in)
     - 400 ps
     - the top's 375 ps beyond the die edge, and about 25 ps for the 10 um to
       it and the port buffer
     - 511 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20% of the period
     - 188 ps in func, 2.0 ns in shift and capture
     -

The row bus and the reset enter a register at the partition edge with no
logic in front of it. The masks and limits have no stage at the edge and go
straight to the output schedulers, so a new mask or limit applies to the next
grant. That path carries the scheduler logic, and at R = 1 the RAM address,
within the same cycle, which is why the top keeps only 300 ps for it. At
0.48 ps/um the 300 ps leaves room for about 400 um of wire after the clock to
output, so the register file must be placed near the middle of the north
strip, within about 400 um of the north edge of every partition.

Paths that rest on the SRAM views are estimates: the row buffer read (218 ps
after the edge, plus a 10% derate for a typical-only view) into the first row
bus register leaves about 450 ps. The crosspoint read into the column
multiplexer at R = 1 and 2 (240 ps, 380 um of wire and an 8:1 multiplexer)
leaves about 200 ps. The pick-to-RAM path at R = 1 (380 um to the scheduler,
the pick, and 380 um back to the RAM enable with 55 ps of setup) leaves about
195 ps.

Row bus stage
~~~~~~~~~~~~~

At 0.48 ps/um the worst row bus run, row 7 to ``u_pair3``, comes to about
610 ps with its clock to output, already over the 600 ps budget. Each row bus
wire also feeds all four partitions, while each of the 64 credit wires has one
destination. The first top layouts missed the single-cycle row bus to
``u_pair3`` by up to 830 ps, so the row bus now takes the spare pipeline stage.
Its first register stays beside the row buffers, and the second is placed
along the north strip. The 1,050 um are thus split between two cycles, and
the 600 ps at the partition covers only the wire from the second stage. The
credit return keeps its single cycle, because a stage there would bring slot
reuse to its limit of 4 cycles.

The same layouts missed by about 110 ps on the register file's counters and
on the row buffer read address. The events that the counters count (flits
accepted, dropped and sent) arrive late from across the tile, so each counter
only selects between sums made from local flops (the counter plus one and the
written value plus one). The read address follows the pick, which now starts
from the registered room flag instead of a compare with the limit register
(Pick, under Pipeline and fixed timings). Neither change alters what you see
at the ports.

The flits sent on a column are counted from the column's grants, the OR of its
eight credit pulses in the credit return registers, because every grant sends
exactly one flit two cycles later. ``col_valid`` leaves a partition at its
south edge, and a wire from there to the counters would cross the partition
on M7 with no repeater. Its edge reached 375 ps at sign-off, over the 320 ps
limit.

Cell mix and stage margins
~~~~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells are limited to 32% of the cells of each level. Synthesis maps to
RVT, the clock tree is SLVT (about 3% of the cells) and timing repair may use
SLVT on the row bus, the credit return and the column multiplexer.

Each stage of the flow must end with a setup slack of at least its margin,
so that what the later stages and sign-off take away still leaves sign-off at
zero or above.

How a stage is timed
^^^^^^^^^^^^^^^^^^^^

The flow itself times every stage with ``scan_en`` (and at the top
``test_mode``) free and both corners in one session, so that its repairs see
the shift paths. Sign-off holds each mode by case analysis and times one
corner a session. The stage figures that the margins judge are therefore
taken as sign-off takes them: ``scripts/stage_slack.tcl`` reads the database
of the placement, the clock tree and the routed repairs, the constraints of
one mode and the slow corner alone, with the parasitics that the flow used at
that stage (the placement estimate, or the routed repairs' own extraction),
and ``make checks`` runs it for the three modes and both levels. Placement is
timed with ideal clocks.

Timed so, the worst paths fall into three classes that drift apart between
the flow and sign-off, and each class gets its own margin:

- register paths, which lose or gain by the difference between the flow's
  parasitics and sign-off's extraction;
- paths from input ports, whose budget counts from the clock arrival at a
  reference register (``at_mean_arrival``); both timers take the late arrival
  there, but they choose the register from different sets, so the drift
  after routing ran from -17.9 to +2.0 ps. The flow's stages find the
  register when they read the constraints, as each opens its database
  without parasitics, so the register is the one nearest the mean of the
  tree's cell delays, and a stage's own parasitics can move it off the mean:
  at run 43's global route it was clocked 37 ps after the mean at FF, which
  made every output's hold 37 ps harder there; with the global route's hold
  repair, which goes on buffering after its worst endpoint has passed the
  margin, that put 695 hold buffers on paths that sign-off holds by over
  100 ps. Reading the constraints again on
  each stage's parasitics (trials 44a and 44b, run record The budgets'
  reference register, and release 1.5) removed those but cost more on the row inputs, 992
  hold buffers over the tile, and was not adopted;
- paths to output ports, whose budget also counts from a reference register.
  For setup the flow's timer takes the early arrival there and sign-off's the
  late one, so these paths read 50 to 65 ps better at sign-off after the tree.
  In run 16 the scan output ``scan_out[11]`` read -24.3 ps in the flow and
  +30.2 ps at sign-off, with the reference register at 461.6 ps early in the
  flow and another at 546.2 ps late at sign-off. The flow cannot credit
  these paths in its constraints: its timer also gives each path a
  reconvergence credit for the clock path that the launch shares with the
  reference register (11.7 ps on ``col_data[5]`` and 26.5 ps on
  ``col_data[61]`` in run 43's routed top, against a spread of 76.2 ps
  between the register's early and late arrival at SS), and an output delay
  is one value a port, so a credit that is safe for the paths sharing most
  of the register's branch leaves most of the drift on the others. The
  output classes therefore keep their own margins (-21 and -49 ps after the
  routed repairs), and each stage's repair still spends cells on the
  difference.

The stage's figure of a class is its worst setup slack over the three modes.
``scripts/check_margins.tcl`` compares each with its margin and prints
sign-off's worst slack of the class beside it, read from sign-off's endpoint
tables.

Drift by class
^^^^^^^^^^^^^^

The drift is sign-off's worst slack of a class less the stage's, so a
negative drift is a loss. Runs 20 to 22 share their placement and clock tree
at the top and differ after it; the top's routed repairs of run 20 were not
kept. The partition of runs 17 and 18 is one layout, and so is that of runs
20 to 24. Runs 16 to 22 are described in the run record Stage margins, scan chain ends
and clock balance.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ``column_pair`` (ps)
     - Registers
     - Inputs
     - Outputs
   * - Placement, runs 16, 17, 20
     - -28.5, -40.2, -58.5
     - -23.4, -34.2, -26.1
     - -10.5, -33.6, -21.2
   * - Clock tree
     - +61.5, +48.1, -61.2
     - +12.1, +9.7, -15.8
     - +18.2, +25.8, +9.5
   * - Routed repairs
     - +26.5, +8.0, +20.8
     - -4.2, -5.5, -5.5
     - +42.7, +29.3, +31.9

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ``xbar_tile`` (ps)
     - Registers
     - Inputs
     - Outputs
   * - Placement, runs 16, 18, 20, 21, 22
     - -29.9, +12.2, -14.3, -3.3, +2.0
     - -73.5, -81.3, -84.1, -83.7, -84.6
     - +11.1, -20.9, -30.9, -30.8, -30.0
   * - Clock tree
     - -18.0, -49.1, -31.0, -20.0, -14.7
     - -12.3, -19.5, -9.8, -9.4, -10.3
     - +65.2, +50.0, +50.8, +50.9, +51.7
   * - Routed repairs, runs 16, 18, 21, 22
     - +14.5, +18.9, +37.5, +38.5
     - -17.9, -3.8, -2.1, +2.0
     - +54.5, +58.1, +55.9, +56.5

Placement loses most on the input paths of the top, because with ideal
clocks a port's budget counts from the clock edge and not from a register
behind a 500 ps tree.

Drift in the current flow
^^^^^^^^^^^^^^^^^^^^^^^^^

Runs 32 to 36 and 41 share the current clock tree stage (flat insertion
bound, partition clock balance, threshold swaps after the routed repairs).
Run 32 is the release 1.1 build, runs 34 to 36 are trial layouts with the
repair targets below (run record Stage repair targets and margins measured
again), run 41 is the release 1.2 build (run record Column credit budget
in the partition's flow), and run 42 the release 1.3 build (run record
Routed slew repairs and the RC fit). Run 43, the release 1.4 build (run
record Hold buffer recovery, and release 1.4), reorders the scan chains and
clocks the memories anew inside the clock tree stage. Run 46 is the
release 1.6 build, with the two RTL mends of the run record Crosspoint
readiness and the register port after its reset, and run 47 the release 1.7
build, with the partition's input flow budgets and the top's placement
repair of the run record Input budgets in the partition's flow, and the
top's placement repair. The partition's run 32
layout is that of run 25, its run 42 layout that of run 41, its run 44
layout that of run 43, and it has no run 36.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Drift (ps)
     - Registers
     - Inputs
     - Outputs
   * - ``column_pair`` placement, runs 32, 34, 35, 41, 43, 46, 47
     - -33.0, -37.8, -60.7, -46.0, -54.9, -54.6, -64.2
     - -22.4, -32.0, -32.5, -12.8, -11.3, -51.2, -29.8
     - -14.6, -6.2, -1.9, -25.1, -25.4, +11.0, -5.6
   * - Clock tree
     - +63.5, -45.9, -12.6, +4.4, -21.8, -12.3, -71.6
     - +11.3, +13.0, +9.9, +12.9, +8.7, +15.9, -10.7
     - +34.8, +20.3, +21.5, -13.4, +1.0, -13.3, +0.3
   * - Routed repairs
     - +23.7, +33.8, +26.9, +27.2, +14.2, +29.8, +20.2
     - -5.1, -0.4, -3.1, +0.6, +6.8, +20.4, +1.8
     - +35.5, +31.3, +27.3, +21.8, +27.7, +15.5, +32.6
   * - ``xbar_tile`` placement, runs 32, 34, 35, 36, 41, 42, 43, 44, 46, 47
     - +187.7, -58.3, -79.7, -46.7, -66.3, -58.7, -65.0, -94.3, -76.2, -82.7
     - -80.3, -107.8, -113.3, -114.9, -82.8, -53.8, -63.7, -97.1, -119.5, -119.2
     - +8.5, -4.9, +6.4, +19.8, -1.8, -3.1, -25.1, -10.6, -15.6, +1.4
   * - Clock tree
     - -23.6, -8.0, -32.4, -12.3, -39.6, -32.0, -29.7, -33.9, -20.3, -43.6
     - -11.2, -8.9, -8.0, -9.6, -37.1, -8.1, -9.5, -25.6, -54.9, -39.4
     - +59.7, +32.6, +57.5, +62.2, +45.9, +44.6, +17.6, +55.3, +49.7, +65.8
   * - Routed repairs
     - +18.4, +22.3, +10.4, +42.8, +5.0, +4.1, +11.0, +9.0, +13.0, +16.3
     - -7.2, -9.6, -4.2, -2.8, +1.2, +5.1, -10.1, +6.4, -12.9, +0.8
     - +56.9, +56.4, +52.2, +56.4, +51.9, +49.9, +59.2, +56.4, +59.9, +54.8

The drift of one class moves by up to 135 ps from layout to layout (the
partition's clock tree register paths, +63.5 to -71.6 ps), as much as any
stage's closure. Run 32's placed register drift at the top (+187.7 ps) is the
legalization fault described below.

Margins
^^^^^^^

A class's margin is its largest loss, rounded up to a whole ps. Where every
run gained, the margin is the smallest gain taken as negative, rounded down,
and the stage may then end below zero in that class. Placement and routed
margins take the runs 16 to 22, 32 to 36, 41 to 44, 46 and 47 together. Clock tree margins
take runs 32 to 36, 41 to 44, 46 and 47 only, because the clock tree stage of runs 16 to 22 had neither
the flat insertion bound nor the present partition clock balance. Where a
margin came out lower than before, the earlier figure came from that older
tree (the partition's register paths: -61.2 ps in run 20, now at most
-45.9 ps). Run 41 raised six margins (its clock tree lost 13.4 ps on the
partition's output paths and 39.6 and 37.1 ps on the top's register and
input paths, and its routed repairs gained less than before on three
classes), and it meets the raised margins too. Run 42 raised two more: the
top's routed repairs gained only 4.1 ps on register paths and 49.9 ps on
output paths, so those margins went from -5 to -4 ps and from -51 to
-49 ps. Run 42 meets them. Run 43 raised two more: its clock tree stage
gained only 8.7 ps on the partition's input paths and 17.6 ps on the top's
output paths, so those margins went from -9 to -8 ps and from -32 to -17 ps.
Run 43 meets them (16.8 and 56.1 ps). It misses one margin that did not
change: the top's placement input paths read 111.3 ps against 115 ps (run
record Hold buffer recovery, and release 1.4). Run 44 (release 1.5) repeats
run 43's partition exactly, so the partition's drift table does not change.
Its top, placed with the repair aimed at 120 ps, lost 94.3 ps on the placed
register paths, more than any run before (79.7 ps in run 35), so that
margin went from 80 to 95 ps after the run; run 44 meets it (125.0 ps) and
every other margin. Run 46 (release 1.6) lost more than its margin on three
input classes, the partition's placement (51.2 ps), the top's placement
(119.5 ps) and the top's clock tree (54.9 ps), and gained only 15.5 ps on the
partition's routed output paths, so those margins went from 35 to 52, from
115 to 120, from 38 to 55 and from -21 to -15 ps after the run. Run 46 meets
the raised margins. It misses two partition margins that did not change,
both on input paths: the clock tree stage ends at -8.8 ps against -8 ps
and the routed repairs at -13.3 ps against 6 ps, while sign-off reads the
partition at +7.1 ps (run record Crosspoint readiness and the register
port after its reset). Run 47 (release 1.7) meets all eighteen classes. It
lost more than the margin on four: the partition's placed register paths
(64.2 ps), its clock tree register paths (71.6 ps) and input paths
(10.7 ps, where every run before had gained), and the top's clock tree
register paths (43.6 ps), so those margins went from 61 to 65, from 46 to
72, from -8 to 11 and from 40 to 44 ps after the run. Run 47 meets the
raised margins (run record Input budgets in the partition's flow, and the
top's placement repair).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Stage (ps), runs 16 to 22 / with runs 32 to 36 / with run 41 / with run 42 / with run 43 / with run 44 / with run 46 / with run 47
     - ``column_pair`` registers
     - inputs
     - outputs
     - ``xbar_tile`` registers
     - inputs
     - outputs
   * - Placement
     - 59 / 61 / 61 / 61 / 61 / 61 / 61 / 65
     - 35 / 35 / 35 / 35 / 35 / 35 / 52 / 52
     - 34 / 34 / 34 / 34 / 34 / 34 / 34 / 34
     - 30 / 80 / 80 / 80 / 80 / 95 / 95 / 95
     - 85 / 115 / 115 / 115 / 115 / 115 / 120 / 120
     - 31 / 31 / 31 / 31 / 31 / 31 / 31 / 31
   * - Clock tree
     - 62 / 46 / 46 / 46 / 46 / 46 / 46 / 72
     - 16 / -9 / -9 / -9 / -8 / -8 / -8 / 11
     - -9 / -20 / 14 / 14 / 14 / 14 / 14 / 14
     - 50 / 33 / 40 / 40 / 40 / 40 / 40 / 44
     - 20 / 12 / 38 / 38 / 38 / 38 / 55 / 55
     - -50 / -32 / -32 / -32 / -17 / -17 / -17 / -17
   * - Routed repairs
     - -8 / -8 / -8 / -8 / -8 / -8 / -8 / -8
     - 6 / 6 / 6 / 6 / 6 / 6 / 6 / 6
     - -29 / -27 / -21 / -21 / -21 / -21 / -15 / -15
     - -14 / -10 / -5 / -4 / -4 / -4 / -4 / -4
     - 18 / 18 / 18 / 18 / 18 / 18 / 18 / 18
     - -54 / -52 / -51 / -49 / -49 / -49 / -49 / -49

Repair targets
^^^^^^^^^^^^^^

Each stage's setup repair aims at the largest margin of its classes, so that
the stage meets its margins by its own work (``setup_targets`` in each level's
settings; global routing aims at the routed target). The repair has one
target for all paths, so the classes with a lower margin end with more in
hand. At the top:

- Placement aims at 120 ps, above its input margin of 115 ps. Up to run 43
  it aimed at 85 ps, above its register margin of 80 ps, because its worst
  input paths, the column credits, are port wires into the partitions' pins
  whose slack the port budgets set (116.4 ps at targets of 85 and 108 ps
  alike in runs 34 to 36). Run 43 placed the top anew on new partition
  views and the class read 111.3 ps, 3.7 ps under its margin. Aimed at
  120 ps on the same views (trial 43f), placement read the inputs at
  143.6 ps, every stage margin held, and the top ended with fewer placed
  cells (56,779 against 58,350) and less setup at sign-off (+30.7 against
  +46.3 ps). Run 44 builds it.
- The clock tree aims at 55 ps, its input margin since run 46. Aimed at
  24 ps (run 35), global routing read -152.3 ps after its repair and the
  routed repairs ended 24 ps short of their target, against -25.0 ps and
  11 ps at 50 ps (run 34), the target up to run 46.
- Placement repairs every end that it can reach (``place_close_reachable``).
  The router's repair otherwise works from the worst end and stops where it
  cannot mend that end: in trial 47a a row input clock gate enable stopped it
  at 18.3 ps with ideal clocks, 125 ends stayed short of 120 ps, and the
  placed input class read 90.3 ps against its margin of 120 ps. Trial 47c,
  with the setting, read 155.1 ps (run record Input budgets in the
  partition's flow, and the top's placement repair).

In the partition, placement aims at 61 ps and the clock tree at 46 ps, the
register margins up to run 46. Run 47 raised them to 65 and 72 ps; the
targets were left as they were, so that the flow at its commit rebuilds
run 47, and the next layout run should aim at the raised margins.

The placement stage repairs twice: before legalization, and again on the
legal placement, because legalization moved repair buffers that had landed
over a partition or inside a fence by up to 310 um (run 32, where the placed
register paths went from +28.9 ps in the repair's reading to -137.8 ps).

Each stage's log gives every class against its target (``place:``, ``cts:``
and ``eco:`` lines). The repairs stop short on paths that they cannot move:
the partition's entry clock gate enables, fed from the ``row_write`` ports,
and the top's ``col_credit`` inputs, wired from the port through its port
buffer to a partition pin. With the partition of run 37 the column credits
missed sign-off by 5.6 ps, the clock tree stage had no room under the flat
insertion bound to delay the partitions' clocks for them, and sign-off
requires a buffer at every port, so the port buffers stay (runs 38 to 40).

Flow budgets
^^^^^^^^^^^^

Inside the partition a column credit runs 298 um from its pin on the south
edge to the output scheduler beside the north edge. The partition's budget
of 400 ps counts from its own reference register, while the top delivers
the credit about 67 ps later against the partition's clock (run 37: the top's
reference register at 607.8 ps, the partition's clock pin at 220.1 ps). The
partition's flow therefore times ``col_credit[*]`` with 500 ps
(``flow_input_budgets``): the 67 ps, the 21 ps by which run 37's top missed
its routed input margin, and the partition's routed target of 6 ps, rounded
up. Sign-off, the timing views and the stage slack runs keep the SDC's
400 ps, so the stage margins judge the partition by its real budget. The
credit paths then kept 114.1 ps in the partition (67.4 ps in run 37), and the
top's sign-off setup went from -5.6 to +36.9 ps (runs 41a and 41b, run
record Column credit budget in the partition's flow).

The partition's flow also times ``row_data``, ``row_write``, ``cfg_row_mask``
and ``cfg_col_limit`` with 20 ps more than the SDC (620 and 320 ps against
600 and 300 ps). The flow times both corners in one session, and the SDC's
reference register, the one nearest the mean clock arrival over the corners
loaded, is then another register than the slow corner alone gives to the
stage slack runs and sign-off. In run 46 the flow read the routed row bus
inputs 21.4 ps better than the stage slack run (+8.1 against -13.3 ps) and
the entry gates' enables at the clock tree 17.9 ps better (+9.1 against
-8.8 ps), so its repairs stopped where those two classes missed their
margins. With the 20 ps (trial 47a and run 47) they read 37.6 and 25.1 ps
at the clock tree and routed stages (run record Input budgets in the
partition's flow, and the top's placement repair).

Against the margins with run 47 (ps, stage slack in func mode and margin as
raised after the run), the partition and the top of run 47 meet all
eighteen classes:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Stage
     - ``column_pair`` registers
     - inputs
     - outputs
     - ``xbar_tile`` registers
     - inputs
     - outputs
   * - Placement
     - 101.6 / 65
     - 56.7 / 52
     - 59.2 / 34
     - 138.5 / 95
     - 155.1 / 120
     - 88.5 / 31
   * - Clock tree
     - 109.0 / 72
     - 37.6 / 11
     - 53.3 / 14
     - 99.4 / 44
     - 75.3 / 55
     - 24.1 / -17
   * - Routed repairs
     - 17.2 / -8
     - 25.1 / 6
     - 21.0 / -15
     - 39.5 / -4
     - 35.1 / 18
     - 35.1 / -49
   * - Sign-off
     - 37.4
     - 26.9
     - 53.6
     - 55.8
     - 35.9
     - 89.9

Routed threshold swaps
^^^^^^^^^^^^^^^^^^^^^^

The routed repair stage ends with setup repair by threshold swaps only: a
cell's flavors share its footprint and pins, so no cell moves and no net is
rerouted, and the stage fails if a cell moved or was added. The repairs'
rerouting can take a long net round a crowded place and undo their own gain
(run 29: a row bus path from +4.2 to -45.5 ps in the flow), and a further
round would reroute again. The top aims the swaps at 31 ps: its routed
target of 18 ps and the 13 ps by which the flow's two-corner reading of the
clocked inputs exceeded sign-off's in run 30. Run 32 swapped 4 cells, run 31
351. The partition aims them at its routed target of 6 ps.

The free-mode figures of the earlier runs (``scripts/stage_drift.tcl``) are
kept in the run records. In runs 4 to 9 the flow's worst setup slack after
the routed repairs was within 5.7 ps of sign-off's; those runs had no class
split and are not used above.

The layer RC values of the flow are fitted to extraction. The estimated and
extracted delays of the 200 worst top-level nets must agree within 10%, and
the fit is repeated whenever the layer use of the top changes. The check
prices the flow's own last global route, which it keeps on the routed
database, against the extraction of the detailed wires, so it measures both
the layer table and how closely the router followed the global route (run
record Routed slew repairs and the RC fit). In run 41 it missed (42 of 200):
the routed repairs had added 1,731 slew buffers in the routed north strip,
and the router took their nets over 1.4 to 1.8 times their global routes.
The top therefore repairs slew with 40% in hand on the global route and with
20% on the routed database; the partition keeps 40% in its routed repairs,
for its scan enable tree. With that (run 42) no judged net is routed 1.2
times its global route or more, and the fit still misses (29 of 200): the
judged nets' extracted wire capacitance, against the table's values on
their own detailed routes, varies with their neighbours by a standard
deviation of 18%, which a layer table cannot follow. The attempts are listed in the run
records and in ``signoff/pending``.

Hold margin
~~~~~~~~~~~

The flow repairs hold at both corners in one session until every path holds
by the hold margin, 6 ps at both levels. Until run 28 the top's clocked data
inputs (``row_data``, ``row_valid`` and ``col_credit``) kept 15 ps. Sign-off then times
each corner alone. The margin must cover what sign-off takes away from the
flow's final hold slack, which was measured as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Run
     - Level
     - Flow, final (ps)
     - Sign-off at FF (ps)
     - Change (ps)
   * - 6
     - ``column_pair``
     - +13.8
     - +11.4
     - -2.4
   * - 9
     - ``xbar_tile``
     - +10.3
     - +10.0
     - -0.3
   * - 5
     - ``xbar_tile``
     - +10.5
     - +10.3 (func)
     - -0.2
   * - 7
     - ``xbar_tile``, row inputs
     - +10.5
     - -1.8
     - -12.3

Sign-off gives the same worst hold slack at FF in all three modes. At the top's
five worst endpoints of each clock in the flow, scan-in pins of the row input registers and
``reg_clk`` flip-flops, the slack changes by -0.6 to +0.1 ps. The partition's
five worst endpoints in the flow change by 0.4 ps at most, and its worst at
sign-off is a data pin of the entry register (``g_entry[3].flit[23]``) that
the flow read above +13.8 ps.

Inside a level the largest loss is 2.4 ps. The margin inside both levels is
therefore 6 ps, 2.5 times that loss, which leaves sign-off at least 3.6 ps
above zero and takes away the hold buffers that the earlier 10 ps added. On the
clocked data inputs the loss was 12.3 ps in run 7, because with both corners
in one session the flow counts the port budgets of both corners from one
register's clock, and the inputs got 15 ps. In runs 25, 26 and 28 sign-off's
hold at FF on those inputs was 43.2, 31.5 and 35.6 ps instead: the flow's
mean register arrival, from which the budgets count, was 11 ps earlier than
sign-off's at both corners in run 28, so the flow read those inputs' hold
worse than sign-off. Each picosecond of hold at FF costs about 2.5 ps of
setup at SS on the same path, and in run 28 an input with seven hold buffers
(290 ps at SS) missed setup at sign-off by 6.3 ps. From run 29 the inputs
keep the margin of the other paths, and sign-off's hold at FF on them is
23.9 ps in run 31 and 16.0 ps in run 32 (on the enable of a row's input
clock gate). Hold in flat timing across the hierarchy is the own check
``check-flat-timing`` (Verification): on run 25 it read 10.6 ps at FF
inside a partition, the partition's own sign-off figure.

Each stage repairs setup, then hold at both corners in one session. From run
43 every stage logs the hold buffers before and after each repair and the
setup slack and total negative slack that the hold repair leaves; in run 43
no hold repair changed either, at any stage of either level. The router's
setup repair ends with a hold pass of its own, so the placement stage adds
hold buffers with ideal clocks (1,329 in the partition, on the memory
inputs). From run 43 the clock tree step takes them all out before its
repairs, and its hold repair adds what the built clock needs (in the
partition 809 in place of 2,191 at that stage, trial 43e). With the reordered
chains and the memories' new clock, sign-off's hold at FF is +6.8 ps in
the partition and +5.1 ps at the top (run 43, both on row data inputs),
against the flow's last +7.0 and +8.0 ps: the loss was 0.2 and 2.9 ps, and
the 6 ps margin still leaves sign-off above zero. Run 44's top ended at
+9.7 ps in the flow and +9.6 ps at sign-off (a loss of 0.1 ps). The
router's hold repair also pads endpoints that meet the margin narrowly: at
run 43's top global route it added 1,110 of its 1,786 buffers after its
worst endpoint had passed the margin. Repaired only where an endpoint misses
the margin (trials 44c to 44f), the partition kept 736 to 816 of its 1,998
hold buffers, and the top lost 3.6 ps from the flow to sign-off, so such a
flow needs a margin of 9 ps. Run 45 built it at both levels and failed the
partition's static drop (0.642% on VSS against 0.6%) and the top's hold on
183 row data inputs (-9.5 ps at FF, +9.1 ps in the flow), so the flow keeps
the padding for now (run record The budgets' reference register, and release
1.5).

Protocol models
---------------

The credit protocol and the crosspoint pipeline were model-checked in Murphi
before the RTL was written. ``model/murphi/run.sh`` builds and runs them with
the Rumur checker, and ``make model`` runs it outside CI, with its output under
``build/model/murphi``. Each configuration
must finish within five minutes.

Credit protocol
~~~~~~~~~~~~~~~

``credit_protocol.m`` models the upstream partner, the row buffer, the input
scheduler, the row bus, the crosspoints, the output scheduler and the column
partner as processes that exchange flits and credits. Every message can be
delayed, and a message that its receiver doesn't expect is an error: a flit
for a full queue or crosspoint, a flit that overruns the column partner, a
legal credit at a count of zero, or a row credit for a queue whose slots are
all free. Limits can be written at any time to any value in their range, and a
bad column credit can arrive at a count of zero, alone or with a grant. The
model checks that every slot is owned exactly once, that every flit arrives
once and in order for its row and column, that every bad credit is counted
once, and that the tile can always drain.

Crosspoint pipeline
~~~~~~~~~~~~~~~~~~~

``crosspoint_pipeline.m`` steps one crosspoint cycle by cycle through the rules
under Crosspoint queue, at R = 1, 2 and 3. In each cycle a flit may arrive
while the crosspoint has credit, and the output scheduler may grant it when it
is ready. A withheld grant stands for another row winning the column or the
column running out of credit. The model checks that no flit is lost,
duplicated or reordered, that read-ahead and the RAM never overflow, that a
word is never held back twice, that a granted crosspoint always has a flit to
send, that a crosspoint with flits behind the departing one is ready again at
once (no bubble at full rate), and that it can always drain.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - Configuration
     - Sizes
     - States
     - Result
   * - Credit protocol, rows meeting
     - 2 rows, 1 column, queues of 2, crosspoints of 2, column room 2, bus 2
     - 238,680
     - pass, 11 s
   * - Credit protocol, columns meeting
     - 1 row, 2 columns, as above with a bus of 1
     - 1,493,856
     - pass, 94 s
   * - Crosspoint pipeline, R = 1
     - RAM of 4 words, credit of 8 flits
     - 63
     - pass, under 1 s
   * - Crosspoint pipeline, R = 2
     - as above
     - 86
     - pass, under 1 s
   * - Crosspoint pipeline, R = 3
     - as above
     - 78
     - pass, under 1 s

No counterexample was found in the rules as written here. To show that the
models can fail, the rules that the design review rejected, a readiness that
leaves out the lone-flit move, and a few faults put into the credit protocol,
were run once against them. Every one failed.
The credit faults were a column credit error that never reaches the top, a row
credit returned at the write instead of the pick, a limit write that clips the
in-flight count, and a bad column credit taken at a count of 1. The last one
shows a limit of the protocol: a bad credit is caught only at a count of zero,
and at any other count it lets the tile send one flit more than the partner
has room for. The pipeline traces are kept as bench tests.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Earlier rule
     - Sequence that fails
     - Bench test
   * - R = 1 read needs room for two flits (review row 1)
     - f0, f1, f2 arrive in 3 cycles with no grant. f0 bypasses, f1 waits in
       staging, f2 completes the word {f1, f2}. f0 is granted and leaves, and
       the word is never read.
     - ``+test=contention`` at R = 1
   * - Second flit always waits in the second place (review row 2)
     - R = 2. f0 and f1 bypass, f2 and f3 fill both places, f4 and f5 follow
       while f0 and f1 are granted. The read of {f2, f3} takes the port in the
       cycle in which {f4, f5} must be written, so the write is held back
       twice and f6 has no place.
     - ``+test=workload`` and ``+test=contention``, one row streaming into a
       column stalled for 2 cycles
   * - Bypass before the returning data (review row 3)
     - R = 2. f0 and f1 bypass, {f2, f3} is written, f0 and f1 are granted,
       the read of {f2, f3} starts, f4 arrives in the return cycle and
       enters read-ahead with f2 and f3, which overflows it and puts f4
       ahead of them.
     - ``+test=random``, odd-length bursts with column stalls
   * - Crosspoint credit of two flits per word plus 2, at R = 1
     - f0 bypasses and f1 to f4 fill a RAM of 2 words. f0 is granted, f5 and
       f6 arrive with no further grant, and the word {f5, f6} is written into
       the full RAM.
     - ``+test=clamp``, which writes 129 and 255, checks that 128 is stored,
       and then fills one crosspoint behind a masked column
   * - Readiness without the lone-flit move
     - R = 1. f0 bypasses and f1 waits in staging. f0 is granted and leaves,
       and f1 moves into read-ahead in the same cycle, but the crosspoint
       doesn't count as ready, so the column idles for a cycle.
     - ``+test=slot_reuse``, bursts of two and three flits through an empty
       tile

Decisions
~~~~~~~~~

Writing the models needed these decisions, which the RTL must follow.

* Readiness for a grant is as given in the table under Crosspoint queue.
  At R = 1 and 2 a crosspoint whose read-ahead is empty counts as ready when
  the RAM output will return its head in the next cycle.
* "Read-ahead is empty" in the read-start rule means empty after this
  cycle's departure and with the returning data of this cycle included. At
  R = 1 the second flit of a returning word therefore blocks a new read in
  the same cycle.
* A lone flit moves into read-ahead before a new flit can pair with it. A flit
  that arrives in the same cycle takes the first staging place and does not
  bypass.
* A credit and a send on one in-flight count in one cycle are both applied.
  The credit is judged on the count before the send, so at a count of zero it
  is dropped and counted, and a pick or grant in the cycle of a credit is
  judged on the count before the credit.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration of 2 rows and 2 columns ran past five minutes (over 6.8
million states) and was cut down to the two configurations above, so rows and
columns never meet in one run. The credit model takes the choice of the
schedulers as free, which covers round robin but doesn't prove its fairness,
and it leaves out the row input register, masks, resets and the timing of the
credit loops. The pipeline model leaves out the column multiplexer and the
other crosspoints of the column, which appear only as a withheld grant. Resets
are covered by the bench runs named in the Design review.

Verification
------------

The self-checking testbench ``tb/xbar_tile_tb.sv`` is written from the
Crossbar tile interface by someone other than the RTL's author, and it checks
every flit and register against a transaction-level model. ``tb/run_bench.sh``
builds it once and runs the twelve runs below. The Design review names the run
that covers each failing case of the plan. At R = 1 all twelve pass, with the
figures below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Figure
     - Value
   * - ``workload``
     - lowest link throughput, four permutations of 1,600 cycles
     - 100%
   * - ``workload``
     - latency through an empty tile
     - 9 cycles
   * - ``workload``
     - row credit after arrival
     - 3 cycles
   * - ``slot_reuse``
     - slot reuse after a grant
     - 3 cycles
   * - ``slot_reuse``
     - row 3 to column 6 at ``XP_CREDIT_LIMIT`` 9
     - 200 flits in 200 cycles
   * - ``contention``
     - two rows on one column, and two rows on every column
     - 100%, shares within one flit
   * - every run
     - ``reg_ack`` after the request was sampled, idle requester
     - at most 3 ``reg_clk`` edges

``tb/run_read_ahead.sh`` builds the bench at R = 1, 2 and 3 and runs
``workload``, ``contention`` and ``random``. These pass at every depth, and
every run of the bench, ``slot_reuse`` and ``reset_reg`` among them, also
passes at R = 2 and 3 (run 46's commit). Sign-off runs every run of the bench
on the synthesized and routed netlists of both levels at R = 1 (``gatesim``,
run 47).

Status
------

The protocol models have been run and pass. Both levels have been taken from
synthesis to GDS at R = 1 on one commit: run 47 (``make signoff`` from an
empty build folder on commit 33079d0, release 1.7) gave SIGNOFF PASS for the
partition, and ``signoff run --release`` passed at both levels on the same
layouts; the top's own sign-off run of that ``make signoff`` was ended by
the out-of-memory killer, and a full sign-off of the top with its figures
recorded, run alone on the same layouts, gave SIGNOFF PASS (run record
Input budgets in the partition's flow, and the top's placement repair).
Setup is +26.9 and +35.9 ps, hold +10.5 and +7.8 ps, the flat insertion
580.1 ps and the flat skew 60.8 ps, all eighteen stage classes meet their
margins, and the tile has 27,841 hold buffers (16,212 in run 44). One target that the command does not measure
is open: the RC fit of the 200 worst top nets (21 of 200 beyond 10%).
Figures that rest on the SRAM views are estimates.

RTL freeze is declared at commit d6148ac. Any later RTL change needs a reason
from a report, a review or a failing test. The outline was set from the
measured areas as follows.

* Partition: the 16 macros take 24,898 um2 and the cells 4,362 um2 after the
  scan swap, so at 52% and a core height of 380.16 um (eight macro rows) the
  core is (24,898 + 4,362) / (0.52 x 380.16) = 148.0 um wide, and the die
  152.3 by 384.5 um.
* Top width: a west column of 127 um for the 16 row buffer memories, the row
  logic and the input schedulers, four partitions at a pitch of 164.16 um
  (11.8 um channels) and a 5.8 um east margin make 777.6 um.
* Top height: 10.8 um of port strip, 384.5 um of partition and a north strip
  of 90.7 um make 486 um, which is 777.6 / 1.6.
