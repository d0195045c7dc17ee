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

Port buffers at the 90.288 x 78.30 um outline
---------------------------------------------

Sign-off's electrical check wants a buffer or an inverter between every port
that switches and the logic behind it. On the routed tile above, the 527
ports that failed were all inputs, by bus:

.. list-table::
   :header-rows: 1

   * - Bus
     - Ports without a buffer
   * - ``n_result_data``
     - 397 of 420
   * - ``s_chunk_data``
     - 115 of 400
   * - ``s_credit_tile``
     - 4
   * - ``s_chunk_valid``, ``s_credit_valid``, ``s_fetch_hold``, ``s_job_data``, ``n_result_valid``
     - 2 each
   * - ``s_job_valid``
     - 1

Every output is driven by the inverter behind a register's QN or by a
feedthrough's buffer, and passed. ``s_scan_en`` also reaches flops directly,
but both modes hold it, so the check passes it. At placement 835 ports meet logic, because
the whole ``s_chunk_data`` bus, ``s_job_data``, ``s_reset``, ``s_tile_id`` and
``s_scan_in`` reach their registers directly. On the earlier tile, hold repair
put buffers on 308 of these nets wherever the paths needed delay, which left
527.
``buffer_ports`` adds a cell at every port that switches, whatever the port
already meets. Its 1,732 cells were the 835 that are needed, one more in front
of all 874 outputs (the output end of each buffered feedthrough among them)
and 23 on result bits that feed only an inverter.

The placement stage now puts a ``BUFx2`` at the pin of each of the 835 ports,
after the timing-driven global placement and before repair, and keeps the net
between pin and buffer out of repair (``buffer_bare_ports`` in
``flow/ports.tcl``). The 436 buffers of the south edge join the column stop
band, which other cells may not enter, so they sit in the band next to their
pins. The other 399 sit along the north edge. The nets of the other ports stay
free, because hold repair pads the scan return feedthroughs on their inputs.
With every port net kept, that repair could not, and hold at FF read +1.4 ps.

The global route overflowed at the new outline before any port buffer was
added, by one gcell edge with M4 at 0.15 (``make route-tile`` on fae2179):

.. code-block:: text

   [INFO GRT-9011] Tightest area (43.3, 68.4) (45.6, 70.7) um: 109% of what detailed routing can fill; 0.1% of the die is above 100%.
   capacity:10 usage:11 congestion:1   (43.8900, 72.3900) - (44.4600, 72.9600) on Layer -

Every horizontal overflow of these runs (M4 with M2) lies in the strip between
the output queue and the north pins (y = 67.8 to 73 um), on an edge that
crosses a pair of supply straps (x = 27.2, 44.4, 48.8 or 57.4 um), where the
via stacks from every rail up to M5 take M4 tracks. The wires there belong to
the result insertion. Synthesis flattens it out of the column stop, and its
1,600 logic cells sit under the north pins, where each bit of the output
queue's head word runs across the width to its own pin. 196 nets cross the
straps at 44.4 um between y = 66 and 75 um. The port buffers are not at
these edges. Three changes were tried against this, judged at global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result at global route
   * - Routability-driven global placement
     - 10 gcells over, 4 in the north strip and 6 vertical ones in the band
   * - Two free sites on each side of the result insertion logic
     - tightest area 100%, no overflow in the full route
   * - Three free sites, with slew repair before routing (below) at a 10% margin
     - 3 gcells over, 1 north and 2 in the band

The vertical overflows lie in the column stop band, which hold repair fills
to 97 to 100% of its area, with or without port buffers. The
padding of two sites is kept (``result_padding``). Its first run still
stopped, because the stage counted overflow from a report that repeated the
first route's three markers (``GRT-1279``), while the full route had none.
Commit 7f5f167 removes the old markers before the full route. With that change,
the route stage on the clock tree database of the routability trial still stops
at 4 gcells.

The routed tile then failed the electrical check on slew: 18 pins of the scan
enable tree at 0.340 ns against 0.32 at SS, behind one ``INVx2`` that drives 17
``INVx4``. Case analysis hides the slews of that tree from repair (88 ps in the
flow's timing, 342 ps with it lifted). Repairing the tree before global routing
added two buffers, resized three cells and moved the route to one gcell over, so the route stage
instead gives each driver of a slew miss the next faster threshold voltage
after extraction, with the held ports switching. Their footprints match, so no
wire changes. One driver went to LVT and no miss is left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without port buffers, fae2179
     - With port buffers, 63137eb
   * - Ports that meet logic
     - 835 at placement
     - 0
   * - Port buffers
     - 0
     - 835
   * - Stage reached
     - global route, stopped
     - detailed route, fill, GDS
   * - Global route overflow (gcells)
     - 1
     - 0
   * - Router DRC violations
     -
     - 0
   * - Worst setup slack at SS (ps)
     - -0.6 at global route
     - +6.6 extracted, +21.4 in sign-off
   * - Worst hold slack at FF (ps)
     - +7.4 at global route
     - +9.0 extracted, +8.6 in sign-off
   * - Hold buffers of the clock tree stage
     - 3,890
     - 3,498
   * - Cell area (um2)
     - 4,935.0 at global route
     - 4,973.9
   * - Utilization of the core
     - 70.6%
     - 71.2%

Sign-off on the tile of 63137eb, with ``--only electrical`` and ``--only slack``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 150 s
   port_buffers pass 0 ports meet logic with no buffer or pad between
   slew/func/SS pass 0 pins over; worst u_fold.sum_entry[200]$_DFF_P_/SE 0.3023 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 161 s
   figures: period_ns=0.68 setup_slack_ns=0.021437 hold_slack_ns=0.008557

The stage gates pass on the placed, clock tree and routed databases in both
modes, and ``make ci`` passes with the new placement at both levels (the top
places at +24.9 ps). The placed tile is proved equal to the RTL, and the tile's
scan shift and reset X checks pass. ``runs/sju_tile_route.png`` shows this
routed tile.

The route has no margin left: the tightest gcells are at 100%, and a change of
three cells before global routing tipped it over. The clocks check was not run
again on this tile. The tile's views for the top are still written from the
placed database, so the top has not seen the routed tile.

Merge recurrence on the final tile
----------------------------------

``make paths-tile`` times the four cycles of the merge recurrence on the routed tile
of e64ec4a, the layout that sign-off passed, with both corners loaded and the routed
SPEF, as the flow's stages do. Every cycle keeps more than 50 ps at SS:

.. code-block:: text

   named-paths: root_first_cycle         56.2 ps  u_root.held[50]$_DFF_P_/QN -> u_root.mid_lower[192]$_DFF_P_/D
   named-paths: root_second_cycle        70.7 ps  u_root.mid_upper[49]$_DFF_P_/QN -> u_root.held[54]$_DFF_P_/D
   named-paths: leaf_first_cycle         52.2 ps  u_leaves.incoming[147]$_DFF_P_/QN -> u_leaves.mid_upper[48]$_DFF_P_/D
   named-paths: leaf_second_cycle        65.3 ps  u_leaves.mid_upper[0]$_DFF_P_/QN -> u_leaves.active[47]$_DFF_P_/D

At placement the second cycles had +98.2 ps (leaves) and +109.9 ps (root)
(``placement.rst``). The routed tile's worst path is in the fold (+6.6 ps in the
flow's timing, +21.4 ps at sign-off), not in the recurrence.
