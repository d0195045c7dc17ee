The status copy after a ring reset
==================================

A ring reset alone must leave the counters and ``idle`` as they are: they live in the
core domain and are not ring registers ("Giresun-SJU interface", sections "Resets" and
"Register ring"). Up to release 1.2 the first frame after a ring reset read ``STATUS``
with ``idle`` 1 and every counter at 0 while the core ran on. This record gives the
bench run that showed it, the mend, and the layout runs of both tops that followed.

The bench run
-------------

The bench's ``test=reset_ring_status`` reads ``DROP_LANE`` as the first frame after a
ring reset of the minimum length, ``STATUS`` first after another with rows held in the
block, and ``DROP_LANE`` first after a 40-cycle ring reset whose first half counts
drops. Sign-off's bench runs (``signoff run ... --only lock,design,bench``):

.. list-table::
   :header-rows: 1

   * - Commit
     - RTL
     - ``test=reset_ring_status``
   * - b9e5068
     - release 1.2's
     - ``BENCH FAIL DROP_LANE reads 0000 in the first frame after a ring reset, expected
       001e`` in ``sju_top``; held open by tb/pending
   * - 688531f
     - mended
     - passes in ``sju_top`` and ``sju16_top``, 12 of 12 runs each

Sign-off allows a bench twelve runs, so in the tops' lists the run takes the place of
the second random seed (``test=random,seed=2``), which the tiles' lists keep.

Cause and mend
--------------

The status transfer (``u_status_transfer``, ``idle`` and the three counters, core to
ring) had its ring half and its data cleared by ``ring_clear``, the ring reset or the
core reset seen in ``ring_clk``. A ring reset therefore loaded the copy with its reset
value, and its two halves were held clear through the reset, so the first capture after
the release came about two ``ring_clk`` edges after the node had answered the frame at
the third edge. Clearing the copy on the core reset alone, with both halves still
cleared in order, keeps it running through a ring reset of any length (688531f). The
status transfer was the only copy from the core into the ring domain with a reset.

Layout runs of the tops
-----------------------

The tiles do not change. Both tops were built again from synthesis in one build folder,
with the tiles' layouts and views of that folder. Figures are the ECO stage's own
(setup at SS and hold at FF on the router's extraction), then the project's own checks
(``make signoff-checks``).

.. list-table::
   :header-rows: 1
   :widths: 22 13 25 40

   * - Run
     - Flow of
     - ECO, ``sju`` / ``sju16``
     - Outcome
   * - First run
     - b03ee2d
     - +12.4 / +8.1 ps; +10.4 / +8.0 ps
     - ``sju``: the clock check's port group rule failed on the scan group, +21.4 ps
       from the reference at SS (at most 15). Two chains started on flops of column 3's
       fetch state clocked +22.3 and +21.2 ps from the mean; placement orders a chain
       by location alone.
   * - Trial: the scan heads' leaf buffers in the flavour step
     - b03ee2d+
     - ``sju`` only
     - The worst head's leaf took SLVT and came to +16.6 ps from the mean, still out.
       Dropped.
   * - Trial: each chain stitched from an ungated flop at placement
     - b03ee2d+
     - +8.0 / +6.3 ps; +10.5 / +2.2 ps
     - A new placement. ``sju``'s ECO first stopped: its hold recovery chose a hold
       cell in front of a clock gate kept from repairs, which the resizer would not
       remove (mended in 05e987f). Then ``sju`` missed the top's +10 ps of setup, on
       the response tag inputs to column 3's drop counters, and ``sju16`` the +5 ps of
       hold on 4 ends that hold repair could not pad within the setup margin
       (``out_ready[6]`` to column 3's output lane pointers). Dropped.
   * - Trial: chains rewired in the ECO to start at their first ungated flop
     - b03ee2d+
     - not judged
     - 14 of 16 chains in ``sju`` and 15 in ``sju16`` were rewired, their new heads up
       to 713 flops down the chain: nearly every register of the top is behind a clock
       gate. Dropped before routing was judged.
   * - Chain heads near the mean (2dc8758)
     - 2dc8758
     - +12.5 / +8.0 ps; +10.4 / +8.0 ps
     - Three chains of ``sju`` rewired (heads +3.1, +3.8 and +11.5 ps from the mean at
       SS), none of ``sju16``. The budgets' reference register then moved from a
       response port register at 405.7 ps to a fetch port register at 404.2 ps, and
       the fetch group failed the rule: column 3 lane 0's ``skid_valid`` at +15.3 ps,
       on a leaf already given SLVT (+20.8 ps from the mean before, +14.5 after).
   * - Late port registers onto a nearby leaf (e883136)
     - e883136
     - +12.4 / +8.1 ps; +10.4 / +8.0 ps
     - ``skid_valid`` moved to a leaf 28.1 um away (its output -1.6 ps from the mean at
       SS). Own checks pass in both configurations. ``sju16`` moves nothing, and its
       layout is the first run's with the same figures.

Each trial was judged at the ECO stage or by the own checks, and none went on to
sign-off. The route stage of the first run and of the last came out the same, since
both flows place and route alike (their routed parasitics are byte for byte equal).

Own checks of e883136
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``sju_top``
     - ``sju16_top``
   * - Block insertion at SS, skew at SS
     - 484.5 ps, 94.3 ps
     - 494.3 ps, 53.4 ps
   * - Abutted tile pins, SS / FF
     - 13.3 / 12.6 ps
     - 8.3 / 7.4 ps
   * - Port groups from the reference, furthest at SS / FF
     - 12.0 / 5.5 ps
     - 7.7 / 7.2 ps
   * - Flat timing against the tile views, worst difference
     - +0.78 ps setup, +2.72 ps hold
     - -1.35 ps setup, +4.00 ps hold
   * - Hold cells at the top
     - 5,559 (at most 6,500)
     - 7,776 (at most 8,500)
   * - SLVT share, top
     - 9.5%
     - 7.9%
   * - Strip filled
     - 75.7%
     - 73.4%

Scan shift through every chain and the reset propagation runs pass on the final
netlists of both configurations, and so does the floorplan check.

Hand-off sets
-------------

``make handoff`` and ``make handoff-readback`` were run for each configuration in the same
build after its top's sign-off run. The read-back of ``sju`` gives 12 items within 1.02 ps
of sign-off and flat timing of the set within 2.69 ps at every tile pin; that of ``sju16``
gives 12 items within 0.38 ps, no ``sju_tile`` or ``sju_top`` in its 19 files, and flat
timing within 1.91 ps.

Test command
------------

The test command (``.ci/run`` with an empty ``HOME``) in a fresh clone of adaf3a6 failed
one of its 17 steps, ``flow``: the clock check's case ``port_window_pass``, which holds
the placed ``sju_top`` (no clock tree yet) to a port group window and expects a pass,
read the fetch group 2534.8 ps from the reference at SS against the case's 2500 ps. The
check read the new placement correctly, and the window had been opened for the 2.3 ns of
the placement before the mend. 2d9a98a opens it to 3.5 ns and puts the case
``late_port_register``'s register behind 90 weak buffers, which place it 4.5 ns from the
reference. In a fresh clone of 2d9a98a the test command passed 17 of 17 steps in 1,318 s.

Sign-off
--------

Whole runs of the sign-off command in the same build folder, one level at a time, with
``-j 8`` for the tops and ``-j 4`` for the tiles. The tiles' runs were made while the
tops were being laid out, on the tile layouts of this build (inputs unchanged since
release 1.2) and the mended RTL in their bench; their figures equal the recorded ones in
every item. The tops' runs were made on the layouts of e883136 with ``--record``, which
wrote their figures to runs/signoff.csv; the top's levels check reads its tile's run.

``sju_tile``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 708 s
           setup/func/SS pass 0.025311 ns (at least 0), u_leaves.g_leaf[0].u_control.bound_key[1]$_DFFE_PP_/QN to u_refill_select.pending[5]$_DFF_P_/D
           hold/func/FF pass 0.008629 ns (at least 0), g_stream[0].u_stream.g_slot[0].elements[62]$_DFF_P_/QN to g_stream[3].u_stream.g_slot[0].elements[62]$_DFF_P_/SI
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sju_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``sju16_tile``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 458 s
           setup/func/SS pass 0.025173 ns (at least 0), g_stream[2].u_stream.head_pad[3]$_DFF_P_/QN to u_refill_select.order[14]$_DFF_P_/D
           hold/func/FF pass 0.007835 ns (at least 0), u_leaves.incoming[4]$_DFF_P_/QN to u_leaves.active[53]$_DFF_P_/SI
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sju16_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``sju_top`` (the mutants' survivors are 11, 19 and 25, as at releases 1.0 to 1.2):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 301 s
           run/test=reset_ring_status pass BENCH PASS
   PASS  slack        36 of 36 items passed, 323 s
           setup/func/SS pass 0.013329 ns (at least 0), rsp_data[1613] to g_column[3].u_base.drop_unsolicited_count[1]$_SDFF_PP0_/D
           hold/func/FF pass 0.006386 ns (at least 0), g_column[3].u_base.u_fetch_state.g_lane[0].g_entry[0].g_built.u_entry.u_position.q[30]$_DFF_P_/QN to g_column[3].u_base.u_fetch_state.g_lane[0].g_entry[3].g_built.u_entry.u_position.q[3
   PASS  coverage     3 of 3 items passed, 413 s
           lines pass 100 % (at least 90), 665 of 665 covered
           branches pass 100 % (at least 90), 313 of 313 covered
   PASS  power        4 of 4 items passed, 780 s
           total pass 270.4 mW on the run test=sustained, mode func, corner TT
   PASS  gatesim      24 of 24 items passed, 1068 s
           final/test=reset_ring_status pass passes from seed1, seed2, seed3, ones
   PASS  ir           2 of 2 items passed, 1188 s
           drop/VDD pass 1.3957 % (at most 2), 9.77 mV at g_column[1].g_tile[2].u_tile (150.096, 235.71)
           drop/VSS pass 1.6393 % (at most 2), 11.5 mV at clkbuf_leaf_21_clk (335.016, 12.96)
   PASS  clocks       16 of 16 items passed, 2669 s
           port_skew/func/SS/clk pass 0.012036 ns (at most 0.034), g_column[3].u_base.g_lane[0].u_fetch_port.fetch_valid$_SDFF_PP0_/CLK at 0.389, mean 0.377; 0 of 4031 port registers over
   PASS  mutants      2 of 2 items passed, 2902 s
           all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside); see build/signoff/sju_top/mutants/mutants.csv
           control pass 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3126 s
           deck pass ran 258 rules; markers in build/signoff/sju_top/drc/violations.txt
   PASS  levels       1 of 1 items passed, 0 s
           sju_tile pass build/signoff/sju_tile/report.json says PASS
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sju_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``sju16_top`` (the mutants' survivors are 6, 20, 23, 24, 100 and 103, as at release 1.2;
its worst hold is +5.5 ps at SS in both modes, from ``g_column[1].g_tile[0].u_tile``'s
``s_result_data[12]`` into its base's output lane, and the record's hold figure is that
one):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 406 s
           run/test=reset_ring_status pass BENCH PASS
   PASS  slack        36 of 36 items passed, 588 s
           setup/func/SS pass 0.012529 ns (at least 0), rsp_data[1407] to g_column[3].u_base.drop_unsolicited_count[1]$_SDFF_PP0_/D
           hold/func/FF pass 0.005969 ns (at least 0), g_column[2].u_base.g_lane[0].u_response_intake.u_port.q[187]$_DFF_P_/QN to g_column[2].u_base.g_lane[0].u_output_lane.g_entry[2].u_entry.q[181]$_DFF_P_/SI
   PASS  coverage     3 of 3 items passed, 623 s
           lines pass 100 % (at least 90), 665 of 665 covered
           branches pass 100 % (at least 90), 313 of 313 covered
   PASS  power        4 of 4 items passed, 1031 s
           total pass 390.7 mW on the run test=sustained, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1310 s
           drop/VDD pass 1.586 % (at most 2), 11.1 mV at clkbuf_leaf_55_clk (284.904, 10.53)
           drop/VSS pass 1.7176 % (at most 2), 12 mV at clkbuf_leaf_59_clk (323.892, 10.26)
   PASS  gatesim      24 of 24 items passed, 1512 s
           final/test=reset_ring_status pass passes from seed1, seed2, seed3, ones
   PASS  clocks       16 of 16 items passed, 3909 s
           port_skew/func/SS/clk pass 0.0068577 ns (at most 0.034), g_column[1].u_base.u_fetch_state.g_lane[1].g_entry[1].g_built.u_entry.u_queued.q[29]$_DFF_P_/CLK at 0.431, mean 0.4241; 0 of 4077 port registers over
   PASS  mutants      2 of 2 items passed, 3942 s
           all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside); see build/signoff/sju16_top/mutants/mutants.csv
           control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent); see build/signoff/sju16_top/mutants/mutants.csv
   PASS  drc          3 of 3 items passed, 4409 s
           deck pass ran 258 rules; markers in build/signoff/sju16_top/drc/violations.txt
   PASS  levels       1 of 1 items passed, 0 s
           sju_tile pass build/signoff/sju16_tile/report.json says PASS
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sju16_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release 1.3 run (runs/release_1.3.rst) rebuilt both configurations in a fresh clone
of 2d9a98a, whose flow is that of e883136, and its sign-off runs with ``--release`` (the
derivative top's at 3cb967c) compared their figures with this record and passed.
