Giresun-SJU design review
=========================

Before any design work the plan was reviewed by reviewers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it step by
step and recomputed its budgets, and they reported only faults that they could show with
a failing case. D0 was found before the review, R1 to B3 in the review of the plan, and
C1 to C3 in a second review of the fixed plan. Every fix is now in
"Giresun-SJU design plan" or "Giresun-SJU interface", and each row names the test or
run that covers it. R7's fix was revised after the first synthesis, and its row gives
the fix as built. A result is given only where a record in runs/ holds it.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 28 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Result
   * - D0, four-input merge node
     - Heads (1, 90, 91, 92), (2, 93, 94, 95), (3, 96, 97, 98) and (4, 5, 6, 7). The first
       four outputs need four chunks, and a node that takes one chunk a step has two.
     - high
     - A tree of three two-input nodes, each taking the input chunk with the smaller
       first key.
     - ``test=random,seed=1``, ``test=random,seed=2``, ``test=directed`` (these heads)
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16
   * - R1, fetch round trip
     - With the head in one of two slots only one chunk per stream is in flight. Tile 3
       at a crossbar latency of 1 reaches about 1.4 elements a cycle.
     - high
     - A head register per stream plus two prefetched chunks, refill lanes as shifted
       wires, the refill choice a cycle early, and a stated round trip of ``k + 5 + L``
       at the ports with ``L`` = 4.
     - ``test=sustained`` (figure per tile position), ``test=latency``,
       ``test=single_stream``
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16: 1.985 elements per tile and cycle at L = 4, 1.861 at L = 8, 1.556 at L = 12
   * - R2, leaf output storage
     - With one entry between each leaf and the root the tree runs at 1.33 elements a
       cycle even with instant refills.
     - medium
     - A leaf output queue of at least two chunks, with row and row-end markers (three
       as built).
     - ``test=sustained``
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16
   * - R3, row boundary step
     - One job with one chunk a stream, then no job: both leaves keep their upper four.
       A four-stream row followed by two-stream rows leaves leaf B waiting, or merges
       one row into the next.
     - high
     - The boundary step fires on the row's last take, loads the next row's chunk only
       if present, and every node knows its row's inputs from the job.
     - ``test=directed`` (one job then idle, four-stream then two-stream rows,
       alternating)
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16
   * - R4, carried fold element
     - One stream 1 to 8 gives a write of five elements. Streams (3, pad, pad, pad) and
       (5, pad, pad, pad) put the row end on a word with no element.
     - high
     - Fold looks ahead. A run across a boundary is summed into the earlier chunk, empty
       chunks are not written, the row end rides on the last real element, and an empty
       row gives one word of count 0.
     - ``test=directed``, ``test=random,seed=1``, ``test=random,seed=2``
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16
   * - R5, pads matched by coordinate
     - Stream (10, 20, 30) of count 3 with memory's fourth slot at coordinate 30: element
       30 is lost or takes the pad's value.
     - medium
     - Fold compares the whole 17-bit key, and pad values are zeroed at intake.
     - ``test=directed`` (pad equal to the last real coordinate)
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16
   * - R6, five tiles a column
     - Below about 16,700 cells a tile, 20 tiles come nearer 330,000 cells. Lane ``2c``
       then serves three tiles and the column bus needs 2.5 chunks a cycle.
     - medium
     - ``TILES_PER_COLUMN`` is chosen within 2 to 4. It is 3, because the placed block
       then comes nearest 330,000 cells (about 323,500 estimated, against about 428,000
       at 4).
     - first-synthesis record (runs/)
     - ``T`` = 3 chosen (runs/first_synthesis.rst), 329,625 cells placed
       (runs/placement.rst)
   * - R7, refill order
     - With one slot freed every two cycles the selector never has a choice, so its rule
       does nothing.
     - low
     - The selector orders refills when several slots are free (row start, after
       back-pressure), a stream without a head first. The fetch hold bus makes the tiles
       keep their choices while their lane is held. Choices sent in the ``k + 2`` cycles
       before the hold reaches tile ``k`` leave first, in the order sent.
     - ``test=refill_order``
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16
   * - R8, job port and short rows
     - One descriptor a cycle feeds 16 tiles at full rate only while streams average
       eight chunks (12 tiles, as built, need six).
     - low
     - None needed beyond stating the limit, which is a property of the port.
     - none, stated in the plan and the interface
     - no run, stated only
   * - R9, lane binding
     - A response for column 1 returned on lane 0 lands in the wrong column and its row
       never ends.
     - medium
     - The binding stays, stated as the integrator's rule, because free steering needs
       a landing queue of about 4,800 flops a column at three tiles (6,500 at four).
       Wrong-lane and unsolicited responses are dropped and counted.
     - ``test=lanes`` (checked in the status registers)
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16
   * - L1, registered scan enable
     - In shift, tile 0's scan-enable flop loads the chain bit passing through and drops
       the enable at the first 0. The top tile's north inputs and chain return float.
     - high
     - ``scan_en`` and ``test_mode`` cross the tiles as buffered feedthroughs, and the
       top ties and loops back each column's top tile in a margin above it.
     - scan shift simulation, floorplan check script
     - scan shift passes through the tile's 4 chains and 4 return paths and the top's
       17 chains on the final netlists (``make signoff-checks`` on the layouts of e64ec4a
       and 281e543), and the floorplan check of the top passes with every chain ending at
       its column's bottom tile
   * - L2, epoch bit
     - A fetch leaves with epoch 0, a core reset clears or toggles the epoch, and the
       late response enters a new row. Two resets in one round trip bring the bit back.
     - high
     - No epoch. The core reset outlasts the crossbar's longest response time, stated as
       an integration limit, and ``rsp_valid`` is ignored during reset.
     - ``test=reset_core`` (responses in flight, minimum length)
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16
   * - L3, half-cleared transfers
     - A ring reset alone clears the request toggle and the running core takes a false
       write. A core reset clears the acknowledge and the ring returns stale data.
     - high
     - Each domain's reset, synchronized into the other, clears both halves of the
       control transfer, and each minimum length covers the other side's synchronizer.
       The core reset alone clears both halves of the status transfer, which runs on
       through a ring reset.
     - ``test=reset_ring``, ``test=reset_core``, ``test=reset_both``,
       ``test=reset_ring_status`` (a read as the first frame after a ring reset)
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16; ``test=reset_ring_status`` in the runs of runs/ring_reset_status.rst
   * - L4, gated banks and reset
     - A buffer-full flag behind a write-enable gate sees no edge during reset, so after
       a mid-row reset its slots still read full.
     - medium
     - Every gated bank with a reset value has its gate enabled during reset.
     - gate-level runs from random starts and all ones (signoff gatesim),
       ``test=reset_core``
     - test=reset_core passed in the sign-off bench run of a10ff16; every run of the
       bench passed on the synthesized and the routed netlist from three random starts
       and from all ones in the whole sign-off runs of both levels
       (runs/signoff_excerpts.rst, gatesim 24 of 24 items at each level)
   * - L5, count-zero streams
     - A descriptor of count 0 never gets a last chunk, so its leaf waits for ever.
     - medium
     - Such a stream is finished when the job is loaded, with R4's rule for the row end.
     - ``test=directed`` (count-zero streams, empty rows)
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16
   * - B1, registered ready
     - With ``fetch_ready`` or ``out_ready`` reaching only a flop, a lane drops valid every
       other cycle and a tile gets one element a cycle.
     - medium
     - Ready reaches the output register's enable through one gate (about 240 ps for
       ``out_ready``, 210 ps for ``fetch_ready``). ``job_ready`` is a flop with a skid
       buffer.
     - placed timing of the ready paths (runs/), ``test=sustained``,
       ``test=random,seed=1``, ``test=random,seed=2``
     - routed slack at SS after the top's ECO ``out_ready`` +8.9 ps, ``fetch_ready``
       +8.1 ps, ``job_ready`` +96.4 ps (``make paths-top`` on the layout of 281e543),
       placed +64.4, +113.4 and +180.1 ps (runs/placement.rst). The bench runs passed
       in the whole sign-off runs of 182030f.
   * - B2, column 3 strip
     - The base needs about 1,300 um2 against about 630 um2 usable in a 10 um strip, and
       spilling west sends about 950 nets across 641 horizontal tracks.
     - medium
     - Column 3 stands 25 um lower, with its fetch state under column 2. At three tiles
       a column its strip is 14.96 um and the outline 401.328 x 288.36 um, fixed at RTL
       freeze (floorplan log of the current flow run on main).
     - placement congestion map (runs/), floorplan check script
     - routed with no router DRC violation and signed off at the frozen outline, strip
       79.7% full after the ECO (floorplan check of the layout of 281e543,
       runs/sju_top_closure.rst). At placement on the earlier 416.88 x 277.56 um
       outline the tightest spot was 102% in column 3's strip (runs/placement.rst).
   * - B3, merge recurrence
     - At SS with SLVT the two-level cycle is about 610 to 660 ps of 680, so any logic
       ahead of the first level breaks it.
     - medium
     - The held and input registers feed the first level directly, and the choice,
       markers and pads are resolved a cycle ahead.
     - placed timing of the merge node loop (runs/)
     - routed at SS: first cycle +52.2 ps (leaves) and +56.2 ps (root), second cycle
       +65.3 ps and +70.7 ps (``make paths-tile`` on the layout of e64ec4a). Placed:
       +52.7, +55.8, +98.2 and +109.9 ps (runs/placement.rst).
   * - C1, two passes on one lane
     - Row 7 is split into two jobs on tiles 0 and 2 of a column. Both write lane 0, and
       their words interleave with nothing to tell them apart.
     - high
     - The output word carries ``source`` (``k div 2``), and the interface states that
       the two tiles of a lane interleave.
     - ``test=directed`` (two passes of one row)
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16
   * - C2, reset assertion
     - Synchronizers with asynchronous assertion feed synchronously reset registers. A
       reset asserted near a ``clk`` edge clears one handshake flop and not its
       partner, and the running domain sees a transfer that was never sent.
     - high
     - Every reset synchronizer passes assertion as well as release through two plain
       flops in the destination clock. The source keeps toggle and data steady until the
       destination half is held clear.
     - ``test=reset_ring``, ``test=reset_core`` (reset starting in each cycle of a
       transfer, words held on every lane until the third edge after ``rst_n`` falls,
       outputs low from the first edge in test mode), the crossings check of signoff
     - test=reset_ring and test=reset_core passed in the sign-off bench run of a10ff16,
       and with the held-word check in the whole sign-off runs of 182030f, where the
       mutant that takes ``rst_n`` past the synchronizer is caught; the crossings check passes (reset/rst_n, 4 crossings) on the synthesized and placed top of 18c2b0b, with the test-mode bypass as a kit-cell mux (runs/reset_crossing.rst)
   * - C3, control after one reset
     - After a core reset the core has the default ``CONTROL`` while the ring reads the
       written value. After a ring reset the ring reads the default while the core keeps
       the old value.
     - medium
     - ``CONTROL`` is sent again after either reset ends. After a core reset
       ``job_ready`` stays low until it arrives, and a ring reset's defaults reach the
       core with the first transfer after it.
     - ``test=reset_core``, ``test=reset_ring``
     - passed in the whole sign-off runs of 182030f, first in the sign-off bench run of
       a10ff16

The review also worked the following cases and found the plan sound: the two-input
merge rule with ties and pads (20,000 random rows in a model), fold across chunk
boundaries with the whole key, the tile area at 62%, the edge pins (about 20% of the
vertical tracks), the port budgets against the strip's wire lengths, hold between
abutted band registers, the IR split, the SLVT share, and the size of each level against
the sign-off command's capacity.

Review of the signed-off layouts
--------------------------------

A later review read what had landed after both levels were signed off (the whole
sign-off runs of 182030f and 281e543 and the rebuild of ff0dc65) and reported five
items, each with the case that shows it. None changes the architecture, and the RTL
stays as frozen at 18c2b0b.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 28 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Result
   * - S1, stage timing against another reference register
     - The top's route stage gate reads -0.2 ps on the routed database of 281e543,
       where the same database read as sign-off reads it (wires first, then the SDC)
       gives +2.8 ps. The stages before the ECO pick the port budgets' reference
       register from clock arrivals without their wires.
     - low
     - Every stage from the clock tree on reads the SDC once its wires are estimated
       or extracted, and so does the stage gate. The top's route gate states what it
       leaves to the ECO, at most 5 ps, and the ECO's gate holds the routed result
       to zero (aaf5064).
     - ``make gates``, ``make test-gates`` (cases ``deferred_slack``,
       ``deferred_too_far``)
     - every gate passes in the test run of release 1.0 (commit ff2c461), the top's
       route gate at -2.4 ps left to the ECO (runs/sju_top_closure.rst, section "Every
       stage reads the SDC after its wires")
   * - S2, feed points rewritten by sign-off's make target
     - ``make signoff`` wrote flow/sju_tile_power.toml and flow/sju_top_power.toml
       from the layouts just built, so a run could judge feed points that no commit
       holds.
     - medium
     - The feed points are generated into the build folder and compared with the
       committed files, and make stops on a difference (45a6dd8).
     - ``make test-power-sources`` (a moved feed point)
     - make stopped on the moved feed point, and both committed files matched the
       layouts in the release run of ff2c461
   * - S3, tile survivor 16
     - Leaf A's ``first_below_bound`` held at 0 makes the leaf wait for stream 1's
       chunk where it could take stream 0's head. No output changes, and the rate
       drops from 1.985 to 1.983.
     - low
     - The plan's take rule now decides every cycle and says that a node must take
       whenever the rule names a head. A checker bound to every merge node from the
       testbench compares each take with the model's ``merge_take`` (04198b9).
     - ``make bench-sim``, ``make test-take-check``
     - the checker stops 11 of 12 runs of the mutant (the first at 117 ns); sign-off
       refuses a bench that reaches inside the design and runs its mutants on a
       flattened tile, so in its draw 16 survives (29 of 30)
   * - S4, top survivors 11, 19 and 25
     - The sign-off run's own proofs of the three did not finish, so only the bench
       stood behind them.
     - low
     - Each is proved again on the smallest module that holds it, within about
       20 minutes (22db511). The plan notes that ``u_back.u_lower01`` never swaps in
       a step whose chunk is written, which is area that the function does not need.
     - ``make prove-survivors`` (runs/survivor_proofs.rst)
     - 25 proved, 11 proved on the tile at its column position, 19 undecided after
       933 s and still a survivor
   * - S5, thin margins
     - The top held +5.0 ps of setup at sign-off (+2.8 ps in the flow) and flat timing
       differed by -9.24 ps at SS against 10 ps.
     - low
     - What limits each figure, and what would be changed next, is stated in
       runs/sju_top_closure.rst, section "What limits the margins". The views and flat
       timing now time each gate by its tables alone, because the layout timer's delay
       for inputs that switch together cannot be carried by a view (c4cfa75).
     - ``flat-timing``, sign-off's slack check
     - flat timing +0.95 ps at SS and +2.73 ps at FF; top setup +2.3 ps at sign-off
       and +0.1 ps in the flow, in the release run of ff2c461

Review of the clocking plan of release 1.1
------------------------------------------

The clock tree and hold repair of the top changed for release 1.1 (doc/plan.rst,
section "Clock tree", subsections "Port registers" and "Hold repair"). A reviewer who
had no part in the change read only the interface and the plan and reported twelve
findings, graded major, minor or editorial. Rows V1 to V12 follow the reviewer's
order. The fixes are in the plan unless the row says otherwise, and the results are
those of the release run of 0e25cba (runs/release_1.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 28 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Result
   * - V1, port paths against a derated reference
     - The 15 ps window is small next to the 24 to 40 ps that the derates add to every
       port path, the budgets table does not deduct them, and the zero minimum delays
       are an unstated contract. The ECO's hold repair has no setup guard.
     - major
     - "Budgets" now states the derates (5% early and late on every cell and net
       delay, clock and data) and what they cost a port path. The integration notes
       already give every port's minimum delay of zero as an integration limit and the
       reference register by mode, corner and clock. The ECO's repair keeps a round
       only where it closes or gains, so no separate guard was added, and the
       reference stays sign-off's register nearest the mean.
     - sign-off's slack check; runs/sju_top_hold_recovery.rst (hold cells, worst paths)
     - top setup +15.4 ps at SS, hold +6.5 ps at FF at sign-off, 6,307 hold cells
   * - V2, which layout is final
     - The plan named 281e543 as the top's final layout while its clock tables used
       3a0c0a7, and gave no slack of that run.
     - major
     - The plan's opening names the flow of 3a0c0a7 as release 1.1's, and older
       figures name their runs. The pass criterion is sign-off's: every slack at least
       zero after the uncertainties, in both modes and at SS, TT and FF, and the
       project's targets of +10 ps of setup at SS and +5 ps of hold at FF. The ECO's
       margins are the flow's aims.
     - whole sign-off run of the top
     - SIGNOFF PASS at both levels with ``--release``; top +15.4 ps of setup in func at SS, +6.5 ps of hold at FF in both modes
   * - V3, hold judged at FF alone
     - The hold recovery and the gate were described at FF only, and the corners were
       not defined.
     - major
     - The recovery loads both corners and takes the worse hold slack of SS and FF;
       the gate reports both; sign-off checks hold at SS, TT and FF in both modes. The
       plan defines SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C).
     - sign-off's slack check, ``make gate-eco-top``
     - top hold at sign-off +11.8 ps at SS, +10.3 ps at TT and +6.5 ps at FF, the same in both modes
   * - V4, abutted tile clock pins
     - The ECO steps neighbouring pins at SS alone, and the plan said a tile closes hold
       against a launching clock up to 20 ps late, where the adverse case is an early
       launch.
     - major
     - The wording now gives the early launch and the 10 ps that each tile keeps. The
       steps stay judged at SS. ``check-clocks-top`` holds neighbouring pins within
       20 ps at SS and FF in both modes, and ``flat-timing`` checks setup at SS and hold
       at FF through every tile pin against the routed tiles.
     - ``check-clocks-top``, ``flat-timing``
     - pins 14.9 ps apart at SS and 15.8 ps at FF; flat timing within 0.88 ps of the views at SS and 2.73 ps at FF, 0 pins over 10 ps
   * - V5, the tiles' lag
     - The 40 ps lag of the tiles behind the bases has no target, and the paths that it
       moves are not listed.
     - major
     - The clock targets table gives the tile registers' arrival at SS and FF, and
       skew across the block bounds it. Every path that the lag moves (result bus,
       chunk, job, credit, fetch hold, reset, scan in and return, refill lanes) is timed
       by sign-off in both modes at three corners with the tile's views, and at the
       tile pins by flat timing. No window of its own was added.
     - ``check-clocks-top``, sign-off's slack check, ``flat-timing``
     - tile registers at 453.3 to 490.9 ps at SS and 276.2 to 307.4 ps at FF, block skew 89.8 ps at SS; every slack met at sign-off
   * - V6, trust in the hold-cell removal
     - The ECO added nearly four times as many cells as it removed, the parasitics of
       each step are not named, and no capacitance sensitivity is shown.
     - major
     - The plan names the parasitics of each step and the repair's rounds. Of the 1,020
       cells that the ECO's repair added, 74 sit on a chain with a downsized cell; the
       rest pad scan and port paths that the route stage left between 2 and 8 ps, and
       they end at a median of +19.7 ps, since the smallest hold cell gives about 12 ps
       at FF. On the final layout, with every wire capacitance of the open extractor's
       scaled by 0.9 and by 1.1, the router's timer reads +16.3 and +11.0 ps of setup
       at SS and +5.8 and +6.6 ps of hold at FF in both modes.
     - runs/sju_top_hold_recovery.rst, ``make gate-eco-top``
     - ECO gate +12.8 ps of setup and +6.4 ps of hold in both modes; sensitivity as stated
   * - V7, the reference register
     - The plan defined the population of the mean two ways, and the reference moves
       between corners.
     - major
     - The population is the top's own registers, without the tiles'. Sign-off picks
       the register at each corner, and the hand-off SDC carries the one picked on the
       final layout by mode, corner and clock. The integration notes give the mean
       clock arrival at SS, TT and FF. No check that the picks agree was added, since
       they differ by design.
     - ``make handoff-readback``
     - the hand-off SDC times as sign-off within 0.27 ps on 12 items
   * - V8, both modes at once
     - The recovery judges both modes in one timing with the test controls switching,
       which was asserted, not shown, and a capture mode is missing.
     - major
     - The plan now says that the merged view covers the min checks of the functional
       paths of both modes, which share every input and output delay of those checks,
       and leaves out only the paths from the ``scan_en`` and ``test_mode`` ports, on
       which no hold cell lies. The ECO's gate and sign-off judge each mode on its own.
       A capture mode with ``test_mode`` at 1 is not one of the block's modes and was
       not added.
     - ``make gate-eco-top`` (both modes), sign-off's slack check
     - ECO gate: +6.4 ps of hold at FF in each mode; sign-off +6.5 ps at FF in each mode
   * - V9, threshold voltage matching of the port clusters
     - The matching has no stated cost, its comparison changed the hold margin as well,
       and the furthest group is not named.
     - minor
     - The cost is the larger of the cluster's offsets from the mean at SS and FF, and
       a change must lower it by 0.5 ps. At the same margin the step took the response
       registers from -7.4 to +11.2 ps to -3.7 to +8.1 ps at SS, moved the results'
       furthest register from +11.3 to +13.6 ps, and kept 91 fewer hold cells for
       3.2 ps less setup. Clock gate enables stay timed by sign-off's gating checks.
     - ``check-clocks-top`` (``port_groups``)
     - all six groups within 15 ps at SS and FF in both modes; sign-off's own port skew 9.2 ps at SS (12.0 ps in release 1.0)
   * - V10, clock targets not derived
     - The text used a 40 ps window where the tile's skew limit is 60 ps, and the table
       gives limits at SS only.
     - minor
     - The 40 ps is the tile's insertion window (150 to 190 ps), now said so. The port
       groups' window holds at SS and FF. The targets of release 1.0 were not derived
       again, and ``ring_clk``, a small tree of its own, has no rows.
     - ``check-clocks-top``
     - every clock check passes at SS and FF in both modes
   * - V11, margins and the hold-cell budget
     - The margins of the stages and of the ECO are not derived, and nothing caps the
       hold cells.
     - minor
     - The plan derives the ECO's 8 ps and 10 ps from the sign-off targets and the
       extractors' difference. Slack counts after the 8 ps hold uncertainty. The cell
       check holds the top to 6,500 hold cells, and the ECO's gate fails on any router
       violation after its routes.
     - ``check-cells-top`` (``hold_cells``), ``make gate-eco-top``
     - 6,307 hold cells; 0 router violations after the ECO
   * - V12, contradictions in the text
     - 18.4 ps against 15.8 ps at FF, 24 ps against 30 ps of derate gap, an uncited
       "mode ``shift`` gives the same", an unstated direction of the slew fix, two
       accounts of the ECO's repair, and one step told twice.
     - editorial
     - Each figure now names its run, the derate gap reads about 24 ps at FF, the slew
       fix takes the next faster threshold voltage, the ECO row and "Hold repair"
       agree, and the floorplan section refers to "Hold repair".
     - this review
     - fixed in doc/plan.rst (698fdaa)

Review of the derivative sju16
------------------------------

The derivative (doc/plan.rst, section "Derivative sju16") was reviewed twice. The design
review of the derivative's plan gave findings S1 to S3 before any work. Once the
derivative's section of the plan was written, a reviewer who had no part in it, given
only the interface and the plan, worked it through and reported findings W1 to W5, which
follow the reviewer's order. Results are those of runs/sju16_first_pass.rst and
runs/sju16_throughput.rst, and, where a row names it, of the release 1.2 run
(runs/release_1.2.rst).

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 28 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Result
   * - S1, the tile's die-area cap
     - Near 1.4:1 the flow's rounding of the height puts a 105 um tile at 7,113 to
       7,115 um2, over the released cap of 7,069.6 um2; only 246 steps fit, with no
       room for any change of the cells.
     - medium
     - The derivative's limits carry no die-area cap. Both outlines are derived from the
       first floorplan at four tiles (plan, "Tile outline", "Block outline") and fixed in
       the derivative's settings; they join the limits once locked.
     - floorplan log; ``check-floorplan`` (outline, columns, keep-out)
     - 105.408 x 67.500 um (7,115.0 um2) and 461.808 x 329.400 um (1.40:1); 9 of 9
       floorplan rules at each level
   * - S2, a four-tile fix changing the released block
     - A deeper queue for position 3 would pass the unchanged testbench at three tiles
       and still change the released netlists and layouts.
     - medium
     - The RTL's only change is the define read by the parameter default, and the
       derivative's values live in its own settings files, read after the released ones.
       No RTL change for throughput was needed.
     - runs/sju16_throughput.rst, section "Released configuration's layouts"
     - released synthesis netlists, routed DEFs and ECO netlist identical to release
       1.1's from a fresh clone of 8080356
   * - S3, the derivative's views under the released names
     - A library or GDS merge holding both sets keeps one ``sju_tile`` and one
       ``sju_top`` and builds the block with the wrong tile.
     - medium
     - The derivative's hand-off set renames GDS structures, LEF macro, Liberty cells and
       netlist modules to ``sju16_tile`` and ``sju16_top`` (plan, "Hand-off names").
     - the derivative's hand-off read-back (``make CONFIG=sju16 handoff-readback``)
     - release 1.2: no ``sju_tile`` or ``sju_top`` in the set's 19 files; 12 items within
       0.13 ps of sign-off, flat timing of the renamed views within 2.31 ps
   * - W1, the mesh offset against every column's edges
     - With straps taken as centred at the offset, 3.52 um puts the bottom, top and
       middle edges of columns 0 to 2 0.18 um inside a strap, and no offset clears all
       20 edges.
     - high
     - Not confirmed. In the DEF the M8 VDD straps run from the offset plus 3.68 um,
       2 um wide, with VSS 3.6 um below, every 10.8 um; at 3.52 um every column's
       bottom and top edge lies at least 0.5 um from a strap. Abutted tiles' grid
       regions overlap, so only a column's outer edges bound a region. The floorplan
       check holds each outer edge 0.5 um clear of every M8 strap at the derivative's
       top (``mesh_edges``). The released mesh is reported and not judged: its VSS
       straps lie 0.22 um above and 0.48 um below columns 0 to 2, wholly outside them,
       and its layout is frozen.
     - ``check-floorplan`` and ``make test-check-floorplan-mesh``; router DRC after the
       route and the ECO; sign-off ``drc``
     - every edge 0.90 um clear at 3.52 um; the check fails at the first run's 5.0 um
       (column 3's edges 0.00 um from VDD); 0 router violations (80 on V7 at 5.0 um);
       sign-off ``drc`` of both levels passes
   * - W2, the outline fixed and yet moving
     - 47.1 um2 more top cells (0.42%) raise the strip by 0.54 um and move every tile
       edge, the mesh against them and the bumps.
     - medium
     - The strip is fixed at 45.90 um (``fixed_strip_height``), and the floorplan log
       says when the cells ask for more; the strip's utilization check takes up growth.
     - floorplan log, ``check-floorplan`` (utilization)
     - strip 66.5% full after placement, 75.7% after the first pass's ECO and 73.4% after
       release 1.2's
   * - W3, round trip at ``L`` = 8
     - Position 3 has 3 + 6 + 8 = 17 cycles, not 18.
     - low
     - Corrected in the plan: counted at the ports the round trip is ``k + 5 + L``,
       16 cycles at position 3, which two chunks in flight cover; the 1.738 is the random
       workload's fall from uneven use of the streams.
     - ``test=latency``
     - 1.738 at position 3
   * - W4, current a bump
     - The 3% a bump could not be reproduced; counted per rail the VDD bumps carry 6%
       more and the VSS bumps 7% less.
     - low
     - The plan now gives the bump counts of the feed point script: 88 VDD and 77 VSS
       bumps, against 70 and 54 in the released block.
     - sign-off ``ir`` of ``sju16_top``
     - VDD 1.48%, VSS 1.45% (at most 2%) at 393.7 mW in the first pass; 1.57% and 1.66% at
       390.8 mW in release 1.2
   * - W5, 32 elements a cycle and the job port
     - 16 tiles at full rate need 8 / n descriptors a cycle, so full rate needs streams
       of at least 8 chunks.
     - low
     - Stated in the plan.
     - plan, "Throughput at four tiles"
     - text only

The design review of the derivative left four items to be decided by runs. The reviewer
of the plan added others, answered in the same way below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Answer and run
   * - CI time with both configurations
     - 1,223 s for the whole test command of 08428df from an empty build folder, 806 s of
       it for ``make ci`` with both configurations side by side (the derivative's
       eight-thread top beside the released one), while a whole sign-off run of
       ``sju16_top`` ran on the same machine; 1,330 s for that of c455c29 in the release
       1.2 run, 768 s of it for ``make ci`` (runs/release_1.2.rst)
   * - The top's drop with about 3% more current a bump
     - VDD 1.48% and VSS 1.45% at the top (at most 2%), against 1.40% and 1.55% for the
       released block, at 393.7 mW on 88 VDD and 77 VSS bumps; the tile 0.94% and 0.97% (at
       most 1%) with six feed rows of each rail (whole sign-off runs)
   * - Block insertion with the farthest tile pin about 454 um from the clock pin
     - 549.4 ps at SS (at most 650), block skew 49.9 ps, once the tile pins have a tree
       of their own; with one tree the top's registers alone reached 681 ps
       (``check-clocks-top``, runs/sju16_first_pass.rst). With the estimates from the
       extraction rules, 494.3 ps and 68.6 ps in release 1.2, with the tiles' registers
       about 46 ps after the top's (runs/sju16_clock_relationship.rst)
   * - The core reset's length at four tiles
     - The chain needs 3 + 64 + 5 = 72 cycles; the bench's shortest core reset is 96
       cycles, and the three reset runs and every other run pass at four tiles
       (runs/sju16_throughput.rst). No run shortens the reset toward 72 cycles.
   * - Credits and lane storage at ``T`` = 4
     - The RTL sizes credits and storage from ``TILES_PER_COLUMN``; the sustained,
       lanes and reset runs pass at four tiles with every position at or above 1.964.
   * - ``sju16_tile``'s own insertion
     - 170.2 to 183.2 ps at SS (``check-clocks-tile``), against the 175 ps that the
       register root's delay aims at
   * - Hold with the separate tile tree
     - Hold at FF +5.3 ps in the ECO's gate on the open extractor's wires, +5.2 ps at sign-
       off (a tile's result bus into column 2's output lane);
       12,150 hold cells, strip 75.7% full (``check-cells-top``). In release 1.2, with
       the tiles clocked about 46 ps after the top's: +8.1 ps in the ECO's gate, +6.3 ps at
       sign-off (a scan path in column 3's base), 6,221 hold cells (at most 8,500),
       strip 73.4%
   * - Abutted tile pins
     - within 11.7 ps at SS and 9.5 ps at FF (``check-clocks-top``); 10.5 ps and 7.7 ps
       in release 1.2
   * - Refill feedthrough across three tiles
     - +211.6 ps of setup at SS through every refill pin in flat timing of the final
       layout, against +12.1 ps for the worst tile pin
   * - Hand-off names beyond the two top modules
     - Each level's netlist is one flat module, so no submodule name is shared between
       the two sets; the read-back fails on any file that still names ``sju_tile`` or
       ``sju_top`` (doc/integration.rst, "Derivative sju16")
   * - The top's survivors 6, 20, 23, 24, 100 and 103
     - 6, 24 and 100 proved equivalent on their modules, 23 and 103 killed by benches
       that pass on the RTL and fail on the mutated copies (``make kill-survivors16``,
       in CI). 20 stays a survivor: it is the released block's 19 in the same module,
       and its PDR proof ended undecided after 841 s without a counterexample, because
       the sequential step (the four held values are sorted and start no higher than
       every chunk that the leaf takes) rests on the plan's argument and not on a proof
       (runs/survivor_proofs.rst, "Survivors of the 16-tile block")
