The mesh against the column edges
=================================

The floorplan check (``scripts/check_floorplan.tcl``) has a rule, ``mesh_edges``, for the
top. Each outer edge of a column's tile grid that runs along the M8 straps (the bottom
edge of the lowest tile and the top edge of the highest, since the straps are
horizontal) must lie at least 0.5 um from every VDD and VSS strap on M8. The check prints
the nearest strap to each edge and the closest pair. It judges the derivative's top; the
released top's distances are printed and not judged.

To see the rule fail where it should, the derivative's top floorplan was rebuilt at the
first run's offset (``mesh_offset`` 5.0 um, the floorplan stage only, four threads). The
check fails there on column 3, at the place of the first route's 80 V7 faults
(y = 19.6 to 20.1 um):

.. code-block:: text

   check: column 3 edges: bottom y = 20.90 um, 0.00 um from VDD (19.48 to 21.48); top y = 290.90 um, 0.00 um from VDD (289.48 to 291.48)
   check: MISS  mesh_edges: 8 column edges against 61 M8 straps, 2 pairs within 0.5 um; closest column 3 bottom edge at y = 20.90 um, 0.00 um from VDD

On that floorplan the VDD strap along column 3's bottom edge already holds 25 of the
strip's clipped stacks and 10 of the tiles' feed vias, the pair on which the router
later faulted. ``make test-check-floorplan-mesh`` keeps this case without a layout run:
it moves the M8 straps of the derivative's floorplan 1.48 um up in a copy of its DEF and
expects the miss, and it expects a pass on the derivative's floorplan as built and the
report alone on the released one. CI runs it.

.. list-table:: Closest strap to a column edge on the layouts of the first pass
   :header-rows: 1

   * - Layout
     - Result
     - Closest pair
   * - ``sju16_top`` floorplan, place and ECO (3.52 um)
     - pass
     - every edge 0.90 um from a strap
   * - ``sju16_top`` floorplan at 5.0 um
     - miss
     - column 3, 0.00 um from VDD at both edges
   * - ``sju_top`` (released)
     - not judged
     - columns 0 to 2, 0.22 um below a VSS strap at the top edge and 0.48 um above one
       at the bottom edge

The released straps near columns 0 to 2 lie wholly outside the columns and hold only the
strip's clipped stacks, and release 1.1's DRC passed, so the released block is not held
to the rule; its layout must stay as released. No routing or DRC was run on the 5.0 um
floorplan.
