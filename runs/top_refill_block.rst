Top placement after the refill-order fix
========================================

The refill order run (``test=refill_order``) failed on every tile after the fetch
hold landed: after a stall the block sent streams 0 0 2 1 2 3 where the refill rule
gives 0 0 2 2 1 3. The column base's refill queue skipped a choice whose stream was
in its write-back (issued in the cycle before) and issued a younger choice of the
same tile past it.

The first fix (eaf4735) searched the queue for a queued choice whose stream was busy
and held that tile's choices. The bench then passed, but the search sat in front of
the oldest-choice tree, and the top's placement missed setup on the fetch port of
column 3:

.. code-block:: text

   gate: FAIL  setup: worst setup slack -28.9 ps at SS, not in signoff/pending (sju_top:slack:setup/func/SS)
   g_column[3]  -28.9  g_column[3].u_base.g_lane[0].u_fetch_port.u_port.q[27]$_DFF_P_/D

The second fix (a10ff16) holds a tile's choices for the one cycle after each of its
issues from a two-bit register, which needs no search. A tile needs an issue only
every second cycle, so the rate stays above the goal.

.. list-table::
   :header-rows: 1

   * - Figure
     - eaf4735
     - a10ff16
   * - Top worst setup slack at placement (ps)
     - -28.9
     - +24.8
   * - Top TNS (ps)
     - -2,021.5
     - 0
   * - Top placed cells
     - 61,623
     - 56,285
   * - Sustained rate, L = 4 (elements per tile and cycle)
     - 1.995
     - 1.985
   * - Rate at L = 8 and L = 12
     - 1.916, 1.577
     - 1.861, 1.556

The top figures of a10ff16 are from the placement stage of a CI flow run on that
commit (``build/sju_top/place/place_summary.rpt``), and the rates from the sign-off
bench run on its working tree. The lower rate at L = 8 comes from the one-cycle
block, which delays a tile's second request when both of its streams are short of
chunks at once. Not checked here: hold and the shift mode at the top, which need the
clock tree.
