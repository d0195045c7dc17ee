Clock tree, routing and ECO of the join unit top
================================================

The top was taken from its placed database through the clock tree, global and
detailed routing on M1 to M7, fill, an ECO on the routed database and a GDS, with
``make eco-top gds-top`` at eight threads. The tile is read by its views of the
routed tile, the slow one at SS and the fast one at FF, and its LEF; each view was
written in a session of its own from the SDC without port drivers. The tree takes
the tiles' clock pins as sinks with the insertion delay of their views (169 ps at
SS), so it reaches them that much earlier than the top's own registers.

The figures below are from ``build/sju_top/STAGE/STAGE_summary.rpt`` and
``STAGE_tile_clocks.rpt`` of the run made with the flow of commit 37315f5, the layout
before the closure runs of ``sju_top_closure.rst``. The stage summary gives the first path group's worst path, so the setup and
hold figures are taken from the tile clock report, which takes every group.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Detailed route
     - ECO
   * - Worst setup slack at SS (ps)
     - +34.9
     - +0.5
     - -0.9 (estimated)
     - +8.2 (extracted)
     - +7.2 (extracted)
   * - Worst hold slack at FF (ps)
     - not timed
     - +4.3
     - -2.1
     - +3.7
     - +3.7
   * - Adjacent tiles' clock pins at SS (ps)
     - ideal
     - 15.4
     - 9.2
     - 20.4
     - 20.4
   * - Global route overflow (gcell edges)
     -
     -
     - 45
     -
     -
   * - Router DRC violations
     -
     -
     -
     - 0
     - 0
   * - Cells (tiles counted as 12)
     - 56,674
     - 62,192
     - 74,292
     - 74,292
     - 74,855

The tree has 16,798 sinks on ``clk`` and 125 on ``ring_clk``. Hold repair after the
tree added 15,116 buffers, nearly all on the response and job inputs and on short
paths between branches of the strip, where the 5% derates of a 300 ps tree at FF
leave less than the 8 ps of hold uncertainty. 68 ports still met logic after it and got
a buffer. Repairs on the global routes added 7,079 buffers on long wires. The ECO
(``flow/sju_top/eco.tcl``) extracts the routed wires, repairs on them in rounds that
are kept only where they gain, and routes again only what changed; on this layout its
first round took 8 pins off their slew or capacitance limits for 1 ps of setup.

Runs that decided the flow
--------------------------

The first tree, with hold repaired to 10 ps, found 9,454 hold endpoints, reached
the repair's buffer limit at 11,369 buffers and ended at -43.9 ps of hold. Its route
stopped at once (``GRT-0080 Invalid pin placement``): the job port and ``clk`` were
spread over 16 um around the middle of the south edge, which in the narrower block
overlapped the lane pins of columns 1 and 2 on M5. They now keep to the channel
between the two columns.

The tree left the tiles' clock pins up to 30 ps apart (column 3, tiles 0 and 1).
Buffers placed by the tool ahead of the early pins overshot by 25 ps, because they
landed far from the driver and drove the long wire weakly. A ``BUFx12`` beside the
driving cell brought the worst step between neighbours to 13.6 ps at the tree.

With hold repaired to 10 ps the tree took 15,318 hold buffers, and the global route
overflowed by 172 gcell edges in column 3's 15 um strip. Hold repaired to 0 ps, with
M6 and M7 keeping 90% of their tracks, left 32 edges over, all by one or two tracks.
Detailed routing then ended with no violation of the router's own rules, so it now
starts with up to 40 edges over (``route_overflow_limit``).

That route went through a sign-off run, stopped before its drc and mutants checks once
the fixes below were under way, which found the 7,008 abutted nets without parasitics, 33 scan-enable pins 1 ps over their
slew limit, 45 ports without a buffer, one hold miss of 0.4 ps at FF and one of
27.6 ps in mode shift (``ring_rst_n`` into its synchronizer, whose hold the func
constraints did not check), 8 spacing faults between the supply stacks of the strip
and of column 2's east tiles, and a static drop of 2.11% (VDD) and 2.74% (VSS)
against 2%. The fixes that followed:

.. list-table::
   :header-rows: 1

   * - Miss
     - Fix
   * - abutted nets without parasitics
     - a wire on the pins' layer from one pin's middle to the other's, which adds
       no metal (``flow/abutment.tcl``)
   * - scan-enable slew
     - the drivers over their limit step up one threshold voltage after
       extraction, as in the tile
   * - ports without a buffer
     - a buffer at each port that still meets logic once hold repair is done
       (65 ports), then setup and hold repaired again; buffered at placement, all
       1,744 took one and column 3's strip overflowed by 77 edges
   * - reset hold in shift
     - the resets keep their hold check in func as well, so the flow repairs it
   * - supply spacing at column 2
     - the strip's grid keeps 0.4 um off every tile
   * - static drop
     - M9 straps doubled at the kit's widest 2 um; M6 and M7 straps over every
       tile feed its band from the mesh
   * - setup after routing
     - the ECO stage

Buffering the ports after hold repair without repairing again left -45.7 ps of
setup at the tree and -102.7 ps at the global route, on the response tags and ready
inputs that the new buffers drive.

Abutment
--------

The tiles of a column connect by abutment alone. On the routed top 7,008 nets join a
north pin of one tile to the south pin of the tile above, with the pins touching. The
router lays no wire on them, and the route stage then gives each a wire over its two
pins, which adds no metal, so that extraction gives it parasitics. The stage gates
check that every net between pins of two tiles has them touching, and a test case
that lifts column 0's top tile by two rows fails that check
(``tests/cases/gates/tile_gap.tcl``). The sign-off command's routing check, which
traces wires, vias and pins for opens, passed on the routed top of commit d4229f3
(before these nets had any wire) and in every whole run since.

Not met on this layout
----------------------

The step between the clock pins of tiles 0 and 1 of column 3 was 20.4 ps at SS once
routed, against the plan's 20 ps (8.3 ps at FF), the static drop was 3.04% and 3.17%
against 2%, two response ports had no buffer, and the strip was 85.8% full. The runs
that closed them are in ``sju_top_closure.rst``.
