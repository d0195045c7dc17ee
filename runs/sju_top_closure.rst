Closure of the join unit top
============================

The whole sign-off run of the top built by the flow of commit 37315f5 failed two
checks, and two of the project's own checks missed (signoff/pending of commit
38df4c4):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure on 37315f5
     - Limit
   * - ``ir``
     - 3.04% on VDD, 3.17% on VSS, at the tiles' supply pins
     - 2%
   * - ``electrical``, port buffers
     - ``rsp_data[1006]`` and ``rsp_data[1008]`` meet logic with no buffer
     - a buffer at every switching port
   * - ``check-clocks-top``, adjacent pins
     - 20.4 ps at SS, column 3 tiles 0 and 1
     - 20 ps
   * - floorplan check, strip
     - 85.8% of the strip under the columns
     - 55% to 80%

Trials of the whole top flow followed, each in a build folder of its own, with the tile
unchanged (its routed DEF was byte for byte the same). The kept changes were committed
as they ran and rebuilt from a clean build folder, which gave the same ECO DEF byte for
byte.

Causes
------

Static drop
  The drop peaked at the tiles (0.6787 V of 0.7 V on 37315f5), while the strip's cells
  dropped at most 1.8%. The solver spreads each tile's 19 mW over the nodes of its M5
  pins, and names the node at the tile's centre. The stacks from the M8 mesh keep 8 rows
  of cuts, because the full 20 rows put an M6 landing of 2 um height under each 2 um M8
  strap, which breaks M6.W.2 (at most 0.64 um). Such stacks do not fit the tiles' 0.12 um
  M5 pins, and the power grid generator left them out without a message (the layout holds
  no via of that width), so each tile pin is fed only where the M6 rows cross it, 26.1 um
  apart. The centre node lies halfway between two rows, at the end of 13 um of 0.12 um
  M5 (3.9 ohm/um) that carries a share of the tile's current.

Port buffers
  ``rsp_data[1006]`` drove hold buffer ``hold21241`` and also the NOR2
  ``remap24298``, which setup repair had rebuilt from a cone of logic in the clock tree
  stage, after the port buffers were placed. The port buffers' own nets were kept from
  repair, but ports whose first cell was a hold buffer were not.

Adjacent tile pins
  The tree and the global route even the tile pins out on estimated wires. On the
  global routes the worst step was 9.2 ps, and once routed and extracted it was
  20.4 ps: the estimate is about 40 ps late on the long clock wires over the tiles, and
  not by the same amount for every pin.

Strip fill
  The 20,888 hold buffers of 37315f5 took 1,656 um2, 14.6% of the top's cell area.
  Most pad the response inputs (8,454, about five a bit), whose port registers sit
  behind a clock gate, 20 ps after the register at the mean arrival, with the 5%
  derates of two unshared clock paths on top. The platform's cell pattern ``*xp*``
  barred the kit's HBxp67 hold buffers, so the repair used chains of BUFx2.

Fixes and trials
----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - split cuts on V6 and V7
     - ``add_pdn_connect -split_cuts`` on M6 and M7 in the stacks from M5 to M8, with
       hold repair allowed the HBxp67 cells and the port nets kept
     - 16,732 ``Minimum Cut`` markers of the router on V7: a 2 um M8 strap needs two
       cuts in one via (MINIMUMCUT 2 in the technology LEF); stopped after detailed
       routing
   * - split cuts on V5 and V6
     - the same on M5 and M6, V7 and V8 kept as arrays
     - routed and ECO clean (0 router DRC), strip 81.2%, 16,352 hold cells
   * - M8 at 10.8 um (commit e7e7372)
     - M8 straps at M9's 10.8 um pitch, stacks of 8 rows as before, and the rest as
       above
     - routed and ECO clean, strip 78.6%, 11,369 hold cells, ECO setup +0.6 ps; whole
       sign-off run: ``ir`` 2.28% (VDD) and 2.47% (VSS), every other check passed
   * - split cuts on the tiles' stacks alone
     - as e7e7372, with the stacks onto the tiles' pins made of single V5 and V6 cuts
     - 2,788 stacks onto the tiles' pins, routed and ECO clean; the cuts' M6 landings
       were not run through the kit's DRC deck
   * - feed rows at 13.05 um (commit 19ef2d8)
     - as e7e7372, with six M6 feed rows over each tile instead of three
     - routed and ECO clean (0 router DRC), ECO setup +2.6 ps, hold +6.3 ps

The runs of ``signoff run --only ir`` (and ``--only power,ir``) in the trial folders
read 0.99% and 1.27% for the M8 trial and 1.27% and 1.78% for the split cuts, but those
runs count no power for the tiles (38.9 mW for the block against 266.5 mW in the whole
run, "the power of sju_tile is only what Liberty and power.macro_mw state"), so their
drop is the strip's alone. The commit messages of e7e7372 and d1a80f4 quote them, and
they do not hold: only the whole run gives the static drop. The feed rows were kept
over the split cuts because their vias are those that passed the DRC deck before.

The changes, one commit each:

* The clock tree stage keeps every switching port's net from later repairs once the
  bare ports have their buffers (``flow/sju_top/cts.tcl``).
* Hold repair at the top may take the HBxp67 cells (``flow/sju_top/hold.tcl``). An
  HB4xp67 gives about twice the delay of a BUFx2 at FF in 1.4 times its area. The
  floorplan check now follows scan chains through them as well as through buffers.
* The ECO reads the extracted wires back first, and then gives the driver of the early
  pin of the widest step between neighbouring tiles the next slower threshold voltage,
  or the late pin's the next faster one, until no step exceeds 14 ps. The flavours
  share footprint and pins, so the routed wires stay.
* M8 takes a pitch of 10.8 um, and the M6 feed rows over the tiles one of 13.05 um
  (``flow/sju_top/settings.tcl``).

In the first ECO with the pin steps, the wires were extracted but not read back, so the
steps were chosen on timing without wires. The ECO now writes and reads its first
extraction, as the route stage does.

Unread outputs of the top row
-----------------------------

The ECO netlist of 19ef2d8 held 572 buffers named ``wire*`` whose outputs drove nothing.
Each hung on a north output of a tile in the top row (for example ``wire21438`` on
``g_column[0].g_tile[2].u_tile/n_chunk_data[101]``), which no pin reads. The placement and
tree stages had none. Repair on the global routes, which treats nets into and over the
tiles as needing sharper edges (``RSZ-9972``, 8,699 nets), inserted them. They cost area
and leakage, loaded the tiles' unused pins and counted among the drivers without
parasitics.

The route stage of commit b6ce145 marks the 1,752 nets that have one output pin and no
load as dont_touch before its repairs, and the ECO keeps the mark. The rebuilt top has
no cell whose outputs drive nothing, at either level. The tree stage and everything
before it are unchanged, so the route stage and the ECO took other choices from there:
the ECO stepped two tile pin drivers where 19ef2d8 stepped one, and kept setup at +0.7 ps
in the flow's own timing. Sign-off reads +5.2 ps of setup and +6.5 ps of hold, within
0.4 ps of the run before.

Constraints read after the wires
--------------------------------

The SDC takes the port budgets' reference register from the clock arrivals that the
session holds as it is read (``at_mean_arrival``). Sign-off reads it after extracting
the wires. The ECO of b6ce145 read it before, so its register came from arrivals without
wire delays, and it repaired against budgets that sign-off does not use. On the ECO's
database of b6ce145, with both corners loaded:

.. list-table::
   :header-rows: 1

   * - Order
     - Reference register of ``clk``
     - Setup at SS
   * - SDC, then SPEF (the ECO of b6ce145)
     - ``g_column[2].u_base.g_lane[0].u_output_lane.u_pointers.q[0]``
     - +0.7 ps
   * - SPEF, then SDC
     - ``g_column[0].u_base.g_lane[1].u_fetch_port.u_skid.q[2]``
     - +2.6 ps

The ECO of commit 281e543 reads the SDC after the routed wires. The routed database then
starts at +2.8 ps instead of -0.2 ps, the first repair round is kept (+3.9 ps in the
ECO's session) and the second changes nothing, and 149 fewer hold cells are added. The
ECO's gate, which now reads the final wires ahead of the SDC as well, passes with
+2.8 ps of setup and +6.7 ps of hold. The route stage and everything before it are the
same as in b6ce145, so its overflow and routed slack are those of that run.

Every stage reads the SDC after its wires
-----------------------------------------

The ECO of 281e543 read the SDC after its wires, but the stages before it did
not: the tree stages read it before the final estimate of the tree's wires, and
the route stages read it on a database with no parasitics at all, so their port
budgets counted from a reference register picked on clock arrivals without
wire delay. Commit aaf5064 makes every stage from the clock tree on read the
SDC once its wires are estimated or extracted: the tree stages on the tree's
estimate and again on their final estimate, the route stages on the placement
estimate, after each global route and after extraction. The stage gate reads
the wires first as well (the extracted SPEF of a routed stage, or the
estimate with the clock wires on M5), and the stage report now takes the worst
path over every path group, where it took the first group returned, the reset
bounds at the top (+380.2 ps on the route stage of 281e543).

The same databases of 281e543 (tile of e64ec4a), read by the gate before and
after the change:

.. list-table::
   :header-rows: 1

   * - Stage
     - SDC before the wires
     - SDC after the wires
   * - tile, clock tree
     - +6.7 ps
     - +6.8 ps
   * - tile, route
     - +5.3 ps
     - +8.2 ps
   * - top, clock tree
     - +3.0 ps
     - +4.4 ps
   * - top, route
     - -0.2 ps
     - +2.8 ps
   * - top, ECO
     - +2.8 ps
     - +2.8 ps

The rebuilt flow repairs against the new budgets, so its layouts differ from
there on. Hold repair on the tile's global routes inserted 723 buffers where it
had inserted 461, and the second global route left 4 gcell edges on M4 over by
one or two tracks, over the output queue's read logic, at 103% of the tracks
there (the same spot read 99% before). The tile's route stage now starts
detailed routing with up to 8 such edges, as the top's starts with up to 60,
and the detailed router cleared them (0 DRC violations). The top's route stage
ends at -0.9 ps in the new reading (-0.4 ps before the tile views were
rewritten, below). Its gate says that it leaves this to the ECO, at most 5 ps
(``GATE_DEFER``), and the ECO's gate holds the routed result to zero, so the
top's route gate is back among ``make gates``. Two gate cases cover the
deferral: a miss of 2.3 ps left to a later stage passes, and one of 46 ps fails.

.. list-table::
   :header-rows: 1

   * - Stage (gate, setup at SS)
     - 281e543 (stage's own reading)
     - aaf5064 and c4cfa75
   * - tile, clock tree
     - +5.6 ps
     - +6.8 ps
   * - tile, global route
     - +4.2 ps, overflow 0
     - +5.6 ps, overflow 4
   * - tile, route
     - +6.6 ps (gate +5.3 ps)
     - +8.7 ps
   * - top, clock tree
     - +3.0 ps
     - +7.0 ps
   * - top, route
     - -0.2 ps (gate)
     - -0.9 ps, left to the ECO
   * - top, ECO
     - +2.8 ps
     - +1.7 ps
   * - tile at sign-off (``--only slack``)
     - +21.4 ps, hold +8.6 ps
     - +22.1 ps, hold +7.5 ps
   * - top at sign-off (``--only slack``)
     - +5.0 ps, hold +6.5 ps
     - +4.7 ps, hold +7.1 ps

Views and flat timing by the tables alone
-----------------------------------------

On the first rebuild with the new reading the flat timing check failed: 20 tile
pins differed from the views' timing by more than 10 ps at SS, all on the
credit bus between abutted tiles (-13.40 ps at ``n_credit_tile[2]`` of every
bottom tile and ``s_credit_tile[2]`` of the tile above, -10.4 ps at the
``credit_tile[0]`` pins). Path reports showed both runs with the same arrival
and slew at the pin (571.1 ps, 79 ps). Inside the receiving tile the AND4 that
takes the four ``credit_tile`` bits took 41.2 ps in the flat run and 27.9 ps in
the tile alone. The layout timer adds a delay where a gate's inputs switch
together (12.9 ps here, "Inputs that switch together" in ``report_dcalc``, and
warning STA-3792 names these pins). A view cannot carry it, since those inputs
come from the tile below, and the sign-off timer does not count it. The views
that the layout tool writes count it for gates whose inputs all lie inside the
tile, so turning it off in the flat run alone moved the difference to hold at
FF instead (+12.67 ps at 212 pins of ``result_data``).

Commit c4cfa75 times each gate by its tables alone in the views and in both
flat timing runs, as sign-off's timer does, and the views read the extracted
wires before the SDC. The flow's own stages keep the layout timer's default,
which is pessimistic for setup at such gates. On the rebuilt layouts flat timing
differs by +0.80 ps at most at SS (``n_refill[4]`` of tile (1,0)) and +2.96 ps at
FF (``n_reset`` of tile (1,1)), where the layouts of 281e543 read -9.24 ps and
-7.85 ps. The top was rebuilt on the new views, so its figures below are those
of c4cfa75.

The tile routed from M2, and the tiles clocked after the bases
--------------------------------------------------------------

A trial whole run of the top on the layouts of c4cfa75 failed drc on one
V0.M1.AUX.3 marker inside tile (2,2) (runs/signoff_excerpts.rst, section "Trial whole
runs on the layouts of c4cfa75"). The tile's router had reached a cell pin with M1
patches beside the cell's V0, which the top had met before and avoided by routing from
M2. Commit 41e66a7 routes the tile from M2 as well, so it draws no M1. The tile's timing
moved little (route stage +8.9 ps setup, +9.1 ps hold), but its new views sent the top's
flow elsewhere:

.. list-table::
   :header-rows: 1

   * - Top, on the M2-routed tile
     - Hold cells (ahead of the output lanes)
     - Strip fill
     - Route stage
     - ECO setup, hold
   * - as in c4cfa75
     - 18,559 (8,441)
     - 82.2%
     - -8.0 ps
     - +0.7 ps, +1.6 ps
   * - tiles one buffer later
     - 15,444 (4,802)
     - 81.1%
     - -10.7 ps
     - +0.7 ps, +6.1 ps
   * - tiles two buffers later
     - (3,291)
     - 79.9%
     - -16.1 ps
     - +0.3 ps, +4.9 ps
   * - and hold on the global routes keeps 15 ps of setup (05625e8)
     - 13,177 (3,296)
     - 79.9%
     - -2.4 ps
     - +0.1 ps, +5.3 ps

Most of the extra hold cells sat on the result bus from each column's bottom tile into
its base's output lanes. Those paths keep over 200 ps of setup, but with the tiles'
registers clocked no later than the base's they needed hold cells on most bits at FF.
Two BUFx12 more ahead of every tile clock pin clock the tiles about 40 ps later at SS.
The paths from the bases into the tiles keep over 110 ps of setup and 28 ps of hold, and
block skew at SS rose to 91.1 ps against 120 ps.

The route stage then fell short on the response inputs of column 3, as before: on the
global routes these paths read 10 to 17 ps more setup, and less hold at FF, than once
routed and extracted, so the route stage's hold repair put a third hold cell on them
(an HB1xp67, about 45 ps at SS) that the final wires did not need. The route stage's
hold repair now leaves a hold cell out where it would leave less than 15 ps of setup
(``route_hold_setup_margin``), and the ECO pads what remains on the extracted wires.
Sign-off's slack check on this layout reads +2.3 ps of setup and +5.2 ps of hold.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 37315f5
     - e7e7372
     - 19ef2d8
     - b6ce145
     - 281e543
     - c4cfa75
     - 05625e8 (final)
   * - Cells after the ECO (tiles counted as 12)
     - 74,855
     - 64,166
     - 66,404
     - 65,876
     - 65,727
     - 64,614
     - 65,112
   * - Hold cells, and their area
     - 20,888, 1,656 um2
     - 11,369, 778 um2
     - 14,048, 972 um2
     - 14,092 (area not read)
     - 13,943 (area not read)
     - 12,978 (area not read)
     - 13,177 (area not read)
   * - Cell area without tiles, fill and taps
     - 11,375 um2
     - 10,436 um2
     - 10,566 um2
     - 10,502 um2
     - 10,490 um2
     - 10,505 um2
     - 10,520 um2
   * - Global route overflow (gcell edges)
     - 45
     - 24
     - 21
     - 26
     - 26 (route stage of b6ce145)
     - 16
     - 36
   * - Setup at SS after routing and after the ECO (worst over every group)
     - +8.2 ps, +7.2 ps
     - -2.7 ps, +0.6 ps
     - +3.9 ps, +2.6 ps
     - +3.5 ps, +0.7 ps
     - +3.5 ps, +2.8 ps (wires read ahead of the SDC)
     - -0.9 ps, +1.7 ps (every stage reads the wires ahead of the SDC)
     - -2.4 ps, +0.1 ps
   * - Hold at FF after the ECO
     - +3.7 ps
     - +5.9 ps
     - +6.3 ps
     - +6.7 ps
     - +6.7 ps
     - +7.3 ps
     - +5.3 ps
   * - Widest step between neighbouring tile pins at SS (``check-clocks-top``), and at
       FF
     - 20.4 ps, 8.3 ps
     - 10.5 ps, 10.0 ps
     - 13.6 ps, 17.5 ps
     - 13.5 ps, 18.4 ps
     - 13.5 ps, 18.4 ps
     - 14.4 ps, 7.4 ps
     - 15.7 ps, 15.2 ps
   * - Strip fill (floorplan check)
     - 85.8%
     - 78.6%
     - 79.7%
     - 79.8%
     - 79.7%
     - 79.8%
     - 79.9%
   * - Block skew and insertion at SS (``check-clocks-top``)
     - 57.9 ps, 465.9 ps
     - 80.3 ps, 486.2 ps
     - 62.3 ps, 453.1 ps
     - 62.5 ps, 453.1 ps
     - 62.5 ps, 453.1 ps
     - 60.0 ps, 505.0 ps
     - 91.1 ps, 492.8 ps
   * - Static drop, VDD and VSS (whole sign-off run)
     - 3.04%, 3.17%
     - 2.28%, 2.47%
     - 1.53%, 1.59%
     - 1.53%, 1.59%
     - 1.53%, 1.59%
     - 1.50%, 1.73%
     - 1.40%, 1.55%
   * - Whole sign-off run
     - FAIL: ir, electrical
     - FAIL: ir (28 checks passed)
     - SIGNOFF PASS (29 checks passed; setup +5.5 ps, hold +6.1 ps)
     - SIGNOFF PASS (29 checks passed; setup +5.2 ps, hold +6.5 ps)
     - SIGNOFF PASS (30 checks passed; setup +5.0 ps, hold +6.5 ps)
     - FAIL: drc (27 checks passed; setup +4.7 ps, hold +7.1 ps)
     - SIGNOFF PASS with ``--release`` (30 checks passed; setup +2.3 ps, hold +5.2 ps),
       release 1.0 run of ff2c461

The whole sign-off runs and their excerpts are in ``signoff_excerpts.rst``. Mutant 31 of
the top's draw, which survived the run of 19ef2d8, is caught since the bench holds the
core reset to its synchronizer (commit 7b3bee4).

Ready paths after the ECO
-------------------------

``make paths-top`` times the ready paths on the final layout after its ECO, with both
corners loaded, the tiles' views and the wires read ahead of the SDC (layout of the
flow of 05625e8):

.. code-block:: text

   named-paths: fetch_ready              12.4 ps  fetch_ready[4] -> g_column[2].u_base.g_lane[0].u_response_intake.u_outstanding.q[1]$_SDFF_PP0_/D
   named-paths: out_ready                21.6 ps  out_ready[7] -> g_column[3].u_base.g_lane[1].u_output_lane.credit_valid$_SDFF_PP0_/D
   named-paths: job_ready               128.0 ps  u_job_port.job_ready$_SDFF_PP0_/QN -> job_ready

Both ready inputs meet at SS with less margin than at placement (+113.4 ps and
+64.4 ps there), because hold repair at FF puts buffers between the ready port's
buffer and the lane's outstanding-fetch count, and the ``out_ready`` paths run into the
output lane's credit and pointer logic. On the layout of 281e543 the same report gave
+8.1 ps and +8.9 ps, and on that of c4cfa75 +5.0 ps and +19.8 ps.

What limits the margins
-----------------------

This section describes the layouts of release 1.0. Release 1.1 answered the setup and
strip items below by padding hold only where it misses and taking back the hold cells
that the final wires do not need (runs/sju_top_hold_recovery.rst).

Nothing misses, and no margin is bought by trading a target away. The thin
figures of the final layouts (the flow of 05625e8), what limits each, and what would
be changed next to gain margin:

Setup at the top
  Sign-off's slack check reads +2.3 ps (``rsp_data[185]`` to the port register
  ``q[185]`` of column 0, lane 0) and the flow's ECO +0.1 ps (``rsp_data[1310]`` to
  ``q[98]`` of column 3, lane 0). Every one of the worst paths is a response input: the
  340 ps budget, then hold cells, then the lane's port register. The response lanes'
  port registers sit on a clock branch whose delay scales less from FF to SS than the
  mean arrival does (356.9 ps at SS and 254.9 ps at FF for ``q[98]``, against 417.5 ps
  and 224.3 ps at the reference register). They capture 61 ps early at SS, which setup
  pays, and 31 ps late at FF, which hold pays with padding at the port: ``hold8697``
  (HB3xp67), ``hold8698`` (HB4xp67) and ``hold21593`` (HB1xp67) take 234 ps at SS. On
  the final wires the same path keeps +47.4 ps of hold at FF, so the last cell
  (15.4 ps at FF, 40.9 ps at SS) is not needed there. The padding is sized by the tree
  and route stages on estimated wires, and the ECO repairs setup by sizing and
  buffering without taking hold cells out. Next, the ECO would remove or downsize hold
  cells where hold at FF keeps more than the cell's delay over its margin, which gains
  up to about 40 ps on these paths. Beyond that, the response lanes' clock branch would
  be built to follow the mean arrival at both corners (the same buffer and wire mix as
  the rest of the tree), so that neither setup nor hold pays for it.

Hold at the top and in the tile
  Sign-off reads +5.2 ps at FF at the top and +8.6 ps in the tile, both on scan paths
  with no logic between two registers (``u_queued.q[14]`` of two entries of column 3's
  fetch state, and ``elements[62]`` of stream 0 to that of stream 3 in the tile). The
  flow repairs hold to 2 ps in the top's ECO and to 10 ps in the tile's stages. More
  margin costs hold cells in the strip, which is 79.9% full, and delay on the response
  inputs, which already hold the least setup.

Setup in the tile
  Sign-off reads +25.3 ps, from leaf A's ``bound_key[1]`` to the refill selector's
  ``pending[5]``. It is not thin.

Flat timing
  No longer thin: +0.95 ps at SS and +2.73 ps at FF against 10 ps, since the views and
  the check time each gate by its tables alone (above).

Strip fill and block skew
  The strip is 79.9% full against the floorplan check's 80%, most of it hold cells
  (13,177). Block skew at SS is 91.1 ps against 120 ps, since the tiles are clocked two
  buffers after the bases. Fewer hold cells on the response inputs (above) would leave
  room for both.

Left as they are
----------------

* The top's route stage leaves -2.4 ps to the ECO, which its gate states; the ECO's
  gate holds the routed result to zero.
* The tile's route stage starts detailed routing with 4 gcell edges of overflow, which
  the router clears.
* The step between neighbouring tile pins is 15.7 ps at SS and 15.2 ps at FF, within
  20 ps. The ECO steps the pins on the slow corner alone.
