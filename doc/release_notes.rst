Giresun-SJU release 1.0
=======================

Release 1.0 hands the Giresun-SJU join unit to chip integration: the block ``sju_top``
with 12 merge tiles ``sju_tile`` in four columns of three, hardened in ASAP7 at 680 ps
(1.47 GHz at SS, 0.63 V, 100 C). Release 1.0 is commit ff2c461, signed off at both levels
with ``--release`` from a fresh clone and an empty build folder (runs/release_1.0.rst).

Contents
--------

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
------------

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
------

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
--------------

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
-------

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
-----------------

From a clean checkout, with the tools of tools/README.rst installed::

   make -k signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-readback
   scripts/run_tests.sh

The first command rebuilds both levels to GDS, runs the sign-off command on the tile and
then on the top, and runs the project's own checks. The figures above must come out
again, and runs/signoff.csv holds those that the sign-off run compares.
