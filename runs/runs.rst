Runs
====

Every layout run that reached or was stopped at a stage is listed here, newest
last. Slacks are in ps, setup at SS and hold at FF; WNS is the worst setup
slack, given with its sign. Overflow counts gcells over the global router's
adjusted capacity, and the area is the cell area without fill and taps. A run
whose commit is marked with a plus was made on that commit with the settings
in its record, before they were committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area (um2)
   * - Placement
     - c69da33
     - ``sju_tile``
     - placement
     - +28.5
     - 0
     -
     -
     -
     - 4,468.2
   * - Placement
     - c69da33
     - ``sju_top``
     - placement
     - +43.4
     - 0
     -
     -
     -
     - 9,105.9
   * - Tree, RVT buffers
     - 4990b04+
     - ``sju_tile``
     - clock tree
     - +1.8
     - 0
     - +4.0
     -
     -
     - 4,886.2
   * - Tree, LVT buffers
     - 4990b04+
     - ``sju_tile``
     - clock tree
     - +2.0
     - 0
     - +9.4
     -
     -
     - 4,958.5
   * - Route, M2 0.5 M3 0.4 M4 0.3 M5 0.3
     - 4990b04+
     - ``sju_tile``
     - global route, stopped
     - +1.8
     - 0
     - +9.2
     - 256
     -
     - 4,991.1
   * - Route, M2 0.3 M3 0.25 M4 0.25 M5 0.25
     - 4990b04+
     - ``sju_tile``
     - global route, stopped
     - +3.1
     - 0
     - +10.0
     - 4
     -
     - 4,989.9
   * - Route, M4 0.2, 100 rounds
     - 4990b04+
     - ``sju_tile``
     - global route, stopped
     - +2.5
     - 0
     -
     - 4
     -
     -
   * - Route, M2 0.25 M4 0.15
     - 4990b04+
     - ``sju_tile``
     - detailed route, fill stopped
     - +2.7
     - 0
     - +8.5
     - 0
     - 0
     - 4,993.7
   * - Route, fill of every Vt
     - 9531199
     - ``sju_tile``
     - detailed route, fill, GDS
     - +7.2
     - 0
     - +7.9
     - 0
     - 0
     - 4,993.7

   * - Port buffers, M4 0.15 M5 0.25
     - 8b41c36+
     - ``sju_tile``
     - global route, stopped
     - +3.4
     - 0
     -
     - 11
     -
     -
   * - Port buffers, M4 0.1 M5 0.2
     - 8b41c36+
     - ``sju_tile``
     - global route, stopped
     - -1.2
     - -1.2
     - +3.9
     - 4
     -
     - 5,075.7

   * - Placement, write-back hold in the column base
     - eaf4735
     - ``sju_top``
     - placement
     - -28.9
     - -2,021.5
     -
     -
     -
     - 9,653.6
   * - Placement, refill block from a register
     - a10ff16
     - ``sju_top``
     - placement
     - +24.8
     - 0
     -
     -
     -
     - 9,118.4
   * - Placement, reset mux, earlier tile abstract
     - 18c2b0b
     - ``sju_top``
     - placement
     - +16.2
     - 0
     -
     -
     -
     - 9,160.9

   * - Outline 90.288 x 78.30, no port buffers
     - fae2179
     - ``sju_tile``
     - global route, stopped
     - -0.6
     - -0.6
     - +7.4
     - 1
     -
     - 4,935.0
   * - Port buffers at the pins, every port net kept
     - fae2179+
     - ``sju_tile``
     - detailed route
     - +12.2
     - 0
     - +1.4
     - 0
     - 0
     - 4,993.5
   * - Port buffers, buffered port nets kept
     - fae2179+
     - ``sju_tile``
     - global route, stopped
     - +2.9
     - 0
     - +5.8
     - 2
     -
     - 4,993.6
   * - Port buffers, routability-driven placement
     - fae2179+
     - ``sju_tile``
     - global route, stopped
     - +0.2
     - 0
     - +3.9
     - 10
     -
     - 5,009.5
   * - Port buffers, result insertion padded 2 sites
     - fae2179+
     - ``sju_tile``
     - global route, stopped on the first route's markers
     - +4.2
     - 0
     - +7.9
     - 0
     -
     - 4,973.9
   * - The same, full route counted alone
     - fae2179+
     - ``sju_tile``
     - detailed route, slew failed at sign-off
     - +6.6
     - 0
     - +9.0
     - 0
     - 0
     - 4,973.9
   * - Padded 2 sites, slew repair before routing
     - fae2179+
     - ``sju_tile``
     - global route, stopped
     - +5.0
     - 0
     - +8.6
     - 1
     -
     - 4,978.2
   * - Padded 3 sites, slew repair at 10% margin
     - fae2179+
     - ``sju_tile``
     - global route, stopped
     - +1.2
     - 0
     - +6.8
     - 3
     -
     - 4,932.8
   * - Padded 2 sites, faster drivers after extraction
     - 63137eb
     - ``sju_tile``
     - detailed route, fill, GDS
     - +6.6
     - 0
     - +9.0
     - 0
     - 0
     - 4,973.9

   * - Outline 90.288 x 78.30, M4 0.10
     - fae2179+
     - ``sju_tile``
     - global route, stopped
     - +0.2
     - 0
     -
     - 3
     -
     -
   * - Outline 90.288, placement density 0.65
     - fae2179+
     - ``sju_tile``
     - global route, stopped
     - +1.1
     - 0
     -
     - 8
     -
     -
   * - Outline 90.288, routability-driven placement
     - fae2179+
     - ``sju_tile``
     - global route, stopped
     - -1.0
     - 0
     -
     - 4
     -
     -
   * - Density 0.65, M2 0.20 M4 0.10, detail at 2 edges over
     - fae2179+
     - ``sju_tile``
     - detailed route
     - +5.3
     - 0
     - +8.0
     - 2
     - 0
     - 4,934.2
   * - Tile of 63137eb with the reset mux RTL
     - e64ec4a
     - ``sju_tile``
     - detailed route, fill, GDS, views
     - +6.6
     - 0
     - +9.0
     - 0
     - 0
     - 4,973.9
   * - Top, first tree, hold to 10 ps
     - 4f03098+
     - ``sju_top``
     - clock tree; route stopped on overlapping pins
     - -27.5 before repair
     -
     - -43.9
     -
     -
     -
   * - Top, tile pins evened, hold to 10 ps
     - 4f03098+
     - ``sju_top``
     - global route, stopped
     - -5.5
     -
     - -9.6
     - 172
     -
     -
   * - Top, hold to 0 ps, M6 M7 0.10
     - 4f03098+
     - ``sju_top``
     - global route, stopped
     - +0.9
     -
     - -2.6
     - 32
     -
     -
   * - Top, detail at up to 40 edges over
     - d4229f3
     - ``sju_top``
     - detailed route, fill, GDS, whole sign-off
     - +5.8
     - 0
     - -1.1
     - 32
     - 8 (supply stacks)
     - 11,356
   * - Top, port buffers at placement
     - c063c9c+
     - ``sju_top``
     - global route, stopped
     - -7.3
     -
     -
     - 77
     -
     -
   * - Top, port buffers after hold repair
     - c063c9c+
     - ``sju_top``
     - global route, stopped
     - -102.7
     -
     -
     - 56
     -
     -
   * - Top, repaired again after port buffers
     - c063c9c
     - ``sju_top``
     - detailed route
     - -2.1
     - -2.1
     - +0.5
     - 26
     - 0
     -
   * - Top, ECO on the routed database
     - c063c9c
     - ``sju_top``
     - ECO, fill, GDS
     - +3.6
     - 0
     - +2.1
     -
     - 0
     - 11,087
   * - Top, 0.312 um strip straps, 8-row stacks, router from M2
     - 37315f5
     - ``sju_top``
     - ECO, fill, GDS, whole sign-off
     - +7.2
     - 0
     - +3.7
     - 45
     - 0
     - 11,375
   * - Top, split cuts on V6 and V7, HBxp67 hold cells
     - 38df4c4+
     - ``sju_top``
     - detailed route, stopped
     - not read
     -
     - +4.0
     - 40
     - 16,732 (V7 minimum cut)
     -
   * - Top, split cuts on V5 and V6, HBxp67 hold cells, tile pin steps
     - 38df4c4+
     - ``sju_top``
     - ECO, fill, GDS, sign-off ir
     - +0.5
     - 0
     - +2.1
     - 36
     - 0
     - 10,771
   * - Top, M8 at 10.8 um, HBxp67 hold cells, tile pin steps
     - e7e7372
     - ``sju_top``
     - ECO, fill, GDS, whole sign-off (ir failed)
     - +0.6
     - 0
     - +5.9
     - 24
     - 0
     - 10,436
   * - Top, split cuts on the tiles' stacks
     - d1a80f4+
     - ``sju_top``
     - ECO, fill, GDS
     - +5.0
     - 0
     - +5.5
     - 34
     - 0
     -
   * - Top, M6 feed rows at 13.05 um
     - 19ef2d8
     - ``sju_top``
     - ECO, fill, GDS, whole sign-off
     - +2.6
     - 0
     - +6.3
     - 21
     - 0
     - 10,566
   * - Top, repair kept off unread outputs
     - b6ce145
     - ``sju_top``
     - ECO, fill, GDS, whole sign-off
     - +0.7
     - 0
     - +6.7
     - 26
     - 0
     - 10,502
   * - Top, ECO reads the SDC after its wires
     - 281e543
     - ``sju_top``
     - ECO, fill, GDS, whole sign-off
     - +2.8
     - 0
     - +6.7
     - 26
     - 0
     - 10,490
   * - Tile, every stage reads the SDC after its wires
     - aaf5064+
     - ``sju_tile``
     - global route, stopped (overflow)
     - +5.6
     - 0
     - +6.8
     - 4
     -
     - 4,999.4
   * - Tile, up to 8 overflowing gcells before detailed routing
     - aaf5064
     - ``sju_tile``
     - route, views
     - +8.7
     - 0
     - +7.9
     - 4
     - 0
     - 4,999.4
   * - Top, every stage reads the SDC after its wires
     - aaf5064
     - ``sju_top``
     - ECO, sign-off slack check
     - +1.1
     - 0
     - +6.2
     - 23
     - 0
     - 10,551
   * - Top, tile views by the tables alone
     - c4cfa75
     - ``sju_top``
     - ECO, GDS, whole sign-off
     - +1.7
     - 0
     - +7.3
     - 16
     - 0
     - 10,505
   * - Tile routed from M2
     - 41e66a7
     - ``sju_tile``
     - route, views, GDS
     - +8.9
     - 0
     - +9.1
     - 4
     - 0
     - 4,999.4
   * - Top on the tile routed from M2
     - 41e66a7
     - ``sju_top``
     - ECO (route gate -8.0, strip 82.2%)
     - +0.7
     - 0
     - +1.6
     - 37
     - 0
     - not read
   * - Top, tiles one buffer later
     - 41e66a7+
     - ``sju_top``
     - ECO (route gate -10.7, strip 81.1%)
     - +0.7
     - 0
     - +6.1
     - 40
     - 0
     - not read
   * - Top, tiles two buffers later
     - 41e66a7+
     - ``sju_top``
     - ECO (route gate -16.1)
     - +0.3
     - 0
     - +4.9
     - 27
     - 0
     - not read
   * - Top, hold on the global routes keeps 15 ps of setup
     - 05625e8
     - ``sju_top``
     - ECO, sign-off slack check
     - +0.1
     - 0
     - +5.3
     - 36
     - 0
     - 10,520
   * - Release 1.0, from an empty build folder
     - ff2c461
     - ``sju_tile``
     - route, GDS, whole sign-off with ``--release``
     - +8.9
     - 0
     - +9.1
     - 4
     - 0
     - 4,999.4
   * - Release 1.0, from an empty build folder
     - ff2c461
     - ``sju_top``
     - ECO, GDS, whole sign-off with ``--release``, hand-off set
     - +0.1
     - 0
     - +5.3
     - 36
     - 0
     - 10,520

   * - Hold repaired to the margin alone
     - 05625e8+
     - ``sju_top``
     - ECO
     - +5.2
     - 0
     - +2.0
     - 41
     - 0
     - 10,008
   * - and the hold cells taken back at 2 ps
     - 05625e8+
     - ``sju_top``
     - ECO, GDS, sign-off slack
     - +5.2
     - 0
     - +2.0
     - 41
     - 0
     - 9,903
   * - ECO margins 10 ps (setup) and 7 ps (hold)
     - 05625e8+
     - ``sju_top``
     - ECO, GDS, sign-off slack
     - +12.1
     - 0
     - +7.0
     - 41
     - 0
     - 9,985
   * - the tiles clocked with the bases
     - 05625e8+
     - ``sju_top``
     - ECO
     - +10.3
     - 0
     - +7.0
     - 28
     - 0
     - 10,061
   * - ECO hold margin 8 ps
     - 05625e8+
     - ``sju_top``
     - ECO, gate on the open extractor's wires
     - +12.0
     - 0
     - +8.1
     - 41
     - 0
     - 10,016
   * - and the port clock branches matched
     - 3a0c0a7
     - ``sju_top``
     - ECO, GDS, sign-off slack, power and record
     - +10.4
     - 0
     - +8.0
     - 41
     - 0
     - 10,009
   * - Release 1.1, from an empty build folder
     - 0e25cba
     - ``sju_tile``
     - route, GDS, whole sign-off with ``--release``
     - +8.9
     - 0
     - +9.1
     - 4
     - 0
     - 4,999.4
   * - Release 1.1, from an empty build folder
     - 0e25cba
     - ``sju_top``
     - ECO, GDS, whole sign-off with ``--release``, hand-off set
     - +10.4
     - 0
     - +8.0
     - 41
     - 0
     - 10,009
   * - sju16: tile, first run
     - 1685550+
     - ``sju16_tile``
     - route, views, GDS, whole sign-off twice
     - +11.2
     - 0
     - +8.0
     - 1
     - 0
     - 5,021.7
   * - sju16: top, first run, one clock tree
     - 1685550+
     - ``sju16_top``
     - ECO (global route gate lowered for a trial)
     - -25.2
     - -276.9
     - -7.5
     - 43
     - 80
     - 13,378.6
   * - sju16: top, tile pins on their own tree, trial on the first run's placement
     - 1685550+
     - ``sju16_top``
     - route
     - +6.4
     - 0
     - -1.7
     - 14
     - 80
     - 13,560.9
   * - sju16: top, second run (the first pass of record)
     - 8080356
     - ``sju16_top``
     - ECO, GDS, whole sign-off
     - +9.2
     - 0
     - +7.4
     - 27
     - 0
     - 13,520.0
   * - sju16: top, trial with a lead of 132 ps at the registers' root
     - b09b6fa+
     - ``sju16_top``
     - global route (stopped at the route stage's gate)
     - -138.8
     - -18,463.4
     - -10.1
     - 27
     -
     - 13,434.4
   * - sju16: top, estimates from the extraction rules, lead 170 ps
     - f8d4544
     - ``sju16_top``
     - ECO, GDS, sign-off slack and electrical (its whole sign-off run was stopped
       before it finished)
     - +10.6
     - 0
     - +8.1
     - 23
     - 0
     - 13,109.4
   * - Release 1.2, from an empty build folder
     - 7344b57
     - ``sju_tile``
     - route, GDS, whole sign-off with ``--release``
     - +8.9
     - 0
     - +9.1
     - 4
     - 0
     - 4,999.4
   * - Release 1.2, from an empty build folder
     - 7344b57
     - ``sju_top``
     - ECO, GDS, whole sign-off with ``--release``, hand-off set
     - +10.4
     - 0
     - +8.0
     - 41
     - 0
     - 10,009
   * - Release 1.2, from an empty build folder
     - 7344b57
     - ``sju16_tile``
     - route, GDS, whole sign-off with ``--release``
     - +11.2
     - 0
     - +8.0
     - 1
     - 0
     - 5,021.7
   * - Release 1.2, from an empty build folder
     - 7344b57
     - ``sju16_top``
     - ECO, GDS, whole sign-off with ``--release``, hand-off set
     - +10.6
     - 0
     - +8.1
     - 23
     - 0
     - 13,109.4
   * - Status copy mend: tiles rebuilt, inputs as at release 1.2
     - fd45c8b
     - ``sju_tile``
     - route, GDS, whole sign-off
     - +8.9
     - 0
     - +9.1
     - 4
     - 0
     - 4,999.4
   * - Status copy mend: tiles rebuilt, inputs as at release 1.2
     - fd45c8b
     - ``sju16_tile``
     - route, GDS, whole sign-off
     - +11.2
     - 0
     - +8.0
     - 1
     - 0
     - 5,021.7
   * - Status copy mend: first run
     - b03ee2d
     - ``sju_top``
     - ECO, GDS, own checks (port groups failed)
     - +12.4
     - 0
     - +8.1
     - 17
     - 0
     - 9,966.2
   * - Status copy mend: first run
     - b03ee2d
     - ``sju16_top``
     - ECO, GDS
     - +10.4
     - 0
     - +8.0
     - 20
     - 0
     - 13,127.2
   * - Status copy mend: trial, scan heads' leaf buffers in the flavour step
     - b03ee2d+
     - ``sju_top``
     - ECO on the first run's route
     - +12.5
     - 0
     - +8.0
     - 17
     - 
     - 
   * - Status copy mend: trial, chains stitched from an ungated flop at placement
     - b03ee2d+
     - ``sju_top``
     - ECO
     - +8.0
     - 0
     - +6.3
     - 
     - 
     - 
   * - Status copy mend: trial, chains stitched from an ungated flop at placement
     - b03ee2d+
     - ``sju16_top``
     - ECO
     - +10.5
     - 0
     - +2.2
     - 
     - 
     - 
   * - Status copy mend: trial, chains rewired in the ECO from their first ungated flop
     - b03ee2d+
     - ``sju_top``
     - ECO on the first run's route
     - +12.4
     - 0
     - +8.0
     - 17
     - 
     - 
   * - Status copy mend: trial, chains rewired in the ECO from their first ungated flop
     - b03ee2d+
     - ``sju16_top``
     - ECO on the first run's route
     - +10.5
     - 0
     - +8.1
     - 20
     - 
     - 
   * - Status copy mend: chain heads near the mean
     - 2dc8758
     - ``sju_top``
     - ECO, GDS, own checks (port groups failed)
     - +12.5
     - 0
     - +8.0
     - 17
     - 0
     - 
   * - Status copy mend: chain heads near the mean
     - 2dc8758
     - ``sju16_top``
     - ECO, GDS, own checks
     - +10.4
     - 0
     - +8.0
     - 20
     - 0
     - 13,127.2
   * - Status copy mend: late port registers onto a nearby leaf
     - e883136
     - ``sju_top``
     - ECO, GDS, own checks, whole sign-off
     - +12.4
     - 0
     - +8.1
     - 17
     - 0
     - 9,966.4
   * - Status copy mend: late port registers onto a nearby leaf
     - e883136
     - ``sju16_top``
     - ECO, GDS, own checks, whole sign-off
     - +10.4
     - 0
     - +8.0
     - 20
     - 0
     - 13,127.2

The tile's runs are described in ``sju_tile_route.rst``, the top's clock tree,
routing and ECO in ``sju_top_route.rst``, its last five runs in
``sju_top_closure.rst``, and the placements in
``placement.rst``. The top's setup and hold are taken over every path group; its
area is the cell area without the tiles, fill and taps. The run of 281e543 reruns only
the ECO of b6ce145, so its overflow is that of b6ce145's global route. From aaf5064 on
every stage reads the SDC after its wires (``sju_top_closure.rst``, section "Every stage
reads the SDC after its wires"), the top's route stage leaves its last ps to the ECO,
and the areas are the stage reports' (cell area less the 12 tiles at the top). The placement of 18c2b0b was made for the crossings check
(``reset_crossing.rst``) against a tile abstract from before the outline of fae2179,
so its slack and area are not those of the current floorplan. The runs from "Hold
repaired to the margin alone" on are described in ``sju_top_hold_recovery.rst``; each
reruns the top from its clock tree on the build of release 1.0, and "the tiles clocked
with the bases" ran the whole flow in a build folder of its own.

The runs of the derivative ``sju16`` are described in ``sju16_first_pass.rst``, and the
run with estimates from the extraction rules in ``sju16_clock_relationship.rst``; it was
made in a build folder of its own from the top's placement of the first pass, and its
layout became the build's. Their
area at the top leaves out the 16 tiles. Its trial of separate clock trees was made
outside the build folder on the first run's placement and stopped after the route stage.
The second run was made before its settings were committed and was rebuilt byte for byte
by the test command's runs of 8080356 and 08428df.

The release 1.2 run (runs/release_1.2.rst) rebuilt all four levels from an empty build
folder: the released levels came out byte for byte as in release 1.1, and the derivative's
with the same stage figures as the run of f8d4544.

The runs of the status copy's mend (runs/ring_reset_status.rst) were made in one build
folder. The tiles' inputs are those of release 1.2, so their layouts were rebuilt to the
same figures. The tops were built from synthesis of the mended RTL; the trials marked
with a plus ran on the flow of b03ee2d with the change in their row, and each ECO trial
reran only the ECO on the first run's routed database, whose routed parasitics came out
byte for byte the same in every run that routed it again.

The release 1.3 run (runs/release_1.3.rst) rebuilt all four levels from an empty build
folder at 2d9a98a, whose flow is that of e883136: the tops' ECO stages read +12.4 and
+8.1 ps (``sju``) and +10.4 and +8.0 ps (``sju16``), as in the last row above.
