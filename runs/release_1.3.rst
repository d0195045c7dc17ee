Release 1.3 run
===============

Release 1.3 holds the mend of the status copy after a ring reset
(runs/ring_reset_status.rst). Its release run was made in a fresh clone of commit
2d9a98a with an empty build folder. The derivative top's sign-off run timed out there in
one tool and was made again at 3cb967c, which differs from 2d9a98a only in that top's
sign-off configuration (``patience``); no other level reads that file. Tag ``v1.3`` adds
the release records to 3cb967c. The test command ran first and built the layouts of both
configurations through the top's ECO. The sign-off runs, the project's own checks and
the hand-off sets were then made on those layouts with these commands:

.. code-block:: text

   .ci/run                                                               # empty HOME
   make -k CONFIG=sju signoff-tile SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4    # these four
   make -k CONFIG=sju16 signoff-tile SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4  # side by side
   make -k CONFIG=sju gds-top power-sources-top
   make -k CONFIG=sju16 gds-top power-sources-top
   signoff run signoff/sju_top.toml -j 8 --release --out build/signoff/sju_top
   make -k CONFIG=sju signoff-checks && make -k CONFIG=sju16 signoff-checks  # beside it
   signoff run signoff/sju16_top.toml -j 8 --release --out build/signoff/sju16_top
   make handoff && make handoff-readback && make test-handoff-readback       # beside it
   make prove-survivors && make prove-survivors16                            # beside it
   make CONFIG=sju16 handoff && make CONFIG=sju16 handoff-readback && make CONFIG=sju16 test-handoff-readback
   git pull                                                                  # to 3cb967c
   signoff run signoff/sju16_top.toml -j 8 --release --out build/signoff_r2/sju16_top
   make CONFIG=sju16 handoff-readback READBACK_REPORT=build/signoff_r2/sju16_top/report.json

The tops' runs were started with the command that ``make signoff-top`` runs, because that
target runs its tile's sign-off again first. ``make -k signoff SIGNOFF_FLAGS=--release``
runs the same steps, one configuration after the other. No two sign-off runs of a top
overlapped.

All four levels end in ``SIGNOFF PASS`` with ``--release``, every record check compares
its figures with runs/signoff.csv and passes, and the project's own checks pass on the
same layouts of both configurations. Every figure equals the one of the ``--record``
runs of e883136 in runs/ring_reset_status.rst.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, func, SS
     - Hold, worst
     - Record
     - Time
   * - ``sju_tile``
     - ``SIGNOFF PASS``, 28 passed
     - +25.3 ps
     - +8.6 ps (FF)
     - 17 of 17
     - 27 min with the GDS
   * - ``sju16_tile``
     - ``SIGNOFF PASS``, 28 passed
     - +25.2 ps
     - +7.8 ps (FF)
     - 17 of 17
     - 30 min with the GDS
   * - ``sju_top``
     - ``SIGNOFF PASS``, 30 passed
     - +13.3 ps
     - +6.4 ps (FF)
     - 18 of 18
     - 52 min
   * - ``sju16_top``
     - ``SIGNOFF PASS``, 30 passed
     - +12.5 ps
     - +5.5 ps (SS)
     - 19 of 19
     - 83 min (second run)

Sign-off of ``sju_top``
-----------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 588 s
           run/test=reset_ring_status pass BENCH PASS
   PASS  slack        36 of 36 items passed, 288 s
           setup/func/SS pass 0.013329 ns (at least 0), rsp_data[1613] to g_column[3].u_base.drop_unsolicited_count[1]$_SDFF_PP0_/D
           hold/func/FF pass 0.006386 ns (at least 0), g_column[3].u_base.u_fetch_state.g_lane[0].g_entry[0].g_built.u_entry.u_position.q[30]$_DFF_P_/QN to g_column[3].u_base.u_fetch_state.g_lane[0].g_entry[3].g_built.u_entry.u_position.q[30]$_DFF_P_/SI
   PASS  coverage     3 of 3 items passed, 571 s
           lines pass 100 % (at least 90), 665 of 665 covered
           branches pass 100 % (at least 90), 313 of 313 covered
   PASS  power        4 of 4 items passed, 664 s
           total pass 270.4 mW on the run test=sustained, mode func, corner TT
   PASS  ir           2 of 2 items passed, 856 s
           drop/VDD pass 1.3957 % (at most 2), 9.77 mV at g_column[1].g_tile[2].u_tile (150.096, 235.71)
           drop/VSS pass 1.6393 % (at most 2), 11.5 mV at clkbuf_leaf_21_clk (335.016, 12.96)
   PASS  gatesim      24 of 24 items passed, 1151 s
           final/test=reset_ring_status pass passes from seed1, seed2, seed3, ones
   PASS  clocks       16 of 16 items passed, 2607 s
           port_skew/func/SS/clk pass 0.012036 ns (at most 0.034), g_column[3].u_base.g_lane[0].u_fetch_port.fetch_valid$_SDFF_PP0_/CLK at 0.389, mean 0.377; 0 of 4031 port registers over
   PASS  mutants      2 of 2 items passed, 2982 s
           all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside); see build/signoff/sju_top/mutants/mutants.csv
           control pass 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3096 s
           deck pass ran 258 rules; markers in build/signoff/sju_top/drc/violations.txt
   PASS  levels       1 of 1 items passed, 0 s
           sju_tile pass build/signoff/sju_tile/report.json says PASS
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sju_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The survivors are 11, 19 and 25, as at releases 1.0 to 1.2.

Sign-off of ``sju16_top``
-------------------------

The first run, at 2d9a98a, ended in ``SIGNOFF FAIL``. Its timing audit at SS in mode
func had not finished when the tool's time-out of 60 minutes at ``patience`` 3 ended it,
so four checks that read the audit gave an error and the record check missed their
figures:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 4179 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/sju16_top/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 4179 s
   ERROR clocks       0 of 1 items passed, 4179 s
   ERROR constrained  0 of 1 items passed, 4179 s
   FAIL  record       14 of 15 items passed, 0 s
           fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL sju16_top (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, faults

The audit ran from 16:06 to 17:07 beside the released top's hand-off build and the
survivors' proofs. Every other check passed with the recorded figures. 3cb967c sets
``patience`` to 4 in the derivative top's configuration, which gives each tool 80
minutes. The second run was made on the same layouts, with the end of the derivative's
hand-off build beside it for its first 9 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 528 s
           run/test=reset_ring_status pass BENCH PASS
   PASS  coverage     3 of 3 items passed, 879 s
           lines pass 100 % (at least 90), 665 of 665 covered
           branches pass 100 % (at least 90), 313 of 313 covered
   PASS  mutants      2 of 2 items passed, 4521 s
           all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside); see build/signoff_r2/sju16_top/mutants/mutants.csv
           control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent); see build/signoff_r2/sju16_top/mutants/mutants.csv
   PASS  gatesim      24 of 24 items passed, 1659 s
           final/test=reset_ring_status pass passes from seed1, seed2, seed3, ones
   PASS  power        4 of 4 items passed, 1427 s
           total pass 390.7 mW on the run test=sustained, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1674 s
           drop/VDD pass 1.586 % (at most 2), 11.1 mV at clkbuf_leaf_55_clk (284.904, 10.53)
           drop/VSS pass 1.7176 % (at most 2), 12 mV at clkbuf_leaf_59_clk (323.892, 10.26)
   PASS  drc          3 of 3 items passed, 4992 s
           deck pass ran 258 rules; markers in build/signoff_r2/sju16_top/drc/violations.txt
   PASS  slack        36 of 36 items passed, 651 s
           setup/func/SS pass 0.012529 ns (at least 0), rsp_data[1407] to g_column[3].u_base.drop_unsolicited_count[1]$_SDFF_PP0_/D
           hold/func/FF pass 0.005969 ns (at least 0), g_column[2].u_base.g_lane[0].u_response_intake.u_port.q[187]$_DFF_P_/QN to g_column[2].u_base.g_lane[0].u_output_lane.g_entry[2].u_entry.q[181]$_DFF_P_/SI
   PASS  clocks       16 of 16 items passed, 4376 s
           port_skew/func/SS/clk pass 0.0068577 ns (at most 0.034), g_column[1].u_base.u_fetch_state.g_lane[1].g_entry[1].g_built.u_entry.u_queued.q[29]$_DFF_P_/CLK at 0.431, mean 0.4241; 0 of 4077 port registers over
   PASS  levels       1 of 1 items passed, 0 s
           sju_tile pass build/signoff/sju16_tile/report.json says PASS
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sju16_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its worst hold is +5.5 ps at SS in both modes (+6.0 ps at FF), and the survivors are 6,
20, 23, 24, 100 and 103, as at release 1.2.

The project's own checks
------------------------

``make signoff-checks`` passed in both configurations, with the figures of
runs/ring_reset_status.rst, section "Own checks of e883136", in every item: port groups
12.0 and 5.5 ps from the reference at SS and FF in ``sju`` and 7.7 and 7.2 ps in
``sju16``, 5,559 and 7,776 hold cells, every tile pin of the flat timing within 10 ps,
and every scan chain and reset output of the final netlists.

Hand-off sets
-------------

``make handoff`` and ``make handoff-readback`` passed in both configurations, and so did
``make test-handoff-readback`` with each of its cases failing as expected.

.. list-table::
   :header-rows: 1

   * - Set
     - Files
     - Read-back against sign-off
     - Flat timing of the set, worst tile pin
   * - ``sju``
     - 16 at the top, matching the manifest
     - 12 items within 1.02 ps
     - +2.69 ps at SS, -1.15 ps at FF
   * - ``sju16``
     - 17 at the top, matching the manifest; no ``sju_tile`` or ``sju_top`` in its 19
       files
     - 12 items within 0.38 ps
     - +1.91 ps at SS, +1.68 ps at FF

The derivative's read-back was made first against the report of its top's first run
(see "Sign-off of ``sju16_top``"), whose slack items passed, and again against the
second run's with ``READBACK_REPORT=build/signoff_r2/sju16_top/report.json``. Both gave
the figures in the table.

Test command
------------

The test command passed 17 of 17 steps in 1,318 s, 788 s of it for ``make ci``:

.. code-block:: text

   === bench-top: pass (88 s)        === bench-tile: pass (85 s)
   === bench-top16: pass (84 s)      === bench-tile16: pass (86 s)
   === bench-sim: pass (40 s)        === bench-sim16: pass (43 s)
   === take-check: pass (0 s)        === kill-survivors16: pass (1 s)
   === rename-handoff: pass (0 s)    === flow: pass (788 s)
   === power-sources: pass (5 s)     === mesh-edges: pass (14 s)
   === scan-shift: pass (30 s)       === reset-xcheck: pass (6 s)
   === scan-shift16: pass (40 s)     === reset-xcheck16: pass (7 s)
   === mutants-top: pass (0 s)
   failed steps: none
   17 passed, 0 failed

Proofs of the survivors
-----------------------

``make prove-survivors`` and ``make prove-survivors16`` ran in the same clone beside the
derivative top's sign-off run, in 15 and 16 minutes, with the verdicts of
runs/survivor_proofs.rst: 11 and 25 proved and 19 undecided in the released top, 6, 24
and 100 proved and 20 undecided in the derivative's. In each target the cases that must not
prove failed first, as the target requires.

Not run
-------

The read-back with the set's own tile SPEF in the flat run was not repeated: release
1.1's set read up to 13.2 ps there, and the derivative's first pass up to 12.1 ps
(doc/integration.rst). The FF view's session of the input hold with an ideal input edge
(doc/integration.rst, "Figures of the derivative") was not run on these layouts.
