Clock tree and routing of the merge tile
========================================

The tile was taken from its placed database through the clock tree, timing
repair on the built tree, global routing with repair, detailed routing on M1 to
M5, fill and a GDS, with ``make cts-tile route-tile gds-tile`` at four threads.
Both corners are loaded from the clock tree on: setup is repaired and judged at
SS, hold at FF with a margin of 10 ps. After the tree the SDC is read again with
``clock_tree_built`` set, so the port budgets count from the mean clock arrival.
The tree is built from LVT ``BUFx12`` cells with ``-max_skew 50`` and clock wires
estimated on M5. The detailed router is started only when the global route has
no overflow and setup is within 10 ps of met (``route_setup_floor``).

Each stage takes one to two minutes. The figures are from
``build/sju_tile/STAGE/STAGE_summary.rpt``, with the global route's in
``build/sju_tile/route/grt_summary.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Detailed route
   * - Worst setup slack at SS (ps)
     - +28.5
     - +2.0
     - +2.7
     - +7.2 (extracted)
   * - Setup TNS at SS (ps)
     - 0
     - 0
     - 0
     - 0
   * - Worst hold slack at FF (ps)
     - not timed
     - +9.4
     - +8.5
     - +7.9
   * - Insertion at SS from ``clk`` (ps)
     - ideal
     - 173.2 to 192.6
     - 175.7 to 196.9
     - 168.2 to 186.2
   * - Spread of register clock arrivals (ps)
     - ideal
     - 19.4
     - 21.2
     - 17.9
   * - Global route overflow (gcells)
     -
     -
     - 0
     - 0
   * - Router DRC violations
     -
     -
     -
     - 0
   * - Cells (fill and taps aside)
     - 22,788
     - 26,716
     - 27,071
     - 27,071
   * - Cell area (um2)
     - 4,468.2
     - 4,958.5
     - 4,993.7
     - 4,993.7
   * - Utilization of the core
     - 64.0%
     - 71.0%
     - 71.5%
     - 71.5%

The insertion is the timer's latest rising arrival at the register clock pins,
with the 5% derate. The tree builder's own figure, without derates, is 165.0 to
180.3 ps with 15.3 ps of skew (``CTS-0901`` in ``build/sju_tile/cts/log.txt``),
from 440 buffers. ``report_clock_skew`` gives 128.8 ps at SS, because it pairs
a register with an integrated clock gate that the tree reaches 103.5 ps before
its last register (``CTS-0927``), which is expected for a gate's clock pin.

The tree stage adds 440 clock buffers and 4,415 hold buffers, the latter for
4,277 endpoints that were short of the 10 ps hold margin at FF, while setup
repair removes 322 buffers and adds 206 (``RSZ`` lines of the stage's log).
Shift mode was timed once by hand on the routed database, in a session of its
own with both corners, and reads +7.9 ps of hold at FF.

What the runs decided
---------------------

The first tree, of RVT ``BUFx12``, came out at 197.0 to 219.6 ps, over the
150 to 190 ps that the top allows. LVT buffers of the same size brought it to
165.0 to 180.3 ps, and hold at FF rose from +4.0 to +9.4 ps for 72 um2 more cell
area.

The first global route, with half of M2 and 0.4 of M3 held back, overflowed by
325 tracks on 287 gcell edges, 196 of them on M3. With a quarter held back on every layer, as the kit does, the
overflow fell to 4 tracks, all horizontal in the north half. 0.15 on M4 and
0.25 on M2 removed the last of it, and the detailed router then closed in 8 s
with no violation left, from 3,401 after its first pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - Tree, RVT buffers
     - first run
     - insertion 197 to 220 ps, hold +4.0 ps at FF
   * - Tree, LVT buffers
     - ``clock_buffers``
     - insertion 165 to 180 ps, hold +9.4 ps at FF
   * - Global route, M2 0.5, M3 0.4, M4 0.3, M5 0.3
     - first run
     - 325 tracks over on 287 edges, stopped before detailed routing
   * - Global route, 0.3, 0.25, 0.25, 0.25
     - adjustments
     - 4 gcells over, stopped; the count came from the first route, because
       the incremental route after repair keeps its markers (``GRT-1279``),
       so the stage now routes again in full for the count
   * - Global route, 0.3, 0.25, 0.2, 0.25, 100 rounds
     - adjustments, rounds
     - 4 tracks over, stopped
   * - Global route, 0.25, 0.25, 0.15, 0.25
     - adjustments
     - no overflow; detailed route clean, then fill stopped (``DPL-0050``, no
       filler for the SLVT rows)
   * - The same, fill cells of every Vt
     - ``fill_cells``
     - routed, filled, +7.2 ps setup, +7.9 ps hold, 0 DRC

Reports
-------

The worst paths at SS and FF are in ``STAGE_paths.rpt`` and ``STAGE_hold.rpt``,
the clock in ``STAGE_latency.rpt`` and ``STAGE_skew.rpt``, the global route's
congestion in ``grt_congestion.rpt`` and the router's violations in
``route_drc.rpt``. The stage gate (``make gate-route-tile``) passes in both
modes on the routed database, with +9.4 ps of setup at SS in mode func when SS
alone is loaded. The picture is ``runs/sju_tile_route.png``.

Sign-off on the routed tile
---------------------------

``signoff run`` with ``--only slack,clocks,electrical``, on a configuration
that includes ``flow/sju_tile_layout.toml``, passed all 30 slack items in both
modes at SS, TT and FF. Electrical failed one item: 527 ports (the
``n_result_data`` bus among them) meet logic with no buffer between. The
clocks check passed its 10 items in 17 minutes. Sign-off reads +19.1 ps of
setup and +7.7 ps of hold, against the flow's +7.2 ps and +7.9 ps.

Port buffers were tried in a build of their own, with ``buffer_ports`` after
the chains are stitched: placement added 858 input and 874 output buffers and
kept +24.3 ps, and the tree stage +7.0 ps setup and +7.0 ps hold. The global
route then overflowed by 11 gcells with M4 at 0.15 and M5 at 0.25, and still
by 4 at 0.1 and 0.2, where setup also read -1.2 ps, so both runs stopped before
detailed routing and the committed flow has no port buffers. The overflow
has to be removed before the buffers can stay.

Not checked
-----------

The GDS (``build/sju_tile/gds/sju_tile.gds``) was merged in KLayout without an
error, but no DRC or LVS deck has been run on it. Antennas were left to the
router's own repair and are not checked. The tile's timing views for the top
are still written from the placed database, and at SS only, so the top has not
seen the routed tile or its clock latency. A whole sign-off run of the routed
tile has not been made.
