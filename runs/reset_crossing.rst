Reset crossing of the top
=========================

The crossings check of the top failed on its reset entry in mode ``func``. Both
``rst_n`` and ``ring_rst_n`` reached over 1,200 registers and clock gate enables,
where the entry allows them only into their synchronizers:

.. code-block:: text

   OPEN  crossings    8 of 9 items passed, 53 s
           fail reset/rst_n: ring_rst_n reaches u_ring_node.u_scratch.u_gate.u_icg.ENA, which is no
           flip-flop, ... feeds u_ring_node.addressed, u_ring_node.control_pending,
           u_ring_node.job_enable and 17 more and 1217 more

Synthesis built the test-mode bypass of each reset synchronizer
(``test_mode ? ~rst_n_async : reset_sync``) as a hazard-free mux, because the reset pin
is an asynchronous input. The mux became one OA222 whose third term is the consensus
term of the other two:

.. code-block:: text

   OA222x2_ASAP7_75t_SL _053015_ (.A1(~test_mode), .A2(rst_n), .B1(test_mode),
     .B2(_016593_), .C1(rst_n), .C2(_016593_))

With ``test_mode`` held at 0 by case analysis, the first two terms leave the
synchronized reset, but the consensus term still passes ``rst_n``. The check then traces
the raw reset through the synchronously reset logic of every register behind it.

The fix (18c2b0b) puts the bypass into a wrapper of its own, ``sju_reset_mux``, built
from an inverter and an AO22 instance. Synthesis keeps instantiated cells as they stand,
and placement only resized the AO22 (``AO22x2_ASAP7_75t_SL`` in the core reset,
``AO22x1_ASAP7_75t_R`` in the ring reset). With the select at 0 the AO22 has no path
from the direct reset to its output. On the placed top of 18c2b0b the check passes, and
its report lists the reset entry (reset/rst_n) as passed with 4 crossings:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 61 s

.. list-table::
   :header-rows: 1

   * - Figure
     - fae2179
     - 18c2b0b
   * - Crossings, synthesized top
     - reset/rst_n fails, 1,286 crossings
     - 9 of 9 pass, 1,288 crossings
   * - Crossings, placed top
     - not run
     - 9 of 9 pass, 112 crossings
   * - Crossings, synthesized tile
     - not run
     - 4 of 4 pass
   * - Top synthesis, cells
     - 40,682
     - 40,739
   * - Top synthesis, registers
     - 16,909
     - 16,911
   * - Top synthesis, area (um2)
     - 7,115.3
     - 7,123.8
   * - Tile synthesis
     - 20,561 cells
     - the same netlist, byte for byte

Synthesis now also keeps two bits of a counter in column 1, lane 1
(``u_response_intake.u_outstanding.q[8]``, ``q[9]``) that it had removed, and the
registers behind the resets are recorded as synchronously reset. The sign-off bench
passed on 18c2b0b (lock, design and bench, 16 of 16 items), and the placed top proved
equivalent to the RTL in both jobs of ``prove-top``.

The crossings check reads the layout's DEF. For the synthesized netlists a DEF was
written from the linked netlist, without placement, and given to the check through a
copy of the configuration outside the repository. The placed top of 18c2b0b was built
against the tile abstract of an earlier tile run (94.176 x 75.06 um, before the outline
of fae2179), so its slack is no layout result. The crossings check reads the tile as a
box and does not depend on its outline. Not run here: gatesim, the scan shift
simulation and the reset X check, and any stage of the top after placement.
