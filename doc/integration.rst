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
top ``sju_top``, which contains the tiles as macros.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - View
     - Levels
     - Notes
   * - GDS
     - tile, block
     - The block's GDS contains the tiles' layout.
   * - LEF
     - tile, block
     - Pins, obstructions and the keep-out.
   * - Netlist
     - tile, block
     - Verilog, after routing, scan chains stitched.
   * - Parasitics (SPEF)
     - tile, block
     - Extracted from the routed layout.
   * - Constraints (SDC)
     - tile, block
     - One set for each mode, ``func`` and ``shift``.
   * - Liberty
     - tile
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), from the signed-off tile.

The tile models must agree with flat timing of the block within 10 ps of slack at every
tile port, at SS and FF, so that you can time the block with the tile models in place of
the tile netlists. This agreement is a sign-off target and has not been measured yet.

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
SS, with at most 120 ps of skew. These are targets of the block's clock tree, which has
not been built yet. The port budgets are counted from the clock at the port registers,
so your clock tree must balance the block's insertion against the logic on the other
side of each port. The budgets are in "Giresun-SJU design plan", section "Budgets".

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
longest chain on ``clk`` holds about 7,400 flops in the present stitch, so one load takes
about 74 us ("Giresun-SJU design plan", section "Scan").

Floorplan
---------

The block outline is a rectangle of 401.328 x 288.36 um (1.39:1), wider than tall, with
a die area of 115,726.9 um2. It holds 12 tiles of 90.288 x 78.30 um, each with a die
area of 7,069.6 um2 (floorplan logs of the current flow run on main). The outline is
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

The block routes signals on M1 to M7 and its power on M8 and M9, over its whole area.
Chip routing can reach the block only at its pins.

Power
-----

The block has one supply pair, VDD and VSS, and its sign-off corner is SS at 0.63 V.
Its mesh on M8 and M9 connects to the chip's bumps over the block. The static IR drop
limit of 3% a rail is measured from the bumps and split as 2% at the top and 1% in the
tiles. The block's figure rests on the power of the sustained workload and on the feed
points of its analysis, so give the block owner the chip's bump map over the block, and
the figure is redone with it. Until then the feed points are spread evenly over the
mesh. The analysis has not been run yet.
