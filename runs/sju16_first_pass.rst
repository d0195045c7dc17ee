First pass of the derivative sju16
==================================

The derivative was taken once through the whole flow at both levels, from synthesis at
four tiles a column to GDS, and through a whole sign-off run of each level. The flow ran
at the released thread counts (four for the tile, eight for the top). Two top runs were
made: the first with the released settings on the derivative's outlines, and the second
with the three changes that the first one's results called for. The second is the
layout of record. A fresh clone of commit 8080356 rebuilt it byte for byte
(``sju16_tile`` synthesis and routed DEF, ``sju16_top`` synthesis, placed, routed and
ECO DEFs).

Floorplan and placement
-----------------------

The four-tile synthesis gives 52,394 cells at the top, the 16 tile instances among them,
with 22,991 registers and 9,631.6 um2 of cells. The floorplan stage sizes the strip from
11,306.2 um2 of top cells with scan flops in place:

.. code-block:: text

   floorplan: 52378 top cells with 22971 scan flops, 11306.2 um2 (4125.8 um2 in columns 2 and 3); strip 45.90 um under columns 0 to 2 (45.74 for all, 41.31 for the east half), 20.90 um under column 3
   floorplan: 4 tiles a column of 105.408 x 67.500 um, outline 461.808 x 329.400 um (1.40:1)
   floorplan: column 3 at x = 351.216 um, tiles from y = 20.900 to 290.900 um
   floorplan: keep-out at 421.808 299.400 461.808 329.400 um

.. image:: sju16_top_place.png
   :width: 480
   :alt: Placed sju16_top: four columns of four abutted tiles, column 3 lowered under the keep-out, the strip below

The placed top holds 71,333 cells with +34.7 ps of setup at SS on estimated wires, and the
floorplan check finds the strip 66.5% full (55% to 80% allowed) and every other rule met.
The placement's congestion estimate finds the design routable; its tightest spot asks for
97% of what detailed routing fills with ease, at (297.5, 16.0) um in column 2's strip
next to column 3's fetch state, and no gcell over 100%. The global route of the second run
left 27 gcell edges over capacity (43 in the first run), all in the strip between y = 0
and 20 um and spread from x = 140 to 420 um, and detailed routing cleared them. The tile placed at 64.4% of its free core, its pins one in 5.7 free tracks on M3 and
one in 4.3 on M5.

First run: one tree for the registers and the tile pins
-------------------------------------------------------

With the released settings the top's clock tree was 22 levels deep (13 in the released
block), and the registers lay 484 to 681 ps from the clock pin. The tree reached the
tiles' pins through its top levels, which run up the middle of the die and back, and
every register behind a chain of padding buffers of up to ten cells placed together. The
response inputs, whose budgets count from the register at the mean arrival, then read a
reference 88 ps later than their port registers once the 5% derates were applied, and the
hold cells on their paths at FF took more of the rest:

.. code-block:: text

   -73.0 rsp_data[802] -> g_column[1].u_base.g_lane[1].u_response_intake.chunk_valid
                      688.0  688.0   clock network delay (propagated)    (reference, late)
                      600.1 1280.1   clock network delay (propagated)    (capture, early)

The route stage stopped at its own gate (global route setup -73.0 ps against a floor of
-10 ps); with the floor lowered for a trial, the detailed route left -70.7 ps of setup and
80 cut spacing faults on V7, and the ECO reached -25.2 ps on the router's wires. The V7
faults all lay on VDD along column 3's bottom edge (y = 19.6 to 20.1 um, at x = 356.8,
378.4, 400.0, 421.6 and 443.2 um). There an M8 strap crossed the edge of the tiles' grid
region, and the strip's clipped stack (``via7_8_312_876``) and the tiles' feed via
(``via7_8_544_2000``) landed on the same strap. The tile's first whole sign-off run,
fed at the rows of this run's floorplan, failed one item:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1695 s
           fail drop/VSS: 1.0013 % (at most 1), 7.01 mV at clkbuf_1_0__f__08164_ (38.394, 5.67)
           note: static, with ideal supplies: VDD at the 150 points of power.sources; VSS at the 125 points of power.sources

At the released pitch of 13.05 um only five VSS feed rows fit on the 67.5 um tile.

Second run
----------

Three changes went into the derivative's settings, each for the cause above:

- The tile pins get a clock tree of their own (``tile_clock_trees`` separate). A trial on
  the first run's placement gave the registers 295 to 314 ps alone and took the route
  stage from -70.7 to +6.4 ps of setup.
- The mesh moves 1.48 um down (``mesh_offset`` 3.52 um), which puts every column edge
  at least 0.5 um clear of an M8 strap.
- The feed rows over the tiles stand 11.25 um apart, six to a tile.

.. list-table:: The top by stage (stage summaries; setup at SS, hold at FF, in ps, on the router's wires)
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Placement, setup
     - +33.6
     - +34.7
   * - Clock tree, registers from the clock pin
     - 484 to 681 ps, 22 levels
     - 274 to 298 ps before 11 buffers at the root
   * - Clock tree, setup / hold after repair
     - -38.3 / +0.8
     - +3.3 / +2.3
   * - Global route, setup before repair
     - -45.0
     - -14.5
   * - Detailed route, setup / hold
     - -70.7 / -10.5
     - +7.0 / -4.6
   * - Router DRC
     - 80 (V7 cut spacing)
     - 0
   * - ECO, setup / hold
     - -25.2 / -7.5
     - +9.2 / +7.4

The ECO of the second run removed 878 hold cells, downsized 2,352 and added 2,506 in its
repair, and stepped three tile pin drivers to leave 11.1 ps between neighbours. Its gate,
which reads the open extractor's wires as sign-off does, reads +11.5 ps of setup at SS and
+5.3 ps of hold at FF, with every other item met.

.. image:: sju16_top_route.png
   :width: 480
   :alt: Routed sju16_top; the tile pins' own clock tree reaches each tile's centre from the channels

The tile's layout is the same in both runs (105.408 x 67.500 um, 27,424 cells, 71.4% of
its core, +11.2 ps of setup and +8.0 ps of hold in its route stage), and only its feed
points change with the top's rows.

.. image:: sju16_tile_route.png
   :width: 320
   :alt: Routed sju16_tile

The project's own checks on the second run
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - ``check-clocks-tile``
     - 150 to 190 ps at SS, skew at most 60 ps
     - 170.2 to 183.2 ps, 13.0 ps (99.0 to 111.3 ps at FF)
   * - ``check-clocks-top``, block
     - insertion at most 650 ps, skew at most 120 ps
     - 549.4 ps and 49.9 ps at SS, 334.0 ps and 29.0 ps at FF
   * - ``check-clocks-top``, tile pins
     - every instance's insertion in the window, abutted pins within 20 ps
     - 16 pins at 329.4 to 352.1 ps at SS; neighbours within 11.7 ps at SS, 9.5 ps at FF
   * - ``check-clocks-top``, port registers
     - within 15 ps of the budgets' reference
     - furthest 11.9 ps at SS, 6.8 ps at FF
   * - ``check-cells-top``
     - SLVT at most 32%; strip 55% to 80%
     - SLVT 8.6%; strip 75.7%; 12,150 hold cells (880.2 um2); 13,520.0 um2 of cells
   * - ``check-cells-tile``
     - SLVT at most 32%
     - 11.4%
   * - Floorplan check, final layouts
     - every rule of the floorplan
     - 9 of 9 at each level; tile 71.9% of its free core (55% to 72%)
   * - ``flat-timing``, 16 tiles
     - within 10 ps at every tile pin
     - worst -1.40 ps (setup at SS), +3.98 ps (hold at FF), 0 pins over
   * - ``prove-tile``, ``prove-top``
     - netlist equal to the RTL
     - equivalent (``prove-top`` once the reference read the defines)
   * - ``scan-shift-*``, ``xcheck-*``
     - every chain shifts, no output unknown after reset
     - tile 8 of 8 and 12 of 12, top 17 of 17 and 18 of 18 (test command of 8080356)

The tiles now lie slightly ahead of the top's registers where the released block clocked
them about 40 ps behind: the padding at the root is judged on placement estimates, and
the tiles' registers (499.6 to 535 ps at SS) come before the top's (522.4 to 549.4 ps).
The latest tile pin, estimated at 363.6 ps before the two lag buffers, is 352.1 ps on
the final wires with them. The estimate takes every clock wire at M5's resistance (0.0193
per um in the platform's values), while the 84 nets of the tile pins' tree run on M6
(1,804 um) and M7 (1,026 um), whose resistance is about 0.6 times M5's. A trial that
judged the root's delay with the clock wires at M6 gave the same 363.6 ps and the same
11 buffers, and one with every wire at M6 gave 355.0 ps and 10 buffers, so the wire
values explain at most 9 ps of the 50 or so. The stage reports show where the tile pins
come earlier (latest tile pin after the lag buffers, and the latest register, at SS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile pins
     - Latest register
   * - Clock tree, placement estimate
     - 391.1 to 413.8 ps
     - 567.8 ps
   * - Global route
     - 362.0 to 381.9 ps
     - 577.9 ps
   * - Detailed route, extracted
     - 325.3 to 353.5 ps
     - 550.8 ps
   * - ECO, extracted
     - 331.5 to 353.0 ps
     - 550.7 ps

The tile pins' tree reads about 60 ps faster once routed than on the estimate, and the
register tree about 17 ps faster. Its nets are long and routed on M6 and M7 under the
tree builder's non-default rule, which the estimate does not model; which of these
makes the difference was not settled in this pass. Judging the root's delay again on
the global routes would follow the table. A trial on the second run's placement with the
lead cut from 175 to 132 ps (the table's difference of about 43 ps between the two trees)
put nine buffers at the root and stopped at the route stage's gate: -24.9 ps of setup on
the global routes before repair and -138.8 ps after it, on paths from column 0's fetch
state into its fetch port. It was not taken further.
The top holds 12,150 hold cells against the released block's 6,307. Followed through
chains of hold cells to the first other cell, 5,736 end at the output lanes' registers
(750 in the released block), 3,595 at the response intake (3,725), 840 in the fetch state
(1,176), 413 elsewhere in the bases, the job port and the ring (450), and 1,566 at logic
gates not traced further (206). The increase sits on the result buses from the tiles into
the output lanes, the paths that the released block's lag of the tiles behind the bases
was made for.

Whole sign-off runs
-------------------

Both levels of the second run were signed off whole, the tile first, without
``--release``, each with ``--record`` since runs/signoff.csv held no row for either:

.. code-block:: text

   signoff run signoff/sju16_tile.toml -j 4 --record --out build/signoff/sju16_tile
   signoff run signoff/sju16_top.toml -j 8 --record --out build/signoff/sju16_top

The tile's first whole run, on the feed points of the first run's floorplan, failed only
its drop (see above) and its record. With six feed rows of each rail it passes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1472 s
   drop/VDD 0.94286 % (at most 1), 6.6 mV at u_column_stop.g_result[1].data[78]$_DFF_P_ (37.665, 5.4)
   drop/VSS 0.96743 % (at most 1), 6.77 mV at clkbuf_1_0__f__08164_ (38.394, 5.67)
   SIGNOFF PASS sju16_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's run took 3,808 s, most of it in the DRC deck:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 422 s
   setup/func/SS 0.013418 ns (at least 0), out_ready[4] to g_column[2].u_base.g_lane[0].u_output_lane.u_pointers.q[2]$_SDFF_PP0_/D
   hold/func/FF 0.005244 ns (at least 0), g_column[2].g_tile[0].u_tile/s_result_data[140] to g_column[2].u_base.g_lane[0].u_output_lane.g_entry[2].u_entry.q[140]$_DFF
   PASS  ir           2 of 2 items passed, 1303 s
   drop/VDD 1.4797 % (at most 2), 10.4 mV at clkbuf_leaf_46_clk (286.47, 10.53)
   drop/VSS 1.4529 % (at most 2), 10.2 mV at clkbuf_leaf_45_clk (285.498, 10.26)
   power total 393.7 mW on the run test=sustained, mode func, corner TT
   mutants all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   goals block_elements_per_cycle 31.68 (at least 30.4)
   PASS  drc          3 of 3 items passed, 3808 s
   SIGNOFF PASS sju16_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Whole sign-off runs of the derivative's second run
   :header-rows: 1

   * - Figure
     - ``sju16_tile``
     - ``sju16_top``
   * - Verdict
     - ``SIGNOFF PASS``, 26 checks
     - ``SIGNOFF PASS``, 29 checks
   * - Setup at SS, hold at FF
     - +25.2 ps, +7.8 ps
     - +13.4 ps, +5.2 ps
   * - Static drop, VDD and VSS
     - 0.94%, 0.97% (at most 1%)
     - 1.48%, 1.45% (at most 2%)
   * - Power, sustained run at TT
     - 21.5 mW
     - 393.7 mW, each tile at 21.5 mW
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 26 of 30 (1 set aside), 18 of 20 (2 proved equivalent)
   * - Rate
     - 1.98 elements per tile and cycle
     - 31.68 elements per cycle for 16 tiles (at least 30.4)

No item failed, so signoff/pending lists nothing for the derivative. Neither run used
``--release``, and the derivative has no hand-off set yet. The top's survivors are 6, 20,
23 and 24 of the whole draw and 100 and 103 of the control draw (``mutants/mutants.csv``
of the run): a tile's north result valid stuck at 0 in its own-slot mux, one bit of a
compare-exchange's upper output, a clock gate's clock inverted, the unsolicited drop
counter's enable stuck at 1, a column stop's result insertion inverted, and a refill
queue's servable test stuck at 0. Each needs a better test, and none was written in
this pass.

The power of 393.7 mW is above the plan's estimate of 360 mW, because each tile counts
with its own run's 21.5 mW (the released tile's run gave 19.39 mW) and the top's own
cells draw about 50 mW.

Not done in this pass
---------------------

- The derivative's hand-off set with the names ``sju16_tile`` and ``sju16_top``, its
  read-back, and a ``--release`` run.
- Tests for the top's six survivors.
- The tiles lie ahead of the top's registers where the released block clocked them
  behind, because the root's delay is judged on estimates that read the tile pins' tree
  about 60 ps slower than routed; the 5,736 hold cells ahead of the output lanes (750 in
  the released block) follow from it.
- The tile's static drop on VSS is 0.97% against 1%, at its column stop band.
