Crossbar tile integration notes
===============================

The crossbar tile ``xbar_tile`` is one tile of an 8 x 8 array that forms a
switch plane, and the plane holds 64 of them. A tile takes eight row links
from the west and drives eight column links to the south, each 128 bits wide
at 1.0625 GHz, and it has a register port on a slower clock at the north edge.
It contains four copies of the hardened partition ``column_pair``
(``u_pair0`` to ``u_pair3``) along its south edge and 16 row buffer memories
in its west column. The ports, registers and link rules are specified in the
Crossbar tile interface. These notes tell you what you get from the build,
what you must provide around each tile, and how the flow that made it is set
up.

Figures name the run that they come from, as listed in the table of runs in
``runs/``. The current layouts are those of run 47 (release 1.7), built from
an empty build folder on commit 33079d0. The sign-off command passed both
levels (``--release`` PASS at both, and SIGNOFF PASS of each level's own
run with its figures recorded; the top's was run again alone on the same
layouts, see the run record), and one target of the project's own checks
stays open: the RC fit (see Known limits).

Instantiation
-------------

You instantiate the top level alone. The four partitions are inside it, and
the hand-off of the top contains them.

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

The netlist with supply pins adds the ports ``VDD`` and ``VSS``. The
read-ahead depth of the crosspoints is fixed when the tile is built (define
``XBAR_READ_AHEAD``, 1 to 3). The tile is built at 1. The depth changes area
and the crosspoint credit needed by a single stream, not the behaviour at the
ports.

Hand-off
--------

``make handoff`` builds the hand-off of both levels, and ``make
handoff-column_pair`` or ``make handoff-xbar_tile`` builds one. Each starts
from the level's final database and puts its files into
``BUILD_ROOT/handoff/LEVEL/`` (``BUILD_ROOT`` is ``build`` unless you set it).
The top's target builds the partition's hand-off first, because the top's
netlist instantiates ``column_pair`` as a block and your netlist and timing
runs need both. The plane reads the top's LEF and Liberty for each tile.

Like the layout stages, the views and the hand-off are redone only when the
content of their inputs changes. A stamp in ``BUILD_ROOT/LEVEL/stamps/``
(``views.sum``, ``handoff.sum``) holds the checksums of the final database,
the GDS, the SPEF, the scripts, the constraints and the technology set-up,
and a new date alone rebuilds nothing. The top's views also follow the
partition's Liberty, which they contain. ``make views`` builds only the LEF
and Liberty of both levels into ``BUILD_ROOT/LEVEL/views/``, where the top's
set-up reads the partition's.

.. list-table:: Files of the hand-off, for LEVEL ``xbar_tile`` or ``column_pair``
   :header-rows: 1
   :widths: 28 22 18 32

   * - File
     - Built by
     - Corner or mode
     - Contents
   * - ``LEVEL.gds``
     - ``LEVEL-final``, copied by ``handoff-LEVEL``
     - none
     - The final layout. The top's contains the partition's layout. The
       memories are empty cells, because the kit ships no layout for them.
   * - ``LEVEL.lef``
     - ``LEVEL-views``, copied by ``handoff-LEVEL``
     - none
     - The abstract: outline, pins, supply straps and obstructions.
   * - ``LEVEL_slow.lib``
     - ``LEVEL-views``, copied by ``handoff-LEVEL``
     - SS, 0.63 V, 100 C
     - Timing view of the func mode, from extracted parasitics.
   * - ``LEVEL_typical.lib``
     - ``LEVEL-views``, copied by ``handoff-LEVEL``
     - TT, 0.70 V, 25 C
     - Timing view of the func mode, from extracted parasitics.
   * - ``LEVEL_fast.lib``
     - ``LEVEL-views``, copied by ``handoff-LEVEL``
     - FF, 0.77 V, 0 C
     - Timing view of the func mode, from extracted parasitics.
   * - ``LEVEL.v``
     - ``handoff-LEVEL``
     - none
     - The netlist of the final database with ``VDD`` and ``VSS`` on every
       instance. Taps and decaps are in it, fill cells are not.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``LEVEL-final``, copied by ``handoff-LEVEL``
     - SS, TT, FF
     - Extracted parasitics. The kit has one set of extraction rules, so the
       three files hold the same extraction.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - ``handoff-LEVEL``
     - func, shift, capture
     - The constraints of each mode as the timer read them on the final
       layout, in one file each.

Every file of the current build comes from the final databases of run 47 (``make handoff``, exit 0).

Each Liberty view is written in a session of its own with only its corner
loaded, from ``constraints/LEVEL_views.sdc``. That file reads the func
constraints without ``set_driving_cell``, because a timing model would count
the clock port's driver into every arc. The views carry no derate, so you
must put your own derates on each tile instance, as the top puts 5% on each
partition.

The hand-off SDC files are resolved, so they need neither the common files
under ``constraints/`` nor the sign-off helper that those source. Each input
and output delay names the register clock pin nearest the mean clock arrival
(``-reference_pin``), chosen over all three corners. The reasons for each
constraint are in the committed files under ``constraints/``, which are
arranged by mode.

Checks of the hand-off
~~~~~~~~~~~~~~~~~~~~~~

Each view is checked in the recipe that builds it, and the recipe stops on a
failure. A check that can't run (a missing file, an unparsed line, nothing
compared) fails too.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Script
     - What it compares
     - Run 32 layouts
   * - ``scripts/check_lef.tcl``
     - The LEF's name, size and origin against the die, every pin's
       direction and shapes against the layout's pin boxes, each supply pin's
       shapes against the straps on the level's supply pin layer, and a
       whole-die obstruction on each layer of the level with none above it.
     - PASS, 2,305 and 1,376 signal pins, 107 or 108 M9 straps and 71 M6 straps per rail
   * - ``scripts/check_liberty.tcl``
     - At each corner, the setup and hold slack of every clocked input and
       output port with a zero port delay, once on the layout with its
       parasitics and once on the Liberty view in a wrapper, with the same
       clocks, derates and loads. They may differ by 2 ps.
     - PASS, worst 1.5 ps (top, SS) and 1.1 ps (partition, SS)
   * - ``scripts/check_netlist.tcl``
     - The hand-off netlist against the final database: ports and their
       directions, every instance and its master, and the net on every pin,
       supply pins included.
     - PASS, 419,199 and 43,478 instances
   * - ``scripts/check_sdc.tcl``
     - Each hand-off SDC read by the timer on the hand-off netlist, with every
       object that it names looked up. None may be unmatched.
     - PASS, 2,310 and 1,379 lookups a mode

The Liberty check leaves out ``rst_n`` and ``reg_rst_n``, whose paths are
bounded by an exception that a timing model does not carry. The views time
them as ordinary inputs of ``clk`` and ``reg_clk``. Apply the bound of the
hand-off SDC to them (at most 941.18 ps from the pin, without clock latency,
and no hold check) rather than the view's arcs.

The sign-off command already judges some of the views, and its results
stand: the GDS equals the database (``drc``, ``lvs``), the final netlist is
proved equal to the synthesized one and to the RTL (``equiv``, ``rtl``), the
committed constraints match every name in every mode (``sdc``), and at the
top the partition's LEF is the one that the top was made with and its
Liberty and model have the LEF's pins (``macros``). Sign-off does not judge a
block's Liberty against its layout, the top's own LEF and Liberty, the
netlist with supply pins or the resolved SDC, which is what the scripts
above cover.

Placing the tile
----------------

Outline and pins
~~~~~~~~~~~~~~~~

The tile is 777.6 um wide and 486.0 um tall (run 47). Its LEF blocks every
layer from M1 to M9 over the whole die, so the plane routes signals only in
the channels between tiles. Signal pins are 24 nm wide and 84 nm deep at the
die edge.

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - Edge
     - Layer
     - Pins
     - Placement
   * - west
     - M4
     - ``row_data``, ``row_valid``, ``row_credit_valid``,
       ``row_credit_queue``
     - Row i takes a band of 60.2 um, row 0 at the north. Its 128 data bits,
       valid, credit valid and three queue bits lie in that band.
   * - south
     - M5
     - ``col_data``, ``col_valid``, ``col_credit``
     - Column j lies under its partition, in a 76.2 um half of it starting at
       x = 127.008 + 164.16 (j div 2) + 76.167 (j mod 2) um, column 0 at the
       west.
   * - north
     - M5
     - ``clk``
     - x = 765.084 um, 12.5 um from the north-east corner.
   * - north
     - M5
     - ``reg_clk``, ``rst_n``, ``reg_rst_n``, the register port
     - x = 197 to 208 um, above the register port logic.
   * - north
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Spread along the edge from x = 1 to 777 um.
   * - top
     - M9
     - ``VDD``, ``VSS``
     - 107 (VDD) and 108 (VSS) vertical straps, 2 um wide, every 7.2 um per rail,
       running from y = 2.151 to 483.849 um.

Clock
~~~~~

``clk`` enters at the north-east corner, where the plane's spine drops. The
tile's tree adds this insertion between the pin and the registers (run 47):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - Mean arrival at the top's registers
     - 544.3 ps
     - 434.5 ps
     - 376.6 ps
     - sign-off, clocks
   * - Latest register, partitions included
     - 580.1 ps
     -
     -
     - own check, flat
   * - Earliest register, partitions included
     - 519.3 ps
     -
     -
     - own check, flat
   * - Skew at port registers (``clk``)
     - 36.2 ps
     - 33.5 ps
     - 31.7 ps
     - sign-off, clocks (limit 47.1 ps)
   * - Skew at port registers (``reg_clk``)
     - 0.3 ps
     - 0.3 ps
     - 0.4 ps
     - sign-off, clocks (limit 250 ps)

The specification allows at most 595 ps of insertion from the corner pin and
100 ps of skew over all registers (60.8 ps flat, run 47), and run 47 leaves
14.9 ps of the insertion limit, at a row input register of row 5. Every tile adds the
same insertion, so the skew that the spine leaves between the corner pins of
two neighbouring tiles comes out of your share of each link's cycle. The Liberty views contain the insertion as
clock tree path arcs. ``reg_clk`` has a small tree of its own (49.5 ps mean
arrival at SS, run 47). The top may feed a partition's clock pin through delay buffers
beside it to balance its port paths, bounded 15 ps short of the flat
insertion limit; in run 47 ``u_pair2`` has two and ``u_pair3`` one (run 46
had none, since the bound left too little room). Each memory
is clocked from a clock buffer of its own beside its clock pins, a BUFx12f
from run 43, with no tree buffer behind it (the plan, Clock tree).

Port budgets
~~~~~~~~~~~~

Each figure is the part of the cycle that your side may use, counted from
the mean clock arrival at the tile's port registers, with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. The tile uses the rest. With
every minimum at 0 ps, the tile holds its inputs with no delay on your side,
and its outputs do not change before the mean clock arrival at its port
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Your share (max)
     - Min
   * - ``row_data``, ``row_valid``
     - ``clk``
     - input
     - 470 ps
     - 0 ps
   * - ``row_credit_valid``, ``row_credit_queue``
     - ``clk``
     - output
     - 470 ps
     - 0 ps
   * - ``col_credit``
     - ``clk``
     - input
     - 375 ps
     - 0 ps
   * - ``col_data``, ``col_valid``
     - ``clk``
     - output
     - 375 ps
     - 0 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input
     - 2.0 ns
     - 0 ps
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output
     - 2.0 ns
     - 0 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[58:0]``, ``scan_out[58:0]``
     - ``clk``
     - both
     - 188.2 ps (20%)
     - 0 ps
   * - ``scan_in[59]``, ``scan_out[59]``
     - ``reg_clk``
     - both
     - 1.0 ns (20%)
     - 0 ps
   * - ``rst_n``, ``reg_rst_n``
     - none
     - input
     - the tile's own bound, 941.18 ps from the pin, no clock latency
     - no hold check

In shift and capture both clocks run at 10 ns and every port gets 20% of it.
Sign-off met every budget in every mode at SS, TT and FF (run 47: setup slack
+35.9 ps, hold slack +7.8 ps).

Supplies and feed points
~~~~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are the M9 straps of the tile's grid, 2 um wide at a
7.2 um pitch for each pair. Sign-off of the top feeds each rail from a bump
array of 43.2 um in both directions: the VDD bumps start 10.8 um from the west
edge and 21.6 um from the south edge, and the VSS bumps sit in the same
columns, 21.6 um further north. Each bump is a 16 um pad that lands on every
M9 strap of its rail under it, fed at points 1.6 um apart along the strap
(198 bumps per rail). Your bumps must reach the straps at least that densely,
and ``signoff/xbar_tile.power.toml`` lists the points.

The static drop is budgeted at 1.4% in the top and 0.6% in a partition, which
adds up to the specification's 2% for the tile. Sign-off adds the
specification's 1.5 mW to each memory's own power at the workload. The tile's
figures assume ideal supplies at the feed points, so any drop in the bumps
and package comes on top. In run 47 the top's drop was 1.02% on ``VDD`` and
0.95% on ``VSS``, and the partition's 0.48% and 0.53%, so the two add to
1.50% and 1.48%. The worst points are memory clock buffers.

Power
~~~~~

Sign-off computes power on the final netlist with extracted parasitics and
the activity of the testbench's sustained workload, at TT in the func mode
with ``clk`` at 941.18 ps and ``reg_clk`` at 5 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (run 47)
     - One partition (run 47)
   * - Total at the workload
     - 461.0 mW
     - 78.5 mW
   * - Memories and partitions
     - 432.4 mW
     - 71.8 mW
   * - Leakage of the standard cells
     - 2.2 mW
     - 2.2 mW
   * - Workload length
     - 2,952 ns
     -

64 tiles at this workload take about 29.5 W. About 88% of the tile's power
is the memories' own (the 16 row buffer memories and the 64 crosspoint
memories), taken from their typical-only Liberty views, so these figures are
estimates.

Reset sequence
~~~~~~~~~~~~~~

``rst_n`` resets everything on ``clk``, and ``reg_rst_n`` resets the
``reg_clk`` half of the register port. Both are asynchronous and each passes
through a two-flop synchronizer in every domain that it resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``reg_clk`` periods
   * - ``reg_rst_n``
     - 4 ``reg_clk`` periods

At power-up, follow these steps.

1. Start both clocks. Both must run during every reset.
2. Hold ``rst_n`` and ``reg_rst_n`` low for at least their minimum lengths.
   Their order is free, and they clear the tile from any power-on state.
3. Keep ``row_valid`` and ``col_credit`` low from the rise of ``rst_n`` until
   the 8th rising ``clk`` edge after it. The tile samples them from that edge
   on.
4. Give each upstream row partner 16 credits for each of the 8 queues of its
   row, and make room in each column partner for ``COL_CREDIT_LIMITj`` flits
   (16 after reset).
5. Program masks and limits through the register port if the reset values
   (all masks set, ``XP_CREDIT_LIMIT`` 128, ``COL_CREDIT_LIMITj`` 16) don't
   suit you. You can raise ``reg_req`` at any time, and it is acknowledged
   once the core is out of reset.

You can later reset either domain alone. A core reset takes effect at the
29th or 30th rising ``clk`` edge after ``rst_n`` falls and clears every
queue, crosspoint and register, so the link partners must be reset with it.
Flits that you send between the fall of ``rst_n`` and the core reset are
lost. A register domain reset alone drops ``reg_ack`` and your request, and
leaves traffic and the register file as they are. The
Crossbar tile interface, section Resets, gives the behaviour in full.

Link partners
~~~~~~~~~~~~~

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

Registers
~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. The register map,
with addresses, reset values and access rules, is in the Crossbar tile
interface, section Registers, and the handshake and its timing are in its
section Register port.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
   * - 12K to 12K+11 (K = 0 to 3)
     - the 12 chains of partition ``u_pairK``
     - ``clk``
   * - 48 to 58
     - the top's chains
     - ``clk``
   * - 59
     - the register port's chain
     - ``reg_clk``

Shift with ``test_mode`` and ``scan_en`` high and both clocks at 10 ns, and
capture with ``scan_en`` low. In ``test_mode`` the reset pins act directly on
the flip-flops, and the clock gates are open while ``scan_en`` is high.
In ``test_mode``, change ``rst_n`` and ``reg_rst_n`` only from 603 ps after a
rising edge of ``clk`` or ``reg_clk`` at the pins to 941.18 ps before the
next, because their paths are bounded only by the 941.18 ps limit and have no
hold check. The 603 ps are the 595 ps insertion limit and the 8 ps hold
uncertainty of the constraints. The paths' own delay covers the
flip-flops' hold time, with at least 11 ps to spare at FF (11.3 ps in run
47, at ``reg_rst_n`` into its first synchronizer stage). Every
chain holds at most 1,000 flip-flops of one clock domain, and the chains of a
partition about 660 each at read-ahead depth 1. The chains are stitched after
placement, so the RTL ties the scan outputs to 0 and only the netlist and the
views have them. Each chain starts and ends at the north edge, where its
ports are. Once the clock tree is built, each chain is ordered again along
the tree, so that consecutive flip-flops share a clock leaf wherever they can
(the plan, Scan): the order as handed off is the routed netlist's, and the
build writes it a line per flip-flop, scan input first, to
``build/LEVEL/reports/scan_order.rpt``, with each chain's ends in
``build/LEVEL/reports/scan_chains.rpt``. A test program must take the order
from those files or from the netlist, not from the RTL. The project's scan
shift simulation passed through all 60 chains on the layouts of run 47.

Flow set-up
-----------

Technology set-up
~~~~~~~~~~~~~~~~~

``flow/tech/make_tech.tcl`` generates the technology set-up of each level
into ``BUILD_ROOT/LEVEL/tech/`` from the installed ASAP7 platform and kit at
build time. It only narrows what the kit offers: it keeps the layers up to
the level's top layer, takes the platform's tracks, puts pin grids on every
second track from M3 up, lists the Liberty files of SS, FF and TT for the
three Vt classes, and writes the cell lists below. ``tech.tcl`` holds the
lists and corners, ``tracks.tcl`` the tracks and ``rc.tcl`` the layer RC.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``column_pair``
     - ``xbar_tile``
   * - Signal layers
     - M2 to M6
     - M2 to M7
   * - Supply straps and pins
     - M5, M6, pins on M6
     - M5 to M9, pins on M9
   * - Clock tree wires
     - M5, M6
     - M6, M7
   * - Signal pins
     - M5 (north and south)
     - M4 (west), M5 (north and south)

Cell lists
~~~~~~~~~~

The lists are generated from the kit's Liberty and LEF files, so the names
below are patterns and examples. The first Vt named, LVT, gives the
flip-flops, tie cells and taps.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - List
     - Cells
   * - Vt classes
     - LVT (``*_ASAP7_75t_L``), RVT (``*_ASAP7_75t_R``), SLVT
       (``*_ASAP7_75t_SL``). Synthesis mixes all three, and SLVT is held to
       32% of the cells of each level.
   * - Don't use
     - The platform's list (``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``,
       ``ICG*``), and every flip-flop or latch without a scan twin
       (``DFFHQx4``, ``DFFLQx4``, ``DFFLQN*``, ``DHL*``, ``DLL*``, ``DFFASRHQNx1`` in each
       Vt). Only ``DFFHQN*`` flops are mapped, and each becomes ``SDFH*`` after
       the floorplan.
   * - Clock buffers
     - SLVT ``BUFx4`` and stronger (``BUFx4`` to ``BUFx24``, with the ``f``
       variants). The level settings take ``BUFx16f_ASAP7_75t_SL`` as root and
       ``BUFx4f_ASAP7_75t_SL`` at the memories.
   * - Clock inverters
     - SLVT ``CKINVDCx5p33`` to ``CKINVDCx20``
   * - Clock gates
     - SLVT ``ICGx1`` to ``ICGx8DC``
   * - Hold
     - ``BUFx2_ASAP7_75t_R``, because the platform bars the delay cells
   * - Tie
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
   * - Fill
     - ``FILLER`` and ``FILLERxp5`` of each Vt. The top fills with
       ``DECAPx1`` to ``DECAPx10`` of each Vt first.
   * - Taps
     - ``TAPCELL_ASAP7_75t_L``, every 25 um
   * - Port driver
     - ``BUFx4_ASAP7_75t_R``, as the constraints assume

RC table
~~~~~~~~

``rc.tcl`` of the set-up gives each layer and via its resistance and
capacitance for the estimates before extraction, and the wire RC of signals
and clocks. The fitted table, ``flow/tech/rc_fit.tcl``, holds the layer and
via values fitted to the extraction of routed layouts, and the generator
takes them into ``rc.tcl``. Layers that the table leaves out keep the kit's
values, and M8 and M9 take their resistance from the kit's extraction rules.
The layouts of runs 15 to 47 were built with the table fitted to run 15's
extraction, and the RC fit of the 200 worst top nets still missed (23 nets
beyond 10% in run 15, 53 in run 25, 23 in run 32, 42 in run 41, 29 in run
42, 38 in run 43, 39 in run 44, 18 in run 46, 21 in run 47). In run 41 most misses were nets that the router took over 1.4 to 1.8
times their global routes; in run 42 none is, and the misses come from the
table's spread: a judged net's extracted wire capacitance lies 0.63 to 1.55
times the table's value on its own route, with its neighbours (run record
Routed slew repairs and the RC fit). Estimates of long wires before
extraction are therefore off by up to about 20% either way.

Stage margins
~~~~~~~~~~~~~

Each stage is timed as sign-off times the layout, one mode and the slow
corner a session (``scripts/stage_slack.tcl``), and its worst setup slack is
split into register paths, paths from input ports and paths to output ports.
Each class must end the stage with at least its margin, the largest loss
measured from the end of that stage to sign-off (placement and routing over
runs 16 to 22, 32 to 36, 41 to 44, 46 and 47, the clock tree over runs 32 to 36, 41 to 44, 46 and 47). A negative
margin means that the class always gained slack by sign-off.
``scripts/check_margins.tcl`` holds them (ps, registers / inputs / outputs),
and each stage's setup repair aims at one target (``setup_targets``): in the
partition, the register paths' margin at placement and at the clock tree; at
the top, 120 ps at placement, at its input paths' margin, and 55 ps at the
clock tree; at both, the input paths' margin after routing (the plan, Cell
mix and stage margins). The partition's targets at placement and at the
clock tree (61 and 46 ps) are below the register margins that run 47
raised, and stay so until the next layout run.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``column_pair``
     - ``xbar_tile``
   * - Placement (``3_place``)
     - 65 / 52 / 34
     - 95 / 120 / 31
   * - Clock tree (``4_cts``)
     - 72 / 11 / 14
     - 44 / 55 / -17
   * - Routing, after the routed repairs (``7_eco``)
     - -8 / 6 / -15
     - -4 / 18 / -49

Both levels of run 47 meet all nine classes. The partition's flow times its ``col_credit`` inputs with a
budget of 500 ps instead of the SDC's 400 ps (``flow_input_budgets``),
because the top delivers them about 67 ps later against the partition's
clock than the partition's budget says, and its row bus and configuration
inputs with 20 ps more than the SDC, because the flow, with both corners
loaded, reads them about 20 ps better than sign-off's slow corner does. A flow that reuses the partition's
views in another top should keep that budget or measure its own.

Typical-only memory views
-------------------------

The kit's memories (``fakeram7_64x256`` in the partitions and
``fakeregfile_128x64`` in the row buffers) have a typical Liberty view only
(0.7 V, 25 C), which every corner reads. Sign-off times their arcs with an
extra derate of 10% either way. These figures rest on those views and are
estimates: the slack of every path into or out of a memory (among them the
row buffer reads and the partition's crosspoint reads), the clock insertion
at the memories, the power at the workload, of which about 88% is the
memories' own, and the static drop computed from it. The memories have no layout in the kit, so
their GDS cells are empty and sign-off's DRC and LVS take them as their LEF
pins.

Known limits
------------

* Both levels pass the sign-off command (run 47, ``--release`` at both), but
  the design is not signed off against every target: the project's own RC
  fit of the 200 worst top nets misses (21 beyond 10%), in
  ``signoff/pending``.
* The scan chains are ordered along the clock tree after placement; take
  their order from ``reports/scan_order.rpt`` or the netlist.
* With ``XP_CREDIT_LIMIT`` below 9, a single row streaming to a single column
  can't reach full rate.
* A bad column credit is detected only when its column has no flit in flight.
