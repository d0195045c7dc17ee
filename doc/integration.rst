Giresun-SJU integration notes
=============================

The Giresun-SJU join unit is a hard block for the chip's sparse matrix-multiply
accelerator, and the chip carries four of them. Each block takes row jobs as stream
descriptors, fetches the streams from the fiber cache through eight request lanes,
merges and folds every row in one of its 12 tiles (four columns of three), and sends the
folded rows to the writer on eight output lanes. This page lists what you must provide
and respect when you place the block in the chip. The ports and formats are specified in
"Giresun-SJU interface", and the design in "Giresun-SJU design plan".

Hand-off views
--------------

The block is delivered as two hardened levels, the merge tile ``sju_tile`` and the block
top ``sju_top``, which contains the tiles as macros. ``make handoff-top`` collects the
block's views in build/handoff/sju_top, and ``make handoff-tile`` collects the tile's in
build/handoff/sju_tile, each with their checksums in SHA256SUMS. The block's set also
holds the tile's, because the block's netlist and GDS contain its 12 ``sju_tile``
instances.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``sju_tile``
     - ``sju_top``
   * - GDS
     - ``sju_tile.gds``, merged from the routed layout
     - ``sju_top.gds``, merged from the ECO's layout, with the tiles' cells taken from
       the tile's own GDS
   * - LEF
     - ``sju_tile.lef``, an abstract with the pins and every occupied layer as an
       obstruction
     - ``sju_top.lef``, an abstract with the pins, the M9 supply straps and every
       occupied layer as an obstruction, the tiles' layers included
   * - Netlist
     - ``sju_tile.v``, the route stage's netlist
     - ``sju_top.v``, the ECO stage's netlist
   * - Parasitics (SPEF)
     - ``sju_tile.spef``, extracted from the routed layout
     - ``sju_top.spef``, extracted from the layout after the ECO
   * - Constraints (SDC)
     - ``sju_tile.sdc``, flow/sju_tile.sdc with its budget reference resolved on the
       routed layout
     - ``sju_top.sdc``, flow/sju_top.sdc with its budget references resolved on the
       layout after the ECO
   * - Liberty
     - ``sju_tile_ss.lib`` (0.63 V, 100 C), ``sju_tile_tt.lib`` (0.70 V, 25 C) and
       ``sju_tile_ff.lib`` (0.77 V, 0 C)
     - ``sju_top_ss.lib``, ``sju_top_tt.lib`` and ``sju_top_ff.lib``, at the same
       conditions

Each SDC holds both modes, and ``SIGNOFF_MODE`` selects ``func`` (the default) or
``shift``. The port budgets count from the clock at the register nearest the mean clock
arrival. The project's SDC files find that register as they are read, with a procedure
of the sign-off environment (``at_mean_arrival``), so the hand-off copies carry the
register that it picks on the final layout instead, in a table by mode, corner and
clock. Set ``SDC_CORNER`` to ``ss``, ``tt`` or ``ff``, the corner whose libraries you
load (``ss`` if it is unset). ``make handoff-tile`` and ``make handoff-top`` write
these copies and read each one back at SS in ``func`` and at FF in ``shift``, where it
must give the same worst setup and hold slack as the project's SDC. Both netlists are written after fill, with the scan chains stitched, so they
also hold the fill, decap and tap cells (``FILLER``, ``DECAP`` and ``TAPCELL`` masters).
These cells have no simulation model, so leave them out of a netlist that you simulate,
as the project's gate-level checks do.

Each Liberty view of the tile is written in a session of its own, with only that
corner's libraries loaded, from the routed tile and its extracted SPEF. The SDC is read
without driving cells, because a model would count the driver of the clock port into
every arc of the clock pin. The views carry the tile's clock insertion delay as
``max_clock_tree_path`` on ``clk``, which is 168.6 ps at SS, 126.2 ps at TT and 102.9 ps
at FF at the smallest input slew. A tool that builds a clock tree around the tile reads
it from there, as the block's own tree does.

The block's Liberty views are written in the same way, each in a session of its own from
the top after its ECO and its SPEF, in mode ``func`` with the block's clock tree
propagated and no driving cells. Each session loads the kit's libraries of its corner and
the tile's view of the same corner alone, because with several corners loaded the fast
view would take the slow clock-to-output and hide hold misses in the chip. Both clocks,
``clk`` and ``ring_clk``, are clock pins of every view. ``scan_en`` and ``test_mode`` have
no arcs, since mode ``func`` holds them at 0. The views of the final top (the ECO layout
of the flow run of commit 281e543, written by ``make views-top``) give these clock
figures at the smallest input slew:

.. list-table::
   :header-rows: 1

   * - View
     - ``clk`` insertion (``max_clock_tree_path``)
     - ``clk`` minimum period
     - ``ring_clk`` insertion
   * - ``sju_top_ss.lib``
     - 421.0 ps
     - 666.5 ps
     - 126.2 ps
   * - ``sju_top_tt.lib``
     - 323.5 ps
     - 485.2 ps
     - 95.2 ps
   * - ``sju_top_ff.lib``
     - 269.3 ps
     - 391.0 ps
     - 77.9 ps

The views hold delays without the SDC's 5% early and late derates, like the kit's cells,
so you must apply the chip's derates to them. ``out_valid[0]`` leaves 565.1 ps after
``clk`` in the SS view, and the block's own timing on the same layout gives 569.2 ps
without the derates and 597.7 ps with them.

A Liberty cell carries no path exceptions, and the views time ``rst_n`` and
``ring_rst_n`` as data inputs, with setup and hold checks at both clocks.
flow/sju_top.sdc bounds these paths to four core periods instead and checks no hold into
the other clock, and the chip's paths into the two reset ports must be timed in the same
way.

The tile's views must agree with flat timing of the block within 10 ps of slack at every
tile pin, setup at SS and hold at FF, so that you can time the block with the views in
place of the tile netlists. ``make flat-timing`` times the block at each corner once with
the views and once with the tiles' routed netlists and SPEF, in mode ``func``, and
compares the worst slack through every tile pin. On the top after its ECO in the flow run
of commit 281e543 (``make signoff-checks``) no pin differed by more than 10 ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Pins compared
     - Without a path in both runs
     - Worst difference
     - At
   * - Setup at SS
     - 17,260
     - 3,764
     - -9.24 ps
     - ``g_column[0].g_tile[1].u_tile/n_credit_tile[3]``
   * - Hold at FF
     - 17,372
     - 3,652
     - -7.85 ps
     - ``g_column[3].g_tile[0].u_tile/n_tile_id[1]``

The SS figure leaves less than 1 ps to the limit. Each run reads the parasitics before
the constraints, as sign-off does, because the SDC takes the budgets' reference register
from the clock arrivals as it is read. The worst setup slack over the whole block at SS
is then +3.5 ps in both runs. Read before the parasitics, the SDC picked a register from
arrivals without wire delays, and on the layout of b6ce145 the runs read -4.7 ps. The
flow's ECO reads the wires first as well since commit 281e543, and its gate reads
+2.8 ps, where sign-off reads +5.0 ps (runs/sju_top_closure.rst, section "Constraints read
after the wires").
The pins without a path include ``s_scan_en`` and ``s_test_mode``, which case analysis
holds in mode ``func``.

Clocks
------

The block has two clocks, and they are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Pin
   * - ``clk``
     - 680 ps (1.47 GHz)
     - 10 ns
     - south edge, centre
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - west edge

The insertion delay from the ``clk`` pin to the block's registers is at most 650 ps at
SS, with at most 120 ps of skew. On the final layout of the flow run of commit 281e543,
the block's registers, the tiles' included, are reached 390.6 to 453.1 ps after the
``clk`` pin at SS (62.5 ps of skew) and 249.6 to 287.2 ps after it at FF (37.6 ps), by
the project's own clock check (``check-clocks-top``). The port budgets are counted from
the clock at the port registers, taken as the arrival at the register nearest the mean
arrival of the top's own registers. Your clock tree must therefore balance the block's
insertion against the logic on the other side of each port. The budgets are in
"Giresun-SJU design plan", section "Budgets".

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring, and each can be used
alone. Hold each reset low for at least its minimum length in "Giresun-SJU interface",
section "Resets", and keep both clocks running during every reset. The reset
synchronizers sample the reset on the clock, so a reset shorter than its minimum can be
missed in part of the block. After a core reset the block takes no descriptor until the
control registers have reached the core again, and ``job_ready`` shows this.

Crossbar rules
--------------

The block's fetch lanes and response lanes go to the fiber-cache crossbar. Because the
response lanes have no ready, the block relies on these rules, which
"Giresun-SJU interface", section "Response" states in full.

* Every response returns on the lane of its request. Each lane is bound to one column
  of tiles, and a response on another lane is dropped and counted in ``DROP_LANE``.
* Every request gets exactly one response.
* ``fetch_ready`` must not wait for ``fetch_valid``. While a lane's ``fetch_ready`` is low,
  the tiles of that lane keep their refill choices back, so a crossbar that raised
  ``fetch_ready`` only for a waiting request could hold the lane for ever. Tile ``(c, k)``
  stops sending choices ``k + 2`` cycles after ``fetch_ready`` falls, and the requests it
  sent before then leave first when the lane resumes.
* A response arrives at most 64 ``clk`` cycles after its request is taken. This is an
  integration limit. The core reset's minimum length rests on it, so a crossbar that can
  take longer needs a longer core reset.
* The stated rate of two elements per tile and cycle holds for a response time of
  ``L`` = 4 cycles. Longer response times lower it. In simulation the block's mean is
  1.995 at ``L`` = 4, 1.915 at ``L`` = 8 and 1.575 at ``L`` = 12 (scratch runs of commit
  9d71b7a, not sign-off results), and "Giresun-SJU design plan", section "Throughput"
  gives the figure of each tile position.

Job port
--------

The job port takes one descriptor a cycle. Twelve tiles at full rate take six chunks a
cycle, and a job of four streams takes four descriptors, so the block sustains 24
elements a cycle only while streams average at least six chunks (24 elements). With
shorter rows, the job port sets the rate. Rows with fewer than four streams also run
slower in their tile, because each stream must then deliver more chunks per fetch round
trip.

Output lanes
------------

Tile ``(c, k)`` writes its rows on output lane ``2c + (k mod 2)``. Lane ``2c`` carries
tiles 0 and 2 of column ``c``, and lane ``2c + 1`` carries tile 1 alone, so its
``source`` bit is always 0. The words of the two tiles of lane ``2c`` can interleave. The
words of one row always come in order on one lane, and the ``source`` bit (``k div 2`` of
the tile) tells you which tile wrote a word. Two passes of one output row can run on
tiles 0 and 2 of one column at the same time, with the same ``row``. The writer must
therefore keep one row in progress for each lane and ``source``, not for each lane.
Lane ``2c`` must move a word every cycle while ``out_ready`` is high to reach the full
rate, because it carries the output of two tiles.

Register ring
-------------

The block is one node of the chip's 16-bit register ring, on ``ring_clk``. A frame is
two words, a header and a data word. The header's ``hop`` field counts the nodes to pass
before the addressed one, so you address this block with ``hop`` equal to the
number of nodes between the ring master and the block. The node passes every word on one ``ring_clk`` cycle
later. The node counts words from its reset, so the first valid word after a ring reset
must be a header. Reset the ring master and the nodes together, or start the master
only after every node is out of reset. The frame and register formats are in
"Giresun-SJU interface", section "Register ring".

Scan
----

The block has 17 scan chains. Chains 0 to 15 run on ``clk`` (four through each column of
tiles) and chain 16 on ``ring_clk``. Shift runs at 100 MHz on both clocks with
``scan_en`` at 1. ``test_mode`` at 1 bypasses the reset synchronizers, so that both resets
act directly from their pins in test. ``scan_en`` and ``test_mode`` must be 0 in
functional operation. The scan ports have 40% of the shift period as their budget. The
longest chain on ``clk`` holds 7,356 flops in the stitch of the flow run of commit
281e543, so one load takes about 74 us ("Giresun-SJU design plan", section "Scan").

Floorplan
---------

The block outline is a rectangle of 401.328 x 288.36 um (1.39:1), wider than tall, with
a die area of 115,726.9 um2. It holds 12 tiles of 90.288 x 78.30 um, each with a die
area of 7,069.6 um2 (floorplan logs of the flow run of commit c063c9c). The outline is
fixed at RTL freeze.

A 40 x 30 um keep-out at the northeast corner (x = 361.328 to 401.328 um and y = 258.36
to 288.36 um) is reserved for the die's thermal sensor and process monitor. The block
places no cells in it and routes no signals through it, and only its M8 and M9 power
mesh crosses it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - Response, fetch and output lanes ``2c`` and ``2c + 1`` and scan chains ``4c`` to
       ``4c + 3`` under column ``c``, and the job port, ``clk``, ``rst_n``, ``scan_en``
       and ``test_mode`` at the centre
   * - West
     - Ring ports, ``ring_clk``, ``ring_rst_n`` and scan chain 16
   * - North, east
     - None

The block routes signals on M1 to M7 over its whole area, and its power mesh on M8 and
M9 covers the whole area too. Chip routing can reach the block only at its pins.

Power
-----

The block has one supply pair, VDD and VSS, and its sign-off corner is SS at 0.63 V.
Its supply pins are the M9 straps of its mesh, 2.0 um wide, with a VDD and a VSS strap
every 10.8 um over the whole block, keep-out included. The static IR drop limit of 3% a
rail is measured from the bumps and split as 2% at the top and 1% in the tiles.

The block's drop is analysed with microbumps on the grid below, and its power grid was
sized for it. Land the chip's bumps over the block on this grid, or give the block owner
the chip's bump map over the block so that the drop is analysed again with it
(``scripts/power_sources.py`` writes the feed points). Each rail's bumps lie on a 43.2 um
square grid, offset from the other rail's by half a pitch in both directions, so the
nearest VDD and VSS bumps are 30.5 um apart. Each bump is a 16 um pad that feeds the M9
strap of its net nearest its grid point, at three points 6 um apart under the pad.

.. list-table:: Bumps of the drop analysis (``flow/sju_top_power.toml``), in block coordinates
   :header-rows: 1

   * - Rail
     - Bumps
     - x of the fed strap (um)
     - y of the centre (um)
   * - VDD
     - 70
     - 9.68 + 43.2 i, i = 0 to 9
     - 10.8 + 43.2 j, j = 0 to 6
   * - VSS
     - 54
     - 27.68 + 43.2 i, i = 0 to 8
     - 32.4 + 43.2 j, j = 0 to 5

The drop is analysed at the sign-off power of the sustained workload (the activity of
``test=sustained``). In the whole sign-off run of the first routed top the block drew
0.27 W (2.35 W/mm2 over the die), about 19 mW of it in each tile. That top, before its
mesh was widened and the straps over the tiles were added, dropped 2.11% on VDD and
2.74% on VSS against its 2% (runs/sju_top_route.rst). With the wider mesh and 0.12 um M5
straps in the strip, the whole sign-off run of the top built by the flow of commit
c063c9c dropped 1.80% on VDD and 2.03% on VSS. A trial with the strip's straps at
0.312 um, as they are now, dropped 1.31% and 1.60% (runs/signoff_excerpts.rst). A trial
run of the tile on the present feed gave 0.77% against its 1%. The final figures of both
levels come from their whole sign-off runs and are in runs/signoff_excerpts.rst.
