First synthesis and the tile count
==================================

Both levels were synthesized with ``make synth-tile synth-top`` at the 680 ps
clock and the SS corner, with LVT, RVT and SLVT cells mixed, registers kept by
name and polarity, and scan flops barred (they are swapped in after the
floorplan). The top was built with ``sju_tile`` as a black box and the RTL's
default ``TILES_PER_COLUMN`` of 4, and again with 2 and 3 through a parameter
override, to size the top at each candidate. The top sources were those of
commit 5b485ea; the tile sources were taken before their first commit, so the
tile figures move a little as that RTL settles.

Synthesized counts
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Plan estimate (cells)
   * - ``sju_tile``
     - 20,240
     - 7,299
     - 3,465
     - 19,000
   * - ``sju_top``, T = 4
     - 52,423
     - 22,967
     - 9,623
     - 30,000
   * - ``sju_top``, T = 3
     - 41,055
     - 16,898
     - 7,144
     -
   * - ``sju_top``, T = 2
     - 29,469
     - 11,599
     - 4,872
     -

The top's counts leave out the tile instances. The top is 1.7 times the plan's
estimate at T = 4, mostly in the column bases' fetch state and port copies,
and it shrinks with T because each base holds the streams of its tiles.

Placed estimate
---------------

Placement adds taps, ties, repair buffers and the scan enable tree. The placed
tile (``make place-tile``) has 22,255 cells, 1.10 times its synthesis. The
placed top at T = 4 (``make place-top``) has 72,105 cells, 1.38 times its
synthesis, of which about 1,700 are the ties of the top tiles' north inputs.
The estimate of the placed block is 4 x T x 22,255 plus the top at 1.38 times
its synthesized count (measured at T = 4).

.. list-table::
   :header-rows: 1

   * - T
     - Tiles
     - Tile cells placed
     - Top cells placed
     - Block cells placed
     - Against 330,000
   * - 2
     - 8
     - 178,040
     - 40,500
     - 218,500
     - -34%
   * - 3
     - 12
     - 267,060
     - 56,500
     - 323,500
     - -2%
   * - 4
     - 16
     - 356,080
     - 72,105
     - 428,200
     - +30%

T = 3 comes nearest to 330,000 placed cells, and ``TILES_PER_COLUMN`` is now 3.
With the RTL as committed since, the block places at 329,625 cells
(``placement.rst``). Each level stays well inside what
the sign-off command handles in one level (20,240 cells for the tile, about
41,000 for the top at T = 3).
