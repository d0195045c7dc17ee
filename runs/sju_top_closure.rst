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

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 37315f5
     - e7e7372
     - 19ef2d8
     - b6ce145
     - 281e543 (final)
   * - Cells after the ECO (tiles counted as 12)
     - 74,855
     - 64,166
     - 66,404
     - 65,876
     - 65,727
   * - Hold cells, and their area
     - 20,888, 1,656 um2
     - 11,369, 778 um2
     - 14,048, 972 um2
     - 14,092 (area not read)
     - 13,943 (area not read)
   * - Cell area without tiles, fill and taps
     - 11,375 um2
     - 10,436 um2
     - 10,566 um2
     - 10,502 um2
     - 10,490 um2
   * - Global route overflow (gcell edges)
     - 45
     - 24
     - 21
     - 26
     - 26 (route stage of b6ce145)
   * - Setup at SS after routing and after the ECO (worst over every group)
     - +8.2 ps, +7.2 ps
     - -2.7 ps, +0.6 ps
     - +3.9 ps, +2.6 ps
     - +3.5 ps, +0.7 ps
     - +3.5 ps, +2.8 ps (wires read ahead of the SDC)
   * - Hold at FF after the ECO
     - +3.7 ps
     - +5.9 ps
     - +6.3 ps
     - +6.7 ps
     - +6.7 ps
   * - Widest step between neighbouring tile pins at SS (``check-clocks-top``), and at
       FF
     - 20.4 ps, 8.3 ps
     - 10.5 ps, 10.0 ps
     - 13.6 ps, 17.5 ps
     - 13.5 ps, 18.4 ps
     - 13.5 ps, 18.4 ps
   * - Strip fill (floorplan check)
     - 85.8%
     - 78.6%
     - 79.7%
     - 79.8%
     - 79.7%
   * - Block skew and insertion at SS (``check-clocks-top``)
     - 57.9 ps, 465.9 ps
     - 80.3 ps, 486.2 ps
     - 62.3 ps, 453.1 ps
     - 62.5 ps, 453.1 ps
     - 62.5 ps, 453.1 ps
   * - Static drop, VDD and VSS (whole sign-off run)
     - 3.04%, 3.17%
     - 2.28%, 2.47%
     - 1.53%, 1.59%
     - 1.53%, 1.59%
     - 1.53%, 1.59%
   * - Whole sign-off run
     - FAIL: ir, electrical
     - FAIL: ir (28 checks passed)
     - SIGNOFF PASS (29 checks passed; setup +5.5 ps, hold +6.1 ps)
     - SIGNOFF PASS (29 checks passed; setup +5.2 ps, hold +6.5 ps)
     - SIGNOFF PASS (30 checks passed; setup +5.0 ps, hold +6.5 ps)

The whole sign-off runs and their excerpts are in ``signoff_excerpts.rst``. Mutant 31 of
the top's draw, which survived the run of 19ef2d8, is caught since the bench holds the
core reset to its synchronizer (commit 7b3bee4).

Ready paths after the ECO
-------------------------

``make paths-top`` times the ready paths on the final layout after its ECO, with both
corners loaded, the tiles' views and the wires read ahead of the SDC:

.. code-block:: text

   named-paths: fetch_ready               8.1 ps  fetch_ready[1] -> g_column[0].u_base.g_lane[1].u_response_intake.u_outstanding.q[7]$_SDFF_PP0_/D
   named-paths: out_ready                 8.9 ps  out_ready[2] -> g_column[1].u_base.g_lane[0].u_output_lane.u_pointers.q[2]$_SDFF_PP0_/D
   named-paths: job_ready                96.4 ps  u_job_port.job_ready$_SDFF_PP0_/QN -> job_ready

Both ready inputs meet at SS with less margin than at placement (+113.4 ps and
+64.4 ps there). Hold repair at FF put four buffers, about 137 ps at SS, between
``fetch_ready[1]``'s port buffer and the lane's outstanding-fetch count. The
``out_ready[2]`` path runs through the three full adders of the output lane's pointer
update and one hold buffer. On the layout of b6ce145, with the SDC read first, the same
report gave +15.4 ps and +7.3 ps.

Left as they are
----------------

* Setup after the ECO is +2.8 ps in the flow's own timing, where sign-off reads +5.0 ps
  (+5.2 ps on the layout of b6ce145).
  The hold cells on the response inputs are slow at SS (an HB4xp67 took 108 ps there),
  so the response input paths keep the least setup.
* The SDC takes the reference register for the port budgets from the clock arrivals
  that the session holds as it is read. The stage gate loaded the slow corner alone
  until commit f35bffa and so read -4.7 ps, which signoff/pending listed under the
  project's own key ``gate-setup-sju_top``; the gate now loads both corners, as the
  flow's stages do, and the row is gone. The flat timing check read -4.7 ps over the
  whole block as well, until it read the parasitics ahead of the SDC (+3.5 ps now).
  The ECO and its gate read the wires first since commit 281e543 (above). The earlier
  stages still read the SDC before their wires, so their budgets count from a register
  picked on other arrivals, and the top's route stage gate, which stands apart from the
  others because the route stage leaves its last few ps to the ECO, reads -0.2 ps.
* Block skew at SS is 62.5 ps, within the 120 ps limit, and the step between
  neighbouring tile pins at FF 18.4 ps, within 20 ps. The ECO steps the pins on the slow
  corner alone.
