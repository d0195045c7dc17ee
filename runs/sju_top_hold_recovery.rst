Hold recovery at the top
========================

Release 1.0 (commit ff2c461) closed the top with 13,177 hold cells in the strip under the
columns, the strip 79.9% full against the floorplan check's 80%, and +2.3 ps of setup at
SS in sign-off, on response inputs whose hold cells sat in the path. This record gives
the causes found, the changes of commits a065734 to f637491, and every run that decided
one. The tile's layout, its views and the RTL are those of release 1.0 in every run; the
tile was not changed, because no run of the top showed a reason to.

Runs of the top were made on the release 1.0 build, from the tree stage on, with the
router's threads pinned at 8. Run 4 ran the whole flow in a build folder of its own,
where the tile's routed DEF came out byte for byte that of release 1.0. Sign-off figures come from ``signoff run --only slack``
(and ``--only power``) on each run's layout. "Gate" figures are the ECO gate's timing on
the open extractor's wires (``make gate-eco-top``), which reads the same capacitance as
sign-off.

Causes
------

Padding beyond the margin
  The router's hold repair by default also pads ends that already meet its margin, to
  keep slack in hand for the wires to come. On the routed database of release 1.0,
  with the router's own extraction, two ends missed hold and 5 were under 6 ps, yet a
  repair to 2 ps added 1,934 buffers and left ``rsp_data[185]`` to ``q[185]`` of column
  0, lane 0 at +38.0 ps of hold where it had +15.5 ps. The tree stage, the route stage
  and the ECO each padded so (7,136 buffers for 3,105 missing ends after the tree, 4,718
  for 67 on the global routes, 1,165 for 2 in the ECO). Hold is now repaired only where
  it misses the margin (``repair_hold_to_margin`` in ``tools/layout_hooks.tcl``, and the
  same option in the ECO's repair), which on that database took one buffer to +5.3 ps.

Padding never taken back
  The tree and route stages pad on estimated wires, and no later repair removed a cell.
  On the final wires of release 1.0, 12,800 of the 13,177 hold cells had over 20 ps of
  hold slack at FF through them. The ECO now removes or downsizes them before its
  repair (``flow/sju_top/hold_recovery.tcl``): largest delay first, a cell goes if the
  hold slack through it at FF stays at the ECO's hold margin once its delay is gone, and
  each remaining HB cell steps down while the margin holds. Hold is timed with
  ``scan_en`` and ``test_mode`` switching, so that the min checks of both modes are
  judged together. The changed nets are routed again and extracted before the repair.

Flow and sign-off read different wires
  The router's extraction reads 11% more capacitance than sign-off's (below). Its hold
  at FF read about 1.5 ps better and its setup at SS about 4 ps worse than sign-off's on
  the same layout (runs 2 and 3), so the ECO's margins are 8 ps for hold and 10 ps for
  setup, and its gate times the result on the open extractor's wires.

The review's figures for the port registers
  The review compared ``q[98]`` of column 3, lane 0 at 356.9 ps (SS) and 254.9 ps (FF)
  with the reference register at 417.5 ps and 224.3 ps. Those are the register's early
  arrival against the reference's late one at SS, and the reverse at FF, as a setup or
  hold report shows them: the 5% derates alone make about 40 ps of that at SS and 24 ps
  at FF, and the timer credits no common path between the reference pin and a register.
  Late against late, the port registers of release 1.0 lie within 13.6 ps of the
  reference at SS and 9.4 ps at FF (table below). The ECO now matches the branches at
  both corners (``flow/sju_top/port_clocks.tcl``, doc/plan.rst, section "Port
  registers").

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells
     - Strip fill
     - Flow ECO setup, hold
     - Sign-off setup, hold
     - Block skew at SS
     - Cell area
   * - 0: release 1.0 (flow of 05625e8)
     - 13,177
     - 79.9%
     - +0.1, +5.3 ps
     - +2.3, +5.2 ps
     - 91.1 ps
     - 10,520.3 um2
   * - 1: hold repaired to the margin alone (ECO margins 3 and 2 ps)
     - 5,604
     - not read
     - +5.2, +2.0 ps
     - not run
     - not read
     - 10,008.4 um2 (stage report)
   * - 2: and the hold cells taken back at 2 ps
     - 4,992
     - 75.2%
     - +5.2, +2.0 ps
     - +9.0, +0.5 ps
     - not read
     - 9,903.3 um2
   * - 3: ECO margins 10 ps for setup, 7 ps for hold
     - 6,000
     - 75.8%
     - +12.1, +7.0 ps
     - +16.9, +5.0 ps
     - 89.7 ps
     - 9,984.5 um2
   * - 4: the tiles clocked with the bases (run 3 without the lag)
     - 7,214
     - 76.4%
     - +10.3, +7.0 ps
     - not run
     - 43.8 ps
     - 10,060.9 um2
   * - 5: ECO hold margin 8 ps
     - 6,398
     - 76.0%
     - +12.0, +8.1 ps
     - gate +16.0, +6.5 ps
     - 89.7 ps
     - 10,016.2 um2
   * - 6: and the port clock branches matched (commit 3a0c0a7)
     - 6,307
     - 76.0%
     - +10.4, +8.0 ps
     - +15.4, +6.5 ps
     - 89.8 ps
     - 10,009.3 um2

Run 2 met setup but missed the hold target at sign-off by 4.5 ps, the router's wires
reading hold better than sign-off's, which set the margins of run 3. Run 3 met hold at
sign-off by 16 fs, so run 5 took 1 ps more of margin. Run 6 is the flow of release 1.1.
Hold cells, strip fill and cell area are the cell check's on the final netlist; the
block skew of runs 0 and 4 is read on the router's wires, that of runs 3 and 6 on the
open extractor's (release 1.0 reads 90.0 ps there).

In run 6 the ECO removed 277 hold cells and downsized 2,458 of the 5,564 that the route
stage left, and its repair added 1,020. The strip now holds registers (47.2% of its
area), other logic (22.0%), hold cells (3.6%) and the clock tree (3.0%).

The tiles' lag
~~~~~~~~~~~~~~

Run 4 is run 3 with the tiles clocked with the bases (``tile_pin_lag_buffers 0``). It
needed 1,214 more hold cells, 6,035 of them added after the tree, mostly on the result
bus from each column's bottom tile into its output lanes, and it missed the target of
6,500. It halved block skew, to 43.8 ps. The lag still pays, so it stays at two buffers,
and block skew at SS is 89.8 ps in run 6.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (sign-off)
     - Run 6 (sign-off)
   * - Setup, func, SS
     - +2.3 ps, ``rsp_data[185]`` to ``u_response_intake.u_port.q[185]`` of column 0,
       lane 0, through five hold cells (228 ps)
     - +15.4 ps, ``rsp_data[397]`` to ``u_response_intake.chunk_valid`` of column 0,
       lane 1
   * - Hold, FF, both modes
     - +5.2 ps, a scan path between two entries of column 3's fetch state
       (``u_queued.q[14]``)
     - +6.5 ps, the scan path from ``u_response_intake.u_port.q[105]`` of column 2,
       lane 1 to ``u_output_lane.u_port.q[97]`` of lane 0, and ``job_data[60]`` to
       ``u_job_port.u_port.q[60]``

Port registers against the reference
------------------------------------

``check-clocks-top``, late against late, in ps from the reference register of each
clock, on the open extractor's wires (mode ``func``; ``shift`` gives the same). The
groups' registers are listed by column and lane in ``port_groups_CORNER_MODE.rpt``.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0, SS
     - Release 1.0, FF
     - Run 6, SS
     - Run 6, FF
   * - Responses (1,720 registers)
     - -5.3 to +13.3
     - -7.7 to +7.2
     - -3.7 to +8.1
     - -8.8 to +5.4
   * - Jobs (66)
     - -0.8 to +3.9
     - +0.4 to +3.6
     - -0.4 to +4.5
     - -0.1 to +3.1
   * - Fetch (544)
     - -2.3 to +13.3
     - -6.0 to +8.6
     - -2.1 to +8.5
     - -7.1 to +6.7
   * - Results (1,788)
     - -5.3 to +13.6
     - -9.4 to +9.3
     - -3.4 to +13.6
     - -9.4 to +8.8
   * - Scan (16)
     - -1.2 to +10.7
     - -8.9 to +9.0
     - -1.3 to +11.7
     - -7.0 to +8.9
   * - Ring, on ``ring_clk`` (34)
     - -0.3 to +2.8
     - -0.5 to +1.6
     - -0.2 to +2.9
     - -0.4 to +1.6

The ECO changed the threshold voltage of 57 of the 207 cells that drive clusters of port
registers of the four groups on ``clk``. The response and fetch registers came nearer
the reference at SS; the results' latest register (``u_output_lane.u_pointers.q[4]`` of
column 0, lane 0) did not move. Every group is within the 15 ps window.

Extraction correlation
----------------------

``compare-extraction`` on the final top, the router's extraction against the open
extractor's of the same DEF (a sum over every net common to both):

.. code-block:: text

   release 1.0 layout (eco.spef against sign-off's SS.spef)
   all      nets   75653  sum     70.2933 /     63.3505  ratio 1.1096  median 1.1520  within 3%   2.8%
   ground     sum        55.2800 /        33.4647  ratio 1.6519
   coupling   sum        15.0133 /        29.8859  ratio 0.5024

   run 6 layout (eco.spef against the open extractor's sju_top.spef)
   all      nets   68838  sum     67.6825 /     61.0109  ratio 1.1094  median 1.1467  within 3%   3.0%

   run 6 layout (the open extractor's sju_top.spef against sign-off's SS.spef)
   all      nets   68838  sum     61.0109 /     61.0109  ratio 1.0000  median 1.0000  within 3% 100.0%

The router's extraction reproduces itself exactly, and the open extractor reproduces
sign-off's file except its date line. Of the router's excess, all is ground capacitance
(with no coupling threshold its coupling is 0.996 of sign-off's), +44% on M2 and about
+20% on M3 to M5 a micron of wire, and little on M6 and M7 over the tiles. One net of
12.69 um on M2 read 0.796 fF in both extractors with only its own two cells placed, and
1.026 fF in the router's with every cell placed: the router counts the placed cells under
a wire as metal to ground. None of its options removes that. The coupling threshold,
coupling reach and context depth, exact pricing, the older engine versions, the cut
resistances and reading the DEF in place of the database were each tried; the best,
an older engine with a coupling reach of 5 tracks and a context depth of 1, balances the
sums (ratio 0.999) but leaves 43.8% of nets within 3%. The flow therefore keeps the
router's extraction inside its repair rounds, where no other can be used, and judges the
ECO's result, and the clock checks, on the open extractor's wires.

Capacitance sensitivity
~~~~~~~~~~~~~~~~~~~~~~~

The final layout of run 6 was timed by the router's timer on the open extractor's wires
with every capacitance scaled by 0.9 and by 1.1 (``make capacitance-sensitivity``,
which is not part of the flow or the test run). Both modes gave the same figures.

.. list-table::
   :header-rows: 1

   * - Wire capacitance
     - Setup, SS
     - Hold, FF
     - Hold, SS
   * - 0.9 times
     - +16.3 ps
     - +5.8 ps
     - +8.9 ps
   * - as extracted
     - +12.8 ps
     - +6.4 ps
     - +9.2 ps
   * - 1.1 times
     - +11.0 ps
     - +6.6 ps
     - +11.3 ps

On the same wires sign-off's timer reads +15.4 ps of setup and +6.5 ps of hold.

Left open
---------

* The router's extraction does not agree with sign-off's within 3% on the top's nets;
  the ECO's margins make up for it, and its gate and the clock checks read the open
  extractor's wires.
* The 7,008 abutment stubs between tile pins read no capacitance and about 0.15 ohm in
  the router's extraction, against about 0.02 fF and 4 to 7 ohms in sign-off's.
* The results' latest port register stays 13.6 ps after the reference at SS, within the
  15 ps window.
