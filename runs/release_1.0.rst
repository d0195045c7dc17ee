Release 1.0 run
===============

Release 1.0 is commit ff2c461. Its clean run was made in a fresh clone of that commit
with an empty build folder, with these commands, one after the other:

.. code-block:: text

   make -k signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-readback
   make test-handoff-readback
   make prove-survivors

``make -k signoff`` rebuilt both levels from synthesis to GDS in about 20 minutes,
found that the feed points of the layouts just built equal the committed ones, ran the
whole sign-off run of the tile and then of the top with ``--release``, and ran the
project's own checks on the same layouts. It exited 0 after 3,428 s. Both levels end in
``SIGNOFF PASS``, with nothing open. The test command (``scripts/run_tests.sh``) passed
9 of 9 steps in a fresh clone of ff2c461 with an empty home folder (the flow step took
784 s), and every stage gate passed there, the top's route gate leaving -2.4 ps to the
ECO.

Sign-off of the tile
--------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 91 s
           setup/func/SS pass 0.025311 ns (at least 0), u_leaves.g_leaf[0].u_control.bound_key[1]$_DFFE_PP_/QN to u_refill_select.pending[5]$_DFF_P_/D
           hold/func/FF pass 0.008629 ns (at least 0), g_stream[0].u_stream.g_slot[0].elements[62]$_DFF_P_/QN to g_stream[3].u_stream.g_slot[0].elements[62]$_DFF_P_/SI
   PASS  coverage     3 of 3 items passed, 424 s
           lines pass 100 % (at least 90), 350 of 350 covered
           branches pass 100 % (at least 90), 176 of 176 covered
   PASS  clocks       10 of 10 items passed, 641 s
   PASS  power        3 of 3 items passed, 670 s
           total pass 19.39 mW on the run test=sustained, mode func, corner TT
   PASS  drc          3 of 3 items passed, 673 s
   PASS  ir           2 of 2 items passed, 731 s
           drop/VDD pass 0.85614 % (at most 1), 5.99 mV at clkbuf_leaf_4__08164_ (42.66, 6.48)
           drop/VSS pass 0.76386 % (at most 1), 5.35 mV at clkbuf_leaf_4__08164_ (42.66, 6.21)
   PASS  mutants      2 of 2 items passed, 736 s
           all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see build/signoff/sju_tile/mutants/mutants.csv
           control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  goals        1 of 1 items passed, 0 s
           die_area_um2 pass 7069.6 (at most 7069.6)
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=7069.55 cell_area_um2=4999.42 power_mw=19.3859 period_ns=0.68 setup_slack_ns=0.025311 hold_slack_ns=0.008629 ...
   SIGNOFF PASS sju_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Sign-off of the top
-------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 272 s
           setup/func/SS pass 0.002258 ns (at least 0), rsp_data[185] to g_column[0].u_base.g_lane[0].u_response_intake.u_port.q[185]$_DFF_P_/D
           hold/func/FF pass 0.005244 ns (at least 0), g_column[3].u_base.u_fetch_state.g_lane[1].g_entry[0].g_built.u_entry.u_queued.q[14]$_DFF_P_/QN to g_column[3].u_base.u_fetc
   PASS  coverage     3 of 3 items passed, 320 s
           lines pass 100 % (at least 90), 665 of 665 covered
           branches pass 100 % (at least 90), 313 of 313 covered
   PASS  power        4 of 4 items passed, 783 s
           total pass 271.9 mW on the run test=sustained, mode func, corner TT
   PASS  ir           2 of 2 items passed, 924 s
           drop/VDD pass 1.397 % (at most 2), 9.78 mV at g_column[1].g_tile[0].u_tile (150.096, 79.11)
           drop/VSS pass 1.554 % (at most 2), 10.9 mV at g_column[3].g_tile[1].u_tile (350.352, 132.41)
   PASS  mutants      2 of 2 items passed, 2288 s
           all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside); see build/signoff/sju_top/mutants/mutants.csv
           control pass 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2294 s
   PASS  clocks       16 of 16 items passed, 2336 s
   PASS  levels       1 of 1 items passed, 0 s
           sju_tile pass build/signoff/sju_tile/report.json says PASS
   PASS  goals        2 of 2 items passed, 0 s
           bench_elements_per_tile_cycle pass 1.985 (at least 1.9)
           die_area_um2 pass 1.1573e+05 (at most 1.1573e+05)
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=115727 cell_area_um2=10520.3 power_mw=271.919 period_ns=0.68 setup_slack_ns=0.002258 hold_slack_ns=0.005244 ...
   SIGNOFF PASS sju_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The surviving mutants are those of the runs before: 16 in the tile, and 11, 19 and 25
at the top (runs/survivor_proofs.rst, and doc/release_notes.rst).

The project's own checks
------------------------

``make signoff-checks`` passed on the same layouts:

.. code-block:: text

   check-clocks: pass  insertion: 169.6 to 184.9 ps from clk to 8160 register clock pins (early arrivals 137.5 to 152.3 ps), target 150 to 190 ps
   check-clocks: pass  skew: 15.3 ps between the earliest and latest register, at most 60 ps
   check-clocks: pass  block_insertion: 492.8 ps from clk to the latest register, at most 650 ps
   check-clocks: pass  block_skew: 91.1 ps between the earliest (401.7) and latest register of the block, at most 120 ps
   check-clocks: pass  adjacent_pins: 15.7 ps between the clk pins of abutted tiles (column 2, tiles 0 and 1), at most 20 ps
   check-cells: pass  slvt_share: 12.9% of cells are SLVT, at most 32%
   check-cells: pass  slvt_share: 10.1% of cells are SLVT, at most 32%
   flat-timing: ss setup: 17260 pins compared, 3764 without a path in both runs, worst difference +0.95 ps at g_column[1].g_tile[0].u_tile/n_refill[0], 0 over 10 ps
   flat-timing: ff hold: 17372 pins compared, 3652 without a path in both runs, worst difference +2.73 ps at g_column[2].g_tile[1].u_tile/n_reset, 0 over 10 ps
   scan_shift: 8 passed, 0 failed
   scan_shift: 17 passed, 0 failed
   reset_xcheck: 12 passed, 0 failed
   reset_xcheck: 18 passed, 0 failed
   signoff-checks: PASS

The clock figures above are at SS in mode ``func``. At FF the block's registers lie
between 247.1 and 307.2 ps (skew 60.0 ps), and the widest step between abutted tile
pins is 15.2 ps. The floorplan check found the strip 79.9% full.

Hand-off set
------------

``make handoff`` wrote both sets and their manifests. The hand-off SPEF of the block
holds 75,653 nets and 63.4 pF, extracted as sign-off extracts it. On the second build
the LEF, Liberty and SDC files of both levels came out the same, each GDS differed in
its time stamps only (BGNLIB and BGNSTR records) and each SPEF in its ``*DATE`` line.
The netlists are copies of the stage files and are not written twice by the set's
target, but the routed netlists, DEFs and SPEF files of both levels came out byte for
byte the same as those of the build made before the release from the same flow (below).

``make handoff-readback`` timed the block from the set alone and compared it with the
top's sign-off report:

.. code-block:: text

   handoff-readback: item                   read-back ps  sign-off ps  difference ps
   handoff-readback: setup/func/SS          +5.57         +2.26        +3.31          ok
   handoff-readback: output_setup/func/SS   +88.97        +92.28       -3.31          ok
   handoff-readback: hold/func/SS           +21.18        +21.18       +0.00          ok
   handoff-readback: output_hold/func/SS    +98.95        +102.27      -3.31          ok
   handoff-readback: setup/func/FF          +133.97       +134.15      -0.18          ok
   handoff-readback: output_setup/func/FF   +227.25       +227.07      +0.18          ok
   handoff-readback: hold/func/FF           +5.24         +5.24        -0.00          ok
   handoff-readback: output_hold/func/FF    +44.04        +43.90       +0.14          ok
   handoff-readback: setup/shift/SS         +5209.32      +5206.00     +3.32          ok
   handoff-readback: output_setup/shift/SS  +5440.83      +5444.10     -3.27          ok
   handoff-readback: hold/shift/SS          +21.18        +21.18       +0.00          ok
   handoff-readback: output_hold/shift/SS   +98.95        +102.27      -3.31          ok
   handoff-readback: PASS, 12 items within 10 ps of build/signoff/sju_top/report.json

The differences of about 3.3 ps at SS move input and output items by the same amount in
opposite directions, which is what a reference register with another clock arrival gives:
the hand-off SDC names the register that its own session picks on the hand-off SPEF, and
sign-off picks its own. ``make test-handoff-readback`` then passed 3 of 3 cases: a set without
``sju_tile_ff.lib`` and a set whose SDC no longer matches its manifest failed before any
timing session, and a set whose response budget is 30 ps longer, with its manifest
rewritten, failed at the timing stage.

Proofs of the surviving mutants
-------------------------------

``make prove-survivors`` ran last and exited 0, with the same verdicts as before
(runs/survivor_proofs.rst):

.. code-block:: text

   prove-survivors: survivor 25: proved
   prove-survivors: survivor 11: proved
   prove-survivors: survivor 19 without assumptions: exit 1
   prove-survivors: survivor 19, network lemma: exit 0
   prove-survivors: survivor 19, head rules: exit 0
   prove-survivors: survivor 19: undecided
   prove-survivors: 11 proved, 19 undecided, 25 proved
   prove-survivors: still listed as survivors: 19

The whole release run, from the clone to the last proof, took 4,792 s.

The same layouts before the release
-----------------------------------

The build made before the release from the flow of 05625e8 (the commit before ff2c461,
which only records figures) gave the same layouts. Its routed DEF, netlist and SPEF of
the tile, its DEF, netlist and SPEF after the top's ECO, its placed DEFs and the tile's
SS view have the same SHA-256 sums as those of the release build. The tile's whole run
with ``--record`` on that build and the top's slack, power, routing, placement and size
checks with ``--record`` wrote runs/signoff.csv, so the release run's record check
compared its figures with those of the same layouts (18 and 17 figures, all within 2%,
most equal).
