The tiles' clock against the top's in sju16
===========================================

In the derivative's first pass (runs/sju16_first_pass.rst) the tiles' registers were
clocked slightly before the top's, where the released block clocks them about 40 ps
after, and the top held 12,150 hold cells, 5,736 of them ahead of the output lanes. The
root of the register tree is delayed at the clock tree stage until the registers lie a
set lead behind the latest tile pin, and that lead was judged on estimates that read the
tile pins' tree far slower than it routes. This record settles the cause and gives the
run that fixed it, commit f8d4544.

Cause
-----

The first pass table read the tile pins about 60 ps faster once routed than at the tree.
To separate the wires' values from the netlist's changes, the first pass's routed
database (``route/route.odb``) was timed three ways in one netlist: on the flow's
placement estimates, on the estimates after the kit's extraction rules were read, and on
the routed wires as extracted. Arrivals at SS from the clock pin:

.. list-table::
   :header-rows: 1

   * - Wires
     - Tile pins
     - Top's registers, mean
     - Mean register less latest tile pin
   * - Placement estimate, as in the flow
     - 402.1 to 438.2 ps
     - 557.0 ps
     - 118.8 ps
   * - Placement estimate from the extraction rules
     - 334.1 to 364.2 ps
     - 533.7 ps
     - 169.5 ps
   * - Extracted routed wires
     - 325.3 to 353.5 ps
     - 536.5 ps
     - 182.9 ps

So the whole gap lies in how the estimate prices the tile pins' tree, and none in the
netlist. Along the path to the latest pin, the estimate gave the wires 111.7 ps and the
cells 320.4 ps, and extraction gave 55.5 ps and 291.9 ps. The tree's long nets, 127 to
277 um each, run on M6 and M7 under the tree builder's non-default rule (default width,
double spacing). Extraction gives them 0.10 to 0.11 fF/um including their pins, and 13
to 15 ohm/um with vias; the estimate prices them at the layers' values at default
spacing, which gave 42.7 fF to the 274 um net ``clknet_3_2__f_tile_clock`` where
extraction gave 27.8 fF. The lower capacitance also sharpens the slews, which is where
the cells' 28 ps comes from.

The flow's ``set_wire_rc -clock -layer M5`` has no effect on this: the estimator prices
a tree's long nets by the layers that they will be routed on (tools/README.rst). Both
earlier trials that tried M6 values set that value, which is why they moved nothing.
Of the three causes that the first pass named, the non-default rule is the one: the M6
and M7 resistance is modelled already, and the rest is the double spacing's lower
capacitance, which the stock estimate does not model.

The trial with a 132 ps lead
----------------------------

The first pass's trial with the lead cut to 132 ps stopped at the route stage's gate at
-138.8 ps on column 0's fetch-state to fetch-port paths, after -24.9 ps before repair.
Its log shows why. The design repair on the global routes (3,833 buffers in 3,384
nets) strung five slew buffers on a select net of column 0's fetch port, which took the
path from 1,060 to 1,253 ps of arrival and the stage to -137.5 ps. The setup repair
then brought it to +5.3 ps, but the repair was taken back whole because it cost hold
slack (``WNS -1.326``), and the stage was left at -137.6 ps. The same strings of slew
buffers came in the run of record too (-153.8 ps after design repair), where the setup
repair was kept. The trial's cause was therefore the repair's hold guard, with the
registers 45 ps earlier against the tiles on estimates that still read the tiles 60 ps
late, and not the lead itself.

Fix
---

The derivative's top now reads the extraction rules before its estimates at the clock
tree and route stages (``clock_estimate_from_rules`` in
``flow/sju16_top/settings_cts.tcl``), so that the root's delay, the repairs after the
tree and the repairs on the global routes all see the tree as extraction will. The lead
is derived in doc/plan.rst, "Clock tree at four tiles": 170 ps before the lag buffers,
for the tiles' registers about 40 to 47 ps after the top's at SS. The released block
keeps the stock estimates, since its tree and lag were set on them and its layouts must
stay as released.

The estimates now hold from stage to stage (latest register and tile pins at SS, from
the stage reports of the run):

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile pins, first pass
     - Latest register, first pass
     - Tile pins, f8d4544
     - Latest register, f8d4544
   * - Clock tree, estimate
     - 391.1 to 413.8 ps
     - 567.8 ps
     - 284.2 to 307.3 ps
     - 448.2 ps
   * - Global route
     - 362.0 to 381.9 ps
     - 577.9 ps
     - 305.3 to 316.3 ps
     - 449.2 ps
   * - Detailed route, extracted
     - 325.3 to 353.5 ps
     - 550.8 ps
     - 303.1 to 313.8 ps
     - 453.9 ps
   * - ECO, extracted
     - 331.5 to 353.0 ps
     - 550.7 ps
     - 303.1 to 313.8 ps
     - 454.0 ps

The tile pins rise at the global route because that stage evens them out again, and
the rest moves by less than 6 ps. The register tree needs seven buffers at its root,
where it had eleven.

Before and after
----------------

Figures on the final layouts of each flow run, from the stage summaries and from
``check-clocks-top`` and ``check-cells-top`` (setup at SS and hold at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - First pass (8080356)
     - f8d4544
   * - Tiles' registers after the top's, mean, SS
     - about 40 ps
     - -16 ps
     - +46 ps
   * - Top's registers, SS
     -
     - 522.4 to 549.4 ps
     - 425.7 to 453.1 ps
   * - Tile pins, SS
     -
     - 329.4 to 352.1 ps
     - 300.6 to 311.1 ps
   * - Tile insertion, every instance
     - 150 to 190 ps
     - 170.2 to 183.2 ps
     - 170.2 to 183.2 ps
   * - Block insertion
     - at most 650 ps
     - 549.4 ps
     - 494.3 ps
   * - Block skew
     - at most 120 ps
     - 49.9 ps
     - 68.6 ps
   * - Abutted tile pins, SS and FF
     - within 20 ps
     - 11.7 and 9.5 ps
     - 10.5 and 7.7 ps
   * - Port registers from the reference, SS and FF
     - within 15 ps
     - 11.9 and 6.8 ps
     - 11.0 and 7.7 ps
   * - Global route, setup before repair
     -
     - -14.5 ps
     - +8.0 ps
   * - Detailed route, setup and hold
     -
     - +7.0 and -4.6 ps
     - +8.1 and -2.2 ps
   * - ECO, setup and hold
     -
     - +9.2 and +7.4 ps
     - +10.6 and +8.1 ps
   * - Sign-off, setup at SS and hold at FF
     - at least +10 and +5 ps
     - +13.4 and +5.2 ps (whole run)
     - +11.6 and +6.3 ps (``--only slack,electrical``)
   * - Flat timing at the 16 tiles' pins, SS and FF
     - within 10 ps
     - 1.40 and 3.98 ps
     - 2.23 and 3.99 ps
   * - Hold cells at the top
     - at most 8,500
     - 12,150
     - 6,221
   * - of which ahead of the output lanes
     -
     - 5,736
     - 1,825
   * - of which ahead of the response intake
     -
     - 3,595
     - 3,444
   * - of which ahead of the tiles' inputs
     -
     - none
     - 316
   * - Cells at the top, final (fill, decap and taps left out)
     -
     - 76,428
     - 70,320
   * - Strip filled
     - 55% to 80%
     - 75.7%
     - 73.4%

Hold cells are counted by following each chain of hold cells to the first other cell.
The 316 ahead of the tiles' inputs are the price of the lag at FF, on the paths from the
bases into the tiles.

One attempt met every target, so no second one was made. The sign-off figures of
f8d4544 above come from ``signoff run signoff/sju16_top.toml --only slack,electrical``
on its layout (13 of 13 electrical and 36 of 36 slack items passed). A whole sign-off run
of that layout was stopped before it finished. The release 1.2 run rebuilt
the layout from an empty build folder with the same stage figures, and its whole sign-off
run with ``--release`` read the same +11.6 ps and +6.3 ps and ended in ``SIGNOFF PASS``
(runs/release_1.2.rst).
