Placement of both levels
========================

Both levels were placed at the 680 ps clock from their first run, with ideal
clocks, 20 ps setup uncertainty and 5% derates, at SS, by ``make place-tile
place-top``. Each placement runs a first timing-driven global placement,
stitches the scan chains by location, places again incrementally with the
chains in, then repairs design rules (the scan enable gets its buffer tree
here), repairs setup, legalizes and improves. The top was placed with three
tiles a column (``TILES_PER_COLUMN`` = 3), with the tile's abstract and SS
timing model from its placed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sju_tile``
     - ``sju_top``
   * - Synthesized cells
     - 20,561 (8,160 registers)
     - 40,501 (16,908 registers)
   * - Outline (um)
     - 94.176 x 75.060
     - 416.880 x 277.560 (1.50:1)
   * - South strip (um)
     -
     - 38.88 under columns 0 to 2, 13.88 under column 3
   * - Worst setup slack (ps)
     - +28.5
     - +43.4
   * - TNS (ps)
     - 0
     - 0
   * - Placed cells
     - 22,788
     - 56,169 (and 12 tiles)
   * - Utilization
     - 64.0% of the core
     - 66.6% of the strip, 31.0% of the core outside the tiles
   * - SLVT share of cells
     - 14.4%
     - 7.6%
   * - Congestion estimate
     - will route; tightest spot 111%, 1% of the die over 100%
     - will route; tightest spot 102% (column 3's strip), none over 100%
   * - Floorplan check
     - 9 of 9 pass
     - 9 of 9 pass
   * - Placed netlist against the RTL
     - equivalent (exit 0)
     - equivalent (exit 0), tiles compared at their pins

The block holds 12 x 22,788 + 56,169 = 329,625 placed cells, against the
330,000 of the plan.

Worst paths by unit
-------------------

.. list-table:: Tile
   :header-rows: 1

   * - Unit or path
     - Slack (ps)
     - Endpoint
   * - Ports
     - +28.5
     - ``s_result_data[281]``
   * - Root, first cycle of the merge recurrence
     - +55.8
     - ``u_root.held[105]`` to ``u_root.mid_lower[47]``
   * - Root, second cycle
     - +109.9
     - ``u_root.mid_upper[50]`` to ``u_root.held[46]``
   * - Leaves, first cycle
     - +52.7
     - ``u_leaves.incoming[103]`` to ``u_leaves.mid_lower[160]``
   * - Leaves, second cycle
     - +98.2
     - ``u_leaves.mid_upper[148]`` to ``u_leaves.active[105]``
   * - Leaf queues
     - +30.5
     - ``g_leaf[0].u_leaf_queue.reserved[2]``
   * - Root (all ends)
     - +32.0
     - ``u_root.mid_lower[144]``
   * - Refill selector
     - +33.4
     - ``u_refill_select.pending[3]``
   * - Fold
     - +35.6
     - ``u_fold.sum_entry[94]``
   * - Column stop
     - +36.8
     - ``u_column_stop.g_result[0].data[29]``
   * - Output queue
     - +48.1
     - ``u_output_queue.reserved[2]``
   * - Stream buffers
     - +107.6
     - ``g_stream[3].u_stream.head_pad[3]``

.. list-table:: Top
   :header-rows: 1

   * - Unit or path
     - Slack (ps)
     - Endpoint
   * - Column bases 0 to 3
     - +43.4 to +48.6
     - fetch state, fetch port and drop counter registers
   * - ``out_ready`` to the lane
     - +64.4
     - ``out_ready[4]`` to ``g_column[2].u_base.g_lane[0].u_output_lane.u_pointers.q[3]``
   * - ``fetch_ready`` to the lane
     - +113.4
     - ``fetch_ready[6]`` to ``g_column[3].u_base.g_lane[0].u_response_intake.u_outstanding.q[15]``
   * - Ports
     - +87.4
     - ``fetch_data[308]``
   * - Job sequencer
     - +94.3
     - ``u_sequencer.u_pointer.q[7]``
   * - ``job_ready``
     - +180.1
     - ``u_job_port.job_ready`` to the port

The reports are ``build/LEVEL/place/place_units.rpt`` (the worst endpoint of
each unit), ``place_named.rpt`` (the merge recurrence and the ready paths) and
``place_unit_paths.rpt`` (the full path of each unit's worst endpoint).

Changes that the first runs asked for
-------------------------------------

These runs were made at four tiles a column, before the count was set to
three. The first top placement, on the plan's 40 um strip, put the fetch state of
column 0 in the channel next to it, up to 300 um from its pins, because the
strip could not hold a top 1.7 times its estimate. Its fetch ports then missed
by 50 ps on long buffered wires. The strip's height now follows from the top's
cell area at 62% utilization (51.3 um at four tiles a column), and soft
blockages over the channels and column tops keep the logic in the strip. The
second run left the corner above column 3, west of the keep-out, open, and the
output lanes of columns 2 and 3 moved there and missed by up to 214 ps; that
corner is now blocked too. Both runs also missed by up to 43 ps from ``rst_n``,
whose asynchronous bound of one core period also covered the test-mode bypass
that synthesis merges into the reset logic; the bound is now four core
periods.

.. list-table::
   :header-rows: 1

   * - Top placement
     - Strip
     - Worst slack (ps)
     - TNS (ps)
   * - First run
     - 40 um, channels open
     - -131.6
     - -14,375
   * - Second run
     - 51.3 um, corner above column 3 open
     - -214.3
     - -25,358
   * - Third run
     - 51.3 um, channels and column tops soft-blocked
     - +37.4
     - 0
   * - Three tiles a column
     - 38.9 um from the area, the same blockages
     - +43.4
     - 0

Not yet checked: hold (no clock tree yet), the shift mode, and the FF corner.
The slacks are against ideal clocks and placement estimates of the wires.

Stage gates on the placed levels
--------------------------------

The first run of the stage gates (``make gates``) failed both levels. At the
tile the four buffers that drive ``n_scan_out`` had their VDD and VSS pins open,
because the chains are stitched after the floorplan's supply connection, so
placement now connects supplies again once the chains are in. At the top the
first stages of the four synchronizers behind ``rst_n`` and ``ring_rst_n`` were
unconstrained endpoints, because a port without an input delay starts no timed
path and the four-period bound was never checked. Each reset now has an input
delay of 0 on its own clock, under the same bound. Both levels were placed
again with these changes, with the same slack (+28.5 ps and +43.4 ps), and both
gates pass in modes func and shift.

With the column base's write-back hold (commit eaf4735) the top grew to 61,623
placed cells and now misses by 28.9 ps (TNS -2,021 ps), from column 3's fetch
state entries to its fetch port register. The miss is listed in
``signoff/pending``, so the top's gate passes and names it.
