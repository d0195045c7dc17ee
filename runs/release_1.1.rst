Release 1.1 run
===============

Release 1.1 is commit 0e25cba. Its clean run was made in a fresh clone of that commit
with an empty build folder, with these commands, one after the other:

.. code-block:: text

   make -k signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-readback
   make test-handoff-readback

``make -k signoff`` rebuilt both levels from synthesis to GDS, found that the feed points
of the layouts just built equal the committed ones, ran the whole sign-off run of the
tile and then of the top with ``--release``, and ran the project's own checks on the same
layouts. It exited 0 after 4,988 s, while the test command ran beside it. Both levels end
in ``SIGNOFF PASS``, with nothing open. The tile's routed DEF is byte for byte that of
release 1.0, and the top's ECO DEF and netlist are byte for byte those of the flow run of
commit 3a0c0a7 that runs/sju_top_hold_recovery.rst describes (run 6).

The test command (``scripts/run_tests.sh``, through ``.ci/run``) passed 9 of 9 steps in a
fresh clone of 0e25cba with an empty home folder, in 1,155 s (the flow step took 872 s).
Every stage gate passed there; the top's ECO gate, on the open extractor's wires, read
+12.8 ps of setup and +6.4 ps of hold in both modes.

Sign-off of the tile
--------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 103 s
           setup/func/SS pass 0.025311 ns (at least 0), u_leaves.g_leaf[0].u_control.bound_key[1]$_DFFE_PP_/QN to u_refill_select.pending[5]$_DFF_P_/D
           hold/func/FF pass 0.008629 ns (at least 0), g_stream[0].u_stream.g_slot[0].elements[62]$_DFF_P_/QN to g_stream[3].u_stream.g_slot[0].elements[62]$_DFF_P_/SI
   PASS  coverage     3 of 3 items passed, 288 s
           lines pass 100 % (at least 90), 350 of 350 covered
           branches pass 100 % (at least 90), 176 of 176 covered
   PASS  clocks       10 of 10 items passed, 878 s
   PASS  power        3 of 3 items passed, 944 s
           total pass 19.39 mW on the run test=sustained, mode func, corner TT
   PASS  drc          3 of 3 items passed, 965 s
   PASS  ir           2 of 2 items passed, 1009 s
           drop/VDD pass 0.85614 % (at most 1), 5.99 mV at clkbuf_leaf_4__08164_ (42.66, 6.48)
           drop/VSS pass 0.76386 % (at most 1), 5.35 mV at clkbuf_leaf_4__08164_ (42.66, 6.21)
   PASS  mutants      2 of 2 items passed, 1020 s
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

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 429 s
           setup/func/SS pass 0.015394 ns (at least 0), rsp_data[397] to g_column[0].u_base.g_lane[1].u_response_intake.chunk_valid$_SDFF_PP0_/D
           hold/func/FF pass 0.006462 ns (at least 0), job_data[60] to u_job_port.u_port.q[60]$_DFF_P_/D
   PASS  coverage     3 of 3 items passed, 562 s
           lines pass 100 % (at least 90), 665 of 665 covered
           branches pass 100 % (at least 90), 313 of 313 covered
   PASS  power        4 of 4 items passed, 963 s
           total pass 270.5 mW on the run test=sustained, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1230 s
           drop/VDD pass 1.396 % (at most 2), 9.77 mV at g_column[1].g_tile[0].u_tile (150.096, 79.11)
           drop/VSS pass 1.5521 % (at most 2), 10.9 mV at g_column[3].g_tile[0].u_tile (350.352, 54.11)
   PASS  clocks       16 of 16 items passed, 3214 s
   PASS  mutants      2 of 2 items passed, 3436 s
           all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside); see build/signoff/sju_top/mutants/mutants.csv
           control pass 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3531 s
   PASS  levels       1 of 1 items passed, 0 s
           sju_tile pass build/signoff/sju_tile/report.json says PASS
   PASS  goals        2 of 2 items passed, 0 s
           bench_elements_per_tile_cycle pass 1.985 (at least 1.9)
           die_area_um2 pass 1.1573e+05 (at most 1.1573e+05)
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=115727 cell_area_um2=10009.3 power_mw=270.459 period_ns=0.68 setup_slack_ns=0.015394 hold_slack_ns=0.006462 ...
   SIGNOFF PASS sju_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The surviving mutants are those of release 1.0: 16 in the tile, and 11, 19 and 25 at the
top (runs/survivor_proofs.rst). The top's slack at the other corners and in the other
mode: hold +11.8 ps at SS and +10.3 ps at TT, setup +100.1 ps at TT and +142.9 ps at FF
in ``func``; hold is the same in ``shift``. Sign-off's clocks check puts the top's 4,030
port registers within 9.2 ps of the mean arrival at SS (0.3949 against 0.3857 ns) and
8.0 ps at FF, where release 1.0 had 12.0 and 9.1 ps.

The power figure was written into runs/signoff.csv by ``signoff run
signoff/sju_top.toml --only power --record`` on this build, since the record run before
the release counted no tile power. It wrote 270.459 mW, the figure of the whole run.

The project's own checks
------------------------

``make signoff-checks`` passed on the same layouts:

.. code-block:: text

   check-clocks: pass  insertion: 169.6 to 184.9 ps from clk to 8160 register clock pins (early arrivals 137.5 to 152.3 ps), target 150 to 190 ps
   check-clocks: pass  skew: 15.3 ps between the earliest and latest register, at most 60 ps
   check-clocks: pass  block_insertion: 490.9 ps from clk to the latest register, at most 650 ps
   check-clocks: pass  block_skew: 89.8 ps between the earliest (401.1) and latest register of the block, at most 120 ps
   check-clocks: pass  adjacent_pins: 14.9 ps between the clk pins of abutted tiles (column 2, tiles 0 and 1), at most 20 ps
   check-clocks: info  port_groups: responses -3.7 to +8.1, jobs -0.4 to +4.5, fetch -2.1 to +8.5, results -3.4 to +13.6, scan -1.3 to +11.7, ring -0.2 to +2.9 ps from the reference of their clock (port_groups_SS_func.rpt)
   check-clocks: pass  port_groups: 6 groups, furthest 13.6 ps from the reference (results, g_column[0].u_base.g_lane[0].u_output_lane.u_pointers.q[4]$_SDFFE_PP0P_), at most 15 ps
   check-cells: pass  slvt_share: 12.9% of cells are SLVT, at most 32%
   check-cells: pass  slvt_share: 7.6% of cells are SLVT, at most 32%
   check-cells: pass  hold_cells: 6307 hold cells, 468.1 um2 (HB3xp67 2027, HB1xp67 1653, HB2xp67 1300, BUFx2 1224, BUFx4 60, HB4xp67 33), at most 6500
   check-cells: info  strip: 76.0% of 13024.9 um2 filled: register 47.2%, logic 22.0%, hold 3.6%, clock 3.0%, tap 0.3%, decap 0.0%
   flat-timing: ss setup: 17260 pins compared, 3764 without a path in both runs, worst difference +0.88 ps at g_column[1].g_tile[0].u_tile/n_refill[0], 0 over 10 ps
   flat-timing: ff hold: 17372 pins compared, 3652 without a path in both runs, worst difference +2.73 ps at g_column[2].g_tile[1].u_tile/n_reset, 0 over 10 ps
   scan_shift: 8 passed, 0 failed
   scan_shift: 17 passed, 0 failed
   reset_xcheck: 12 passed, 0 failed
   reset_xcheck: 18 passed, 0 failed
   signoff-checks: PASS

The clock figures above are at SS in mode ``func``; ``shift`` gives the same. At FF the
block's registers lie between 247.4 and 307.4 ps (skew 60.0 ps), the widest step between
abutted tile pins is 15.8 ps, and the port groups lie within 9.4 ps of their reference.
The top's clock checks read the open extractor's SPEF. The tile's own cell check counts
4,221 hold cells (``BUFx2`` and ``BUFx4``), unchanged from release 1.0.

Hand-off set
------------

``make handoff`` wrote both sets and their manifests. The hand-off SPEF of the block
holds 68,838 nets and 61.0 pF. On the second build the LEF, Liberty and SDC files of both
levels came out the same, each GDS differed in its time stamps only (BGNLIB and BGNSTR
records) and each SPEF in its ``*DATE`` line.

``make handoff-readback`` timed the block from the set alone and compared it with the
top's report of this run:

.. code-block:: text

   handoff-readback: item                   read-back ps  sign-off ps  difference ps
   handoff-readback: setup/func/SS          +15.62        +15.39       +0.23          ok
   handoff-readback: output_setup/func/SS   +78.14        +78.37       -0.23          ok
   handoff-readback: hold/func/SS           +12.01        +11.83       +0.17          ok
   handoff-readback: output_hold/func/SS    +100.94       +101.11      -0.17          ok
   handoff-readback: setup/func/FF          +142.76       +142.86      -0.10          ok
   handoff-readback: output_setup/func/FF   +219.00       +218.91      +0.09          ok
   handoff-readback: hold/func/FF           +6.47         +6.46        +0.00          ok
   handoff-readback: output_hold/func/FF    +41.98        +42.02       -0.03          ok
   handoff-readback: setup/shift/SS         +5264.38      +5264.10     +0.27          ok
   handoff-readback: output_setup/shift/SS  +5449.45      +5449.70     -0.24          ok
   handoff-readback: hold/shift/SS          +12.01        +11.83       +0.17          ok
   handoff-readback: output_hold/shift/SS   +100.94       +101.11      -0.17          ok
   handoff-readback: PASS, 12 items within 10 ps of build/signoff/sju_top/report.json

``make test-handoff-readback`` passed 3 of 3 cases; the copy with 30 ps larger response
budgets failed at ``setup/func/SS`` (29.77 ps) and ``setup/func/FF`` (30.10 ps).

The views of the top, each written in a session of its own without the SDC's driving
cells, report their session's worst slack: +13.8 ps of setup at SS and -1.5 ps of hold
at FF. The hold figure is that of ``job_data[57]`` into ``u_job_port.u_port.q[57]`` with
an ideal input edge. With the SDC's ``BUFx4`` driving cell sign-off's worst hold at FF is
+6.5 ps, on ``job_data[60]`` into the same port register. Release 1.0's FF view session
read +2.9 ps. This is listed
in doc/release_notes.rst.

Not run
-------

``make prove-survivors`` was not run on this commit. The RTL and the testbench are those
of release 1.0, and the survivors drawn are the same.
