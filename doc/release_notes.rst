Giresun-SJU release notes
=========================

The Giresun-SJU join unit is handed to chip integration as a hard block hardened in
ASAP7 at 680 ps (1.47 GHz at SS, 0.63 V, 100 C), in two configurations from the same
RTL: ``sju16_top`` with 16 merge tiles ``sju16_tile`` in four columns of four (from
release 1.2), and ``sju_top`` with 12 merge tiles ``sju_tile`` in four columns of three
(releases 1.0 to 1.3).

Release 1.3
-----------

Release 1.3 is tag ``v1.3``, signed off at all four levels with ``--release`` from a fresh
clone of commit 2d9a98a and an empty build folder, the derivative top at 3cb967c
(runs/release_1.3.rst). It mends the
copy of ``idle`` and the counters after a ring reset, which releases 1.0 to 1.2 hold. The
tops were laid out again from synthesis in both configurations, and the tiles, the
levels, clocks, modes, port names and the locked limits stay as they were.

Changes
~~~~~~~

* A ring reset no longer touches the copy of ``idle`` and the counters in the ring
  domain. Up to release 1.2 the status transfer was cleared by either reset, so the
  first frame after a ring reset read ``STATUS`` with ``idle`` 1 and every counter at 0
  while the core ran on. It is now cleared by the core reset alone, both halves in order
  through a new synchronizer (``u_status_clear_to_core``), so a read in the first frame
  after a ring reset of any length returns the live values, and a core reset still reads
  0x0007 and zero counts (688531f; design review L3).
* The bench's ``test=reset_ring_status`` reads the registers first after ring resets of
  the minimum length and of 40 cycles, and it fails on release 1.2's RTL. Sign-off allows
  twelve runs, so in the tops' run lists it takes the place of ``test=random,seed=2``; the
  tiles' lists keep every run.
* The tops were laid out again from synthesis in both configurations; the tiles do not
  change. The top's ECO gained two steps for the port registers' clocks: each chain on
  ``clk`` starts at a flop near the mean clock arrival, and a port register that stays
  more than 12 ps from the mean moves to a nearby leaf of the same clock source
  (doc/plan.rst, "Port registers"). On the new layout of ``sju`` two chains began on
  flops at +22.3 and +21.2 ps from the mean, and once they were moved the budgets'
  reference register changed, so that a fetch port register read +15.3 ps; the
  project's clock check allows 15.
* The ECO's hold recovery downsizes, and no longer tries to remove, a hold cell in front
  of a cell kept from repairs; a trial layout had stopped the ECO there.
* The clock check's case ``port_window_pass``, which runs the port group rule on the
  placed top before its clock tree, opens its window from 2.5 to 3.5 ns, since the new
  placement of ``sju`` spreads the fetch group to 2.53 ns; its late register case now
  puts the register 4.5 ns out (2d9a98a).
* The derivative top's sign-off configuration sets ``patience`` to 4, which gives each
  tool 80 minutes. Its timing audit at SS ran past 60 minutes in the first release run
  (3cb967c, runs/release_1.3.rst).
* The interface, the integration notes and the plan state port behaviour where a reader
  looked for it: the round trip at the ports is ``k + 5 + L``, the sustained rate's two
  figures are tied to their streams, and the register reads, the time a ``CONTROL`` write
  takes, stopped clocks and the words at a ring reset's edge are given.

Targets
~~~~~~~

The release run and the project's own checks on the same layouts, against release 1.2's
release run. The tiles read as at release 1.2 in every figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``sju`` 1.2
     - ``sju`` 1.3
     - ``sju16`` 1.2
     - ``sju16`` 1.3
   * - Setup at the top, func, SS (sign-off)
     - at least +10 ps
     - +15.4 ps
     - +13.3 ps
     - +11.6 ps
     - +12.5 ps
   * - Hold at the top, worst mode and corner (sign-off)
     - at least +5 ps
     - +6.5 ps
     - +6.4 ps (at FF)
     - +6.3 ps
     - +5.5 ps (at SS)
   * - Hold cells at the top (``check-cells-top``)
     - at most 6,500 and 8,500
     - 6,307
     - 5,559
     - 6,221
     - 7,776
   * - Block insertion and skew, SS
     - at most 650 ps and 120 ps
     - 490.9 ps, 89.8 ps
     - 484.5 ps, 94.3 ps
     - 494.3 ps, 68.6 ps
     - 494.3 ps, 53.4 ps
   * - Abutted tile pins, SS and FF
     - within 20 ps
     - 14.9 and 15.8 ps
     - 13.3 and 12.6 ps
     - 10.5 and 7.7 ps
     - 8.3 and 7.4 ps
   * - Port registers from the reference, SS and FF
     - within 15 ps
     - 13.6 and 9.4 ps
     - 12.0 and 5.5 ps
     - 11.0 and 7.7 ps
     - 7.7 and 7.2 ps
   * - Static drop at the top (VDD, VSS)
     - 2%
     - 1.40%, 1.55%
     - 1.40%, 1.64%
     - 1.57%, 1.66%
     - 1.59%, 1.72%
   * - Top power, TT, sustained run
     - reported
     - 270.5 mW
     - 270.4 mW
     - 390.8 mW
     - 390.7 mW
   * - Top cell area (tiles left out)
     - reported; below 10,520 um2 for ``sju``
     - 10,009.3 um2
     - 9,966.4 um2
     - 13,109.4 um2
     - 13,127.1 um2
   * - Mutants of the top, all and control
     - 85% of 30, 70% of 20
     - 27 and 20
     - 27 and 20
     - 26 and 18
     - 26 and 18

Listed
~~~~~~

* Release 1.2 (tag ``v1.2``) holds the bug; integrators of that release should not
  read ``STATUS`` or the counters in the first frame after a ring reset.
* The tops' bench lists no longer run ``test=random,seed=2``, which the tiles' lists
  still run on the same bench and RTL; coverage stays 100% of lines and branches at both
  tops, and the mutant scores are as listed above.
* The hand-off sets were built again from these layouts and read back: ``sju``'s 12
  items lie within 1.02 ps of sign-off (0.27 ps at release 1.2), and ``sju16``'s within
  0.38 ps (0.13 ps), with no old name in its 19 files. The sets' other listed items, from
  release 1.2's sets, were not measured again.
* The derivative top's margins are +12.5 ps of setup and +5.5 ps of hold, against +10
  and +5; its hold is now the thinner of the two.
* Every other item listed at release 1.2 below stays listed.

Release 1.2
-----------

Release 1.2 is tag ``v1.2``, signed off at all four levels with ``--release`` from a fresh
clone of commit 7344b57 and an empty build folder (runs/release_1.2.rst); the tag adds
the derivative's clock tree stage gate fix of c455c29, which changes no flow or sign-off
input, and the release records. It releases the derivative
``sju16``, 16 tiles in four columns of four, as ``sju16_tile`` and ``sju16_top`` beside
the 12-tile block of release 1.1, which it keeps as released: the released
configuration's synthesis netlists, routed DEFs, ECO netlist and tile views came out byte
for byte as those of a fresh build of 0e25cba. The RTL, the testbench, the levels,
clocks, modes, port names and the locked limits stay as they were, and the lock now
holds both derivative outlines as die-area goals.

Changes
~~~~~~~

* The derivative's top estimates its wires from the kit's extraction rules at the clock
  tree and route stages (``clock_estimate_from_rules``). The stock estimate prices the
  tile pins' tree at its layers' values at default spacing and does not model the tree
  builder's double spacing, so it read the tile pins about 60 ps later than extraction
  and the register tree's root was judged about 60 ps too long; the tiles' registers
  then came 16 ps before the top's. With the rules' estimate and a lead of 170 ps
  (doc/plan.rst, "Clock tree at four tiles") the tiles' registers come about 46 ps after
  the top's, the estimates hold within 6 ps from the tree to the ECO, and the top needs
  6,221 hold cells where the first pass needed 12,150, 1,825 of them ahead of the output
  lanes where it needed 5,736 (runs/sju16_clock_relationship.rst). The released top keeps
  the stock estimate, on which its tree was set.
* The trial with a 132 ps lead fell at the route stage because the global-route repair
  strung slew buffers on a select net of column 0's fetch port and then took back the
  setup repair that mended it, as it cost hold; the record gives the log lines.
* The floorplan check holds every outer column edge 0.5 um clear of each M8 strap at the
  derivative's top (``mesh_edges``, design review W1). It fails on the first run's mesh
  offset, whose 80 V7 cut spacing faults it would have caught, and passes at 3.52 um
  (``make test-check-floorplan-mesh``, runs/sju16_mesh_rule.rst).
* The derivative's top survivors: 6, 24 and 100 are proved equivalent on their modules,
  23 and 103 are killed by benches that pass on the RTL and fail on the mutated copies
  (``make kill-survivors16``, in CI), and 20 stays listed (runs/survivor_proofs.rst,
  "Survivors of the 16-tile block"). The sign-off draw is unchanged.
* The derivative tile's 21.5 mW against the released tile's 19.39 mW is activity, not
  layout: with each layout timed on the other's activity, the activity accounts for
  2.23 mW and the derivative's layout draws 0.11 mW less at equal activity; slot 1 of the
  base tile's buses carries a word in 86% of the cycles at four tiles against 44% at three
  (doc/plan.rst, "Power at four tiles"). No layout change was made.
* The derivative's hand-off set renames every file and every name in it to
  ``sju16_tile`` and ``sju16_top`` as it is copied in (doc/plan.rst, "Hand-off names";
  design review S3). Its read-back finds no ``sju_tile`` or ``sju_top`` in any of its
  files, matches the renamed views with those that sign-off read, and times the 16
  tiles flat on the set's views and netlists (doc/integration.rst, "Derivative
  sju16").
* The project's cell check holds the derivative's top to at most 8,500 hold cells (the
  released block's 6,307 scaled to 16 tiles is about 8,400).

Targets
~~~~~~~

The released configuration's figures are those of release 1.1 in every item (its
layouts are the same, and its release 1.2 run reads the same figures; runs/release_1.2.rst).
The derivative's figures below come from its release run (runs/release_1.2.rst) and,
for comparison, from its first pass (runs/sju16_first_pass.rst, commit 8080356).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``sju16`` first pass
     - ``sju16`` release 1.2
   * - Setup at the top, func, SS (sign-off)
     - at least +10 ps
     - +13.4 ps
     - +11.6 ps
   * - Hold at the top, FF (sign-off)
     - at least +5 ps
     - +5.2 ps
     - +6.3 ps
   * - Hold cells at the top (``check-cells-top``)
     - at most 8,500
     - 12,150
     - 6,221
   * - Strip fill under the columns
     - 55% to 80%
     - 75.7%
     - 73.4%
   * - Tile insertion, every instance, SS
     - 150 to 190 ps
     - 170.2 to 183.2 ps
     - 170.2 to 183.2 ps
   * - Block insertion and skew, SS
     - at most 650 ps and 120 ps
     - 549.4 ps, 49.9 ps
     - 494.3 ps, 68.6 ps
   * - Abutted tile pins, SS and FF
     - within 20 ps
     - 11.7 and 9.5 ps
     - 10.5 and 7.7 ps
   * - Port registers from the reference, SS and FF
     - within 15 ps
     - 11.9 and 6.8 ps
     - 11.0 and 7.7 ps
   * - Flat timing at the 16 tiles' pins, SS and FF
     - within 10 ps
     - 1.40 and 3.98 ps
     - 2.23 and 3.99 ps
   * - Static drop at the top (VDD, VSS)
     - 2%
     - 1.48%, 1.45%
     - 1.57%, 1.66%
   * - Top power, TT, sustained run
     - reported
     - 393.7 mW
     - 390.8 mW
   * - Top cell area
     - reported
     - 13,520.0 um2
     - 13,109.4 um2
   * - Tile power and drop
     - reported; 1%
     - 21.5 mW; 0.94%, 0.97%
     - 21.5 mW; 0.94%, 0.97%
   * - Hand-off read-back
     - within 10 ps of sign-off, no old name
     - none (no set)
     - 12 items within 0.13 ps; no old name in 19 files

Listed
~~~~~~

Nothing is open at sign-off, and no item is pending. These items are listed for release
1.2, beside those of release 1.1 below:

* Survivor 20 of the derivative's top is undecided: it is release 1.0's 19 in the same
  module, its PDR proof ended after 841 s without a verdict, and no bench kills it.
* Survivor 103 is killed by a bench of the refill queue alone, not by a bench of the
  whole block; survivor 23's bench is likewise a unit bench of the job lane.
* The flat read-back of the derivative's set times the tiles with the routed tile's
  SPEF from the build. With the set's own tile SPEF, extracted as sign-off extracts it,
  the views read up to 13 ps pessimistic against flat timing at a few pins.
* The released block's mesh is reported, not judged, by the mesh rule: its VSS straps
  lie 0.22 um above and 0.48 um below columns 0 to 2, outside them, and its layout is
  frozen. Its router and sign-off DRC are clean.
* Thin margins of the derivative: setup at the top is +11.6 ps at sign-off against the
  +10 ps asked, on a response input; the tile's VSS drop is 0.97% of its 1%; the tile's
  cells fill 71.9% of its free core, where the floorplan check allows 72%; the top's
  static drop is 1.66% on VSS of its 2%.
* The derivative's response inputs keep +6.3 ps of hold at FF or more with the
  specification's ``BUFx4`` driver. With an ideal input edge, as the session that writes
  the FF view times them, five response intake registers of columns 2 and 3 read -2.2 to
  -0.7 ps (``rsp_data[1611]`` worst). Drive them with an edge no sharper than that
  cell's, or keep 2.2 ps more hold at these ports in the chip.
* The derivative's clock tree stage gate in ``make ci`` reads +3.7 ps of setup at SS on
  the stage's own estimate; with the stock estimate it read -0.7 ps and stopped
  ``make ci`` at 7344b57, which c455c29 answers.
* The scripts that split the tile's power between layout and activity were run by hand
  on the routed tiles in OpenSTA and are not in the repository; the plan gives their
  figures.
* The derivative's top was judged with the tiles' views; the tiles' own registers enter
  its clock figures only through ``check-clocks-top`` and flat timing, as in the
  released block.

Rebuild and check
~~~~~~~~~~~~~~~~~

From a clean checkout of tag ``v1.2``, with the tools of tools/README.rst installed::

   make -k signoff SIGNOFF_FLAGS=--release
   make handoff && make handoff-readback
   make CONFIG=sju16 handoff && make CONFIG=sju16 handoff-readback
   scripts/run_tests.sh

The first command builds both configurations to GDS and runs the four sign-off runs and
the project's own checks, one configuration after the other. Run no two top sign-off
runs side by side on a 48 GB machine: the release run's memory reached 42 GB with one top
run and three smaller jobs beside it.

Release 1.1
-----------

Release 1.1 is commit 0e25cba, signed off at both levels with ``--release`` from a fresh
clone and an empty build folder (runs/release_1.1.rst). It keeps the RTL, the tile's
layout and views, the outlines, the testbench and the locked limits of release 1.0, and
changes the top's clock tree and hold closure (runs/sju_top_hold_recovery.rst).

Changes
~~~~~~~

* Every hold repair of the top pads only the ends that miss its margin. The router's
  repair had also padded ends that already met it, which put 1,934 buffers on a routed
  top where two ends missed. This alone took the top from 13,177 hold cells to 5,604
  (run 1 of runs/sju_top_hold_recovery.rst).
* The ECO removes or downsizes every hold cell that the extracted wires do not need,
  with the test controls switching so that both modes are judged, then repairs setup
  to 10 ps and hold to 8 ps. In the release run it removed 277 cells and downsized
  2,458. With these margins the top's setup at sign-off rose from +2.3 ps to +15.4 ps
  and its hold from +5.2 ps to +6.5 ps (runs 2 to 6).
* The ECO gives the driver of each cluster of port registers the threshold voltage that
  brings the cluster nearest the mean clock arrival at both SS and FF. The response
  registers moved from -7.4 to +11.2 ps of the reference at SS to -3.7 to +8.1 ps,
  sign-off's own port skew fell from 12.0 to 9.2 ps at SS, and the top kept 91 fewer
  hold cells for 3.2 ps less setup (runs 5 and 6).
* The ECO's gate and the top's clock checks read the open extractor's wires, which agree
  with sign-off's: the gate reads +6.4 ps of hold where sign-off reads +6.5 ps. The
  router's extraction reads 11% more capacitance, all of it ground on the metal over
  the cell rows, and no option of it agrees within 3% (``make compare-extraction``).
* The clock check lists every budgeted port group's registers against the reference
  register, within 15 ps at every corner and mode, and the cell check counts the hold
  cells (at most 6,500) and reports what fills the strip. ``make
  capacitance-sensitivity`` times the final top with its wire capacitance scaled by
  0.9 and 1.1.
* The tiles stay clocked two buffers after the bases: without the lag the top needed
  1,214 more hold cells and missed the 6,500 (run 4), for half the block skew.

To rebuild and check release 1.1, run the commands of "Rebuild and check" below in a
clean checkout of 0e25cba.

Targets
~~~~~~~

The figures of release 1.1 come from its release run (runs/release_1.1.rst), those of
release 1.0 from the release run of ff2c461 (runs/release_1.0.rst). The tile's figures
are the same in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - Release 1.1
   * - Hold cells at the top (``check-cells-top``)
     - at most 6,500
     - 13,177
     - 6,307
   * - Strip fill under the columns
     - at most 80%
     - 79.9%
     - 76.0%
   * - Setup at the top, func, SS
     - at least +10 ps
     - +2.3 ps
     - +15.4 ps
   * - Hold at the top, FF, both modes
     - at least +5 ps
     - +5.2 ps
     - +6.5 ps
   * - Block skew at SS (``check-clocks-top``)
     - at most 91.1 ps
     - 91.1 ps
     - 89.8 ps
   * - Block insertion at SS
     - at most 650 ps
     - 492.8 ps
     - 490.9 ps
   * - Top power, TT, sustained run
     - at most 271.9 mW
     - 271.9 mW
     - 270.5 mW
   * - Top cell area
     - below 10,520 um2
     - 10,520.3 um2
     - 10,009.3 um2
   * - Static drop at the top (VDD, VSS)
     - 2%
     - 1.40%, 1.55%
     - 1.40%, 1.55%
   * - Flat timing at the tile pins
     - within 10 ps
     - +0.95 ps at SS, +2.73 ps at FF
     - +0.88 ps at SS, +2.73 ps at FF
   * - SLVT share at the top
     - at most 32%
     - 10.1%
     - 7.6%
   * - Hand-off read-back
     - within 10 ps of sign-off
     - 12 items within 3.3 ps
     - 12 items within 0.27 ps

Listed
~~~~~~

Nothing is open at sign-off, and no item is pending. The survivors of release 1.0 stay
as listed below. These items are listed for release 1.1:

* The router's extraction does not agree with sign-off's within 3% on the top's nets.
  The ECO's margins make up for it, and its gate and the clock checks read the open
  extractor's wires, but the repair rounds inside the router's ECO command time with
  the router's own.
* The threshold voltage matching of the port clusters moves each cluster's mean, not
  single registers. The results' furthest register (``u_output_lane.u_pointers.q[4]``
  of column 0, lane 0) is 13.6 ps after the reference at SS, within the 15 ps window.
* The ECO steps the tile clock pins on the slow corner alone; the pins are 14.9 ps
  apart at SS and 15.8 ps at FF.
* With every wire capacitance scaled by 0.9, hold at FF reads +5.8 ps on the final
  layout in the router's timer, 0.6 ps less than on the extracted wires; scaled by 1.1,
  setup at SS reads +11.0 ps (runs/sju_top_hold_recovery.rst).
* The block has no capture mode with ``test_mode`` at 1 and ``scan_en`` at 0.
* The job inputs keep +6.5 ps of hold at FF with the specification's ``BUFx4`` driver.
  With an ideal input edge, as the session that writes the FF view times them, they
  read -1.5 ps (``job_data[57]``); release 1.0 read +2.9 ps there. Drive them with an
  edge no sharper than that cell's, or keep 2 ps more hold at these ports in the chip.
* The router's own extraction gives the job inputs' view session above, and the block's
  Liberty views are written on it, not on the open extractor's wires.
* Of release 1.0's thin margins, the top's setup (+2.3 ps) and the strip (79.9% full)
  are answered; hold at the top is +6.5 ps and in the tile +8.6 ps, and block skew at
  SS is 89.8 ps against 120 ps.

Release 1.0
-----------

Release 1.0 is commit ff2c461, signed off at both levels with ``--release`` from a fresh
clone and an empty build folder (runs/release_1.0.rst). It stays buildable from that
commit. What follows describes it as released; its figures are those of its release
run.

Contents
~~~~~~~~

* The RTL of both levels, frozen at commit 18c2b0b, with ``TILES_PER_COLUMN`` = 3. The
  block sustains 12 x 1.985 = 23.8 elements per cycle in at a response time of 4 cycles.
  The specification's 32 elements per cycle would need 16 tiles, four a column.
* The specification (doc/interface.rst, doc/plan.rst), the integration notes
  (doc/integration.rst) and the review record (doc/design_review.rst).
* The self-checking testbench with its reference model and twelve runs, and the take
  check of every merge node in the four-state bench.
* Constraints by mode (``func`` and ``shift``) for both levels, the flow from synthesis
  through the top's ECO, the stage gates, and the sign-off configurations with the
  locked limits and the outline goals.
* The hand-off set, built by ``make handoff``.

Hand-off set
~~~~~~~~~~~~

``make handoff`` writes each level's set under build/handoff/ with a MANIFEST.tsv that
gives every file's size and SHA-256 sum, and whether it came out byte for byte the same
when the views, SPEF, SDC and GDS were written a second time. The block's folder holds
the tile's files too.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sju_top.gds``, ``sju_tile.gds``
     - layouts, the block's with the tile's cells merged in
   * - ``sju_top.lef``, ``sju_tile.lef``
     - abstracts
   * - ``sju_top.v``, ``sju_tile.v``
     - netlists after routing (the block's after its ECO, with ``sju_tile`` as a macro)
   * - ``sju_top.spef``, ``sju_tile.spef``
     - parasitics of the routed wires, extracted as sign-off extracts them
   * - ``sju_top.sdc``, ``sju_tile.sdc``
     - hand-off constraints of both modes, with the budgets' reference registers of
       the final layout
   * - ``sju_top_ss.lib``, ``sju_top_tt.lib``, ``sju_top_ff.lib``, and the same for
       ``sju_tile``
     - timing views at SS, TT and FF, each written in a session of its own

In the release run the LEF, Liberty and SDC files of both levels came out the same on
the second build, each GDS differed in its time stamps only and each SPEF in its date
line. ``make handoff-readback`` times the block from the set alone in the
sign-off timer, at SS and FF in mode ``func`` and at SS in mode ``shift``, and compares
12 slack items with the sign-off run: every item agreed within 3.3 ps in the release run, against the views' 10 ps.

Closed
~~~~~~

Both levels give ``SIGNOFF PASS`` with ``--release`` in one clean run, and the project's
own checks pass on the same layouts. Since the previous sign-off (the runs of 182030f
and 281e543):

* Every stage from the clock tree on reads the SDC after its wires, as sign-off does,
  and every stage gate of ``make ci`` reads it the same way. The top's route stage
  leaves -2.4 ps to the ECO, which its gate states, and the ECO holds the result to
  zero (runs/sju_top_closure.rst).
* The timing views and the flat timing check time each gate by its tables alone, since
  the layout timer's delay for inputs that switch together cannot be carried by a view.
  Flat timing now agrees within 0.95 ps at SS and 2.73 ps at FF.
* ``make signoff`` stops when the feed points of the layouts just built differ from the
  committed ones.
* The take rule of the merge nodes decides every cycle, and a testbench check holds
  every node to it.
* The top's surviving mutants 25 and 11 are proved equal on their modules.
* The hand-off set, its manifest and its read-back.

Open or listed
~~~~~~~~~~~~~~

Nothing is open at sign-off. These items stay listed:

Surviving mutants
  Tile mutant 16 (leaf A never takes stream 0's head early) changes no output. The take
  check stops it in 11 of 12 runs of the four-state bench, but sign-off refuses a bench
  that reaches inside the design and runs its mutants on a flattened tile, so it
  survives in sign-off's draw (29 of 30). Top mutant 19 (one bit of the leaf network's
  ``u_lower01`` stuck at 0) stayed undecided within its 20-minute bound and is still a
  survivor; the plan notes that this compare-exchange never swaps in a step whose chunk
  is written. Top mutants 11 and 25 are proved equal but stay survivors in sign-off's
  draw, whose own proof does not finish on the whole top (runs/survivor_proofs.rst).

Thin margins
  Setup at the top is +2.3 ps at sign-off and +0.1 ps in the flow, on the
  response inputs, where hold cells sized by the tree and route stages cost up to about
  40 ps more setup than the final wires need. Hold is +5.2 ps at the top and
  +8.6 ps in the tile, both on scan paths. The strip is 79.9% full against the
  floorplan check's 80%, and block skew is 91.1 ps at SS against 120 ps, since the tiles
  are clocked two buffers after the bases. Nothing misses (runs/sju_top_closure.rst, section "What
  limits the margins").

Weaknesses
  * The tile's route stage starts detailed routing with up to 8 overflowing gcell
    edges (4 in this build), which the router cleared.
  * The top's route-stage hold repair leaves out a hold cell that would leave under
    15 ps of setup on the global routes, so the ECO pads those paths on the extracted
    wires, and its result depends on that one stage.
  * The top's result moved with small changes of the tile's views: on the same flow
    the M2-routed tile first gave 18,559 hold cells and a route stage 8 ps short, which
    the tile clock lag and the route-stage hold rule answered (runs/sju_top_closure.rst).
  * The flow's own stages time with the layout timer's extraction, which reads 11%
    more wire capacitance than sign-off's, and with its delay for inputs that switch
    together. Both make the flow pessimistic; the hand-off SPEF and the views follow
    sign-off instead.
  * The take check and the model's ``merge_take`` were both written from the plan as
    restated after reading the RTL, and the check reads the RTL's own ``active`` and
    ``held_valid``, so a fault there would be copied rather than caught.
  * The proofs of survivors 11 and 19 use a behavioural model of the kit's clock gate,
    and the input assumptions of 19 are not proved on the column base.
  * The ECO steps the tile clock pins on the slow corner alone.

Targets
~~~~~~~

Every figure comes from the release run of commit ff2c461 (runs/release_1.0.rst): the
whole sign-off runs with ``--release`` and, where named, the project's own checks on the
same layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
   * - Clock
     - 680 ps at SS, every mode and corner
     - tile +25.3 ps setup, +8.6 ps hold; top +2.3 ps setup, +5.2 ps hold
   * - Tile insertion and skew
     - 150 to 190 ps at SS, at most 60 ps
     - 169.6 to 184.9 ps, 15.3 ps (``check-clocks-tile``)
   * - Block insertion and skew
     - at most 650 ps and 120 ps
     - 492.8 ps and 91.1 ps at SS (``check-clocks-top``)
   * - Model agreement
     - 10 ps at SS and FF at every tile port
     - +0.95 ps at SS, +2.73 ps at FF (``flat-timing``)
   * - Static drop
     - 3% in all, 1% in the tile and 2% at the top
     - tile 0.86% and 0.76%, top 1.40% and 1.55% (VDD, VSS)
   * - SLVT share
     - at most 32%
     - tile 12.9%, top 10.1% (``check-cells-*``)
   * - Sustained rate
     - 1.9 elements per tile and cycle
     - 1.985 (23.8 for the block)
   * - Outline
     - about 1.4:1, fixed at RTL freeze
     - 401.328 x 288.360 um, 115,726.9 um2; tile 7,069.6 um2 (goals of the whole runs)
   * - Coverage and mutants
     - 90% of lines and branches, 85% and 70% of mutants
     - 100% and 100% at both levels; tile 29 of 30 and 20 of 20, top 27 of 30 (2 set aside) and 20 of 20
   * - Power
     - reported
     - 19.39 mW a tile, 271.9 mW the block, at TT on the sustained run

Rebuild and check
~~~~~~~~~~~~~~~~~

From a clean checkout, with the tools of tools/README.rst installed::

   make -k signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-readback
   scripts/run_tests.sh

The first command rebuilds both levels to GDS, runs the sign-off command on the tile and
then on the top, and runs the project's own checks. The figures above must come out
again, and runs/signoff.csv holds those that the sign-off run compares.
