Release 1.2 run
===============

The release 1.2 run was made on commit 7344b57, in a fresh clone with an empty build
folder; tag ``v1.2`` adds to it the stage gate fix of c455c29 (see "Test command") and the
release records. The layouts of both configurations were built side by side, and then the
sign-off runs and the project's own checks ran, one configuration after the other, with
these commands:

.. code-block:: text

   make -k CONFIG=sju gds-tile views-tile gds-top eco-top     # beside the next one
   make -k CONFIG=sju16 gds-tile views-tile gds-top eco-top
   make -k CONFIG=sju signoff-config SIGNOFF_FLAGS=--release
   make -k CONFIG=sju16 signoff-config SIGNOFF_FLAGS=--release
   make handoff && make handoff-readback && make test-handoff-readback
   make CONFIG=sju16 handoff && make CONFIG=sju16 handoff-readback && make CONFIG=sju16 test-handoff-readback

``make -k signoff SIGNOFF_FLAGS=--release`` runs the same targets, the two
configurations one after the other; they were split here so that the two flows ran side
by side and no two sign-off runs of a top overlapped: memory in use reached 42 GB of the
machine's 48 GB with the released top's run, two tile runs and the test command side by
side, and 26 GB with the derivative top's run and the hand-off builds. The layouts took 314 s (``sju``) and 355 s (``sju16``) side
by side.

The clone was made at 5e834af. The derivative top's record (runs/signoff.csv) still held
its first pass's figures there, so ``signoff run signoff/sju16_top.toml --record --only
size,placement,routing,power,slack,record`` was run on the layouts just built, which
needs the tile's whole run (``make CONFIG=sju16 signoff-tile SIGNOFF_FLAGS=--release``
made it, SIGNOFF PASS). Its figures were committed as 7344b57, and the clone was moved
to that commit before the derivative's sign-off runs. 7344b57 differs from 5e834af only
in the derivative top's rows of runs/signoff.csv and in the picture
runs/sju16_top_route.png. The released configuration's two sign-off runs had started at
5e834af; every input whose sum their report.json gives (40 for the tile, 45 for the top)
has the same sum at 7344b57. A first start of the released configuration's runs with
``--release --record`` stopped at once (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``) and was started again without
``--record``.

All four levels end in ``SIGNOFF PASS`` with ``--release``, and the project's own checks
pass on the same layouts of both configurations.

The released configuration as released
--------------------------------------

A second fresh clone at 0e25cba, release 1.1, rebuilt its layouts and hand-off set in a
build folder of its own. These files of release 1.2's build came out byte for byte the
same as those of 0e25cba:

.. code-block:: text

   sju_tile/synth/synth.v     sju_tile/route/route.def   sju_tile/route/route.v
   sju_tile/views/sju_tile_ss.lib   sju_tile/views/sju_tile_ff.lib   sju_tile/views/sju_tile.lef
   sju_top/synth/synth.v      sju_top/place/place.def    sju_top/route/route.def
   sju_top/eco/eco.def        sju_top/eco/eco.v

Its hand-off set, built by ``make handoff`` in the same way, also came out the same:
every LEF, Liberty, SDC and netlist file byte for byte, each GDS with only its time
stamps (BGNLIB and BGNSTR records) different and each SPEF with only its ``*DATE`` line
different, as the manifest script compares them.

The derivative's layouts are those that the flow of f8d4544 builds
(runs/sju16_clock_relationship.rst): the stage summaries give the same figures (ECO
+10.6 ps of setup at SS and +8.1 ps of hold at FF on the router's own extraction, 23
overflowing gcell edges after global route, 0 router violations), and the own checks
below read the same clock and cell figures as that record. The pictures of the placed
top and of the placed and routed tile, drawn again from this build, came out byte for
byte as committed; that of the routed top is runs/sju16_top_route.png, drawn from this
build's ECO DEF.

Sign-off of ``sju_tile``
------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  electrical   13 of 13 items passed, 129 s
   PASS  corners      11 of 11 items passed, 129 s
   PASS  slack        30 of 30 items passed, 130 s
           setup/func/SS pass 0.025311 ns (at least 0), u_leaves.g_leaf[0].u_control.bound_key[1]$_DFFE_PP_/QN to u_refill_select.pending[5]$_DFF_P_/D
           hold/func/FF pass 0.008629 ns (at least 0), g_stream[0].u_stream.g_slot[0].elements[62]$_DFF_P_/QN to g_stream[3].u_stream.g_slot[0].elements[62]$_DFF_P_/SI
   PASS  lvs          7 of 7 items passed, 132 s
   PASS  equiv        5 of 5 items passed, 172 s
   PASS  routing      6 of 6 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 346 s
           lines pass 100 % (at least 90), 350 of 350 covered
           branches pass 100 % (at least 90), 176 of 176 covered
   PASS  crossings    2 of 2 items passed, 519 s
   PASS  rtl          5 of 5 items passed, 562 s
   PASS  bench        15 of 15 items passed, 791 s
   PASS  exceptions   3 of 3 items passed, 797 s
   PASS  clocks       10 of 10 items passed, 797 s
   PASS  constrained  19 of 19 items passed, 797 s
   PASS  sdc          20 of 20 items passed, 799 s
   PASS  drc          3 of 3 items passed, 834 s
           gds/wires pass 0 wires, vias or pins of the database are missing from the GDS
           gds/cells pass 0 cells differ between the GDS and the database
           deck pass ran 258 rules; markers in build/signoff/sju_tile/drc/violations.txt
   PASS  gatesim      24 of 24 items passed, 912 s
   PASS  power        3 of 3 items passed, 977 s
           total pass 19.39 mW on the run test=sustained, mode func, corner TT
   PASS  mutants      2 of 2 items passed, 978 s
           all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see build/signoff/sju_tile/mutants/mutants.csv
           control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  ir           2 of 2 items passed, 1044 s
           drop/VDD pass 0.85614 % (at most 1), 5.99 mV at clkbuf_leaf_4__08164_ (42.66, 6.48)
           drop/VSS pass 0.76386 % (at most 1), 5.35 mV at clkbuf_leaf_4__08164_ (42.66, 6.21)
   PASS  goals        1 of 1 items passed, 0 s
           die_area_um2 pass 7069.6 (at most 7069.6)
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=7069.55 cell_area_um2=4999.42 power_mw=19.3859 period_ns=0.68 setup_slack_ns=0.025311 hold_slack_ns=0.008629 ...
   SIGNOFF PASS sju_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Sign-off of ``sju_top``
-----------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  grid         7 of 7 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 392 s
   PASS  electrical   13 of 13 items passed, 395 s
   PASS  macros       7 of 7 items passed, 414 s
   PASS  slack        36 of 36 items passed, 414 s
           setup/func/SS pass 0.015394 ns (at least 0), rsp_data[397] to g_column[0].u_base.g_lane[1].u_response_intake.chunk_valid$_SDFF_PP0_/D
           hold/func/FF pass 0.006462 ns (at least 0), job_data[60] to u_job_port.u_port.q[60]$_DFF_P_/D
   PASS  corners      11 of 11 items passed, 415 s
   PASS  rtl          6 of 6 items passed, 416 s
   PASS  bench        16 of 16 items passed, 417 s
   PASS  crossings    7 of 7 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 656 s
           lines pass 100 % (at least 90), 665 of 665 covered
           branches pass 100 % (at least 90), 313 of 313 covered
   PASS  routing      6 of 6 items passed, 700 s
   PASS  lvs          7 of 7 items passed, 787 s
   PASS  power        4 of 4 items passed, 869 s
           total pass 270.5 mW on the run test=sustained, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1276 s
           drop/VDD pass 1.396 % (at most 2), 9.77 mV at g_column[1].g_tile[0].u_tile (150.096, 79.11)
           drop/VSS pass 1.5521 % (at most 2), 10.9 mV at g_column[3].g_tile[0].u_tile (350.352, 54.11)
   PASS  gatesim      24 of 24 items passed, 1406 s
   PASS  exceptions   3 of 3 items passed, 3218 s
   PASS  clocks       16 of 16 items passed, 3218 s
   PASS  constrained  19 of 19 items passed, 3219 s
   PASS  sdc          21 of 21 items passed, 3221 s
   PASS  mutants      2 of 2 items passed, 3444 s
           all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside); see build/signoff/sju_top/mutants/mutants.csv
           control pass 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3630 s
           gds/wires pass 0 wires, vias or pins of the database are missing from the GDS
           gds/cells pass 0 cells differ between the GDS and the database
           deck pass ran 258 rules; markers in build/signoff/sju_top/drc/violations.txt
   PASS  levels       1 of 1 items passed, 0 s
           sju_tile pass build/signoff/sju_tile/report.json says PASS
   PASS  goals        2 of 2 items passed, 0 s
           bench_elements_per_tile_cycle pass 1.985 (at least 1.9)
           die_area_um2 pass 1.1573e+05 (at most 1.1573e+05)
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=115727 cell_area_um2=10009.3 power_mw=270.459 period_ns=0.68 setup_slack_ns=0.015394 hold_slack_ns=0.006462 ...
   SIGNOFF PASS sju_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The released levels read the figures of release 1.1 in every item above, and their
surviving mutants are those of release 1.0: 16 in the tile, and 11, 19 and 25 at the top
(runs/survivor_proofs.rst).

Sign-off of ``sju16_tile``
--------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  equiv        5 of 5 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 115 s
   PASS  electrical   13 of 13 items passed, 117 s
   PASS  slack        30 of 30 items passed, 120 s
           setup/func/SS pass 0.025173 ns (at least 0), g_stream[2].u_stream.head_pad[3]$_DFF_P_/QN to u_refill_select.order[14]$_DFF_P_/D
           hold/func/FF pass 0.007835 ns (at least 0), u_leaves.incoming[4]$_DFF_P_/QN to u_leaves.active[53]$_DFF_P_/SI
   PASS  corners      11 of 11 items passed, 124 s
   PASS  crossings    2 of 2 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 145 s
   PASS  routing      6 of 6 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 447 s
           lines pass 100 % (at least 90), 350 of 350 covered
           branches pass 100 % (at least 90), 176 of 176 covered
   PASS  bench        15 of 15 items passed, 700 s
   PASS  rtl          5 of 5 items passed, 717 s
   PASS  exceptions   3 of 3 items passed, 811 s
   PASS  clocks       10 of 10 items passed, 812 s
   PASS  constrained  19 of 19 items passed, 812 s
   PASS  sdc          20 of 20 items passed, 814 s
   PASS  drc          3 of 3 items passed, 896 s
           gds/wires pass 0 wires, vias or pins of the database are missing from the GDS
           gds/cells pass 0 cells differ between the GDS and the database
           deck pass ran 258 rules; markers in build/signoff/sju16_tile/drc/violations.txt
   PASS  gatesim      24 of 24 items passed, 1020 s
   PASS  power        3 of 3 items passed, 1074 s
           total pass 21.5 mW on the run test=sustained, mode func, corner TT
   PASS  mutants      2 of 2 items passed, 1094 s
           all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see build/signoff/sju16_tile/mutants/mutants.csv
           control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  ir           2 of 2 items passed, 1143 s
           drop/VDD pass 0.94286 % (at most 1), 6.6 mV at u_column_stop.g_result[1].data[78]$_DFF_P_ (37.665, 5.4)
           drop/VSS pass 0.96743 % (at most 1), 6.77 mV at clkbuf_1_0__f__08164_ (38.394, 5.67)
   PASS  goals        1 of 1 items passed, 0 s
           die_area_um2 pass 7115 (at most 7115.1)
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=7115.04 cell_area_um2=5021.66 power_mw=21.5032 period_ns=0.68 setup_slack_ns=0.025173 hold_slack_ns=0.007835 ...
   SIGNOFF PASS sju16_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The derivative's tile signed off twice in this run with the same figures: once at
5e834af, whose report the derivative top's record run needed, and once at 7344b57 as the
first step of ``make -k CONFIG=sju16 signoff-config``. The excerpt is the second.

Sign-off of ``sju16_top``
-------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  crossings    7 of 7 items passed, 167 s
   PASS  grid         7 of 7 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  macros       7 of 7 items passed, 383 s
   PASS  bench        16 of 16 items passed, 385 s
   PASS  coverage     3 of 3 items passed, 430 s
           lines pass 100 % (at least 90), 665 of 665 covered
           branches pass 100 % (at least 90), 313 of 313 covered
   PASS  rtl          6 of 6 items passed, 432 s
   PASS  parasitics   3 of 3 items passed, 466 s
   PASS  electrical   13 of 13 items passed, 468 s
   PASS  corners      11 of 11 items passed, 474 s
   PASS  slack        36 of 36 items passed, 479 s
           setup/func/SS pass 0.011613 ns (at least 0), rsp_data[599] to g_column[1].u_base.drop_unsolicited_count[0]$_SDFF_PP0_/D
           hold/func/FF pass 0.006304 ns (at least 0), g_column[3].u_base.u_settle.q[0]$_SDFF_PP0_/QN to g_column[3].u_base.g_lane[1].u_refill_queue.u_state.q[63]$_SDFF_PP1_/SI
   PASS  lvs          7 of 7 items passed, 709 s
   PASS  power        4 of 4 items passed, 980 s
           total pass 390.8 mW on the run test=sustained, mode func, corner TT
   PASS  routing      6 of 6 items passed, 1005 s
   PASS  gatesim      24 of 24 items passed, 1199 s
   PASS  ir           2 of 2 items passed, 1269 s
           drop/VDD pass 1.5657 % (at most 2), 11 mV at clkbuf_leaf_49_clk (285.876, 10.53)
           drop/VSS pass 1.6613 % (at most 2), 11.6 mV at clkbuf_leaf_49_clk (285.876, 10.26)
   PASS  exceptions   3 of 3 items passed, 3776 s
   PASS  clocks       16 of 16 items passed, 3778 s
   PASS  constrained  19 of 19 items passed, 3779 s
   PASS  sdc          21 of 21 items passed, 3786 s
   PASS  mutants      2 of 2 items passed, 3814 s
           all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside); see build/signoff/sju16_top/mutants/mutants.csv
           control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent); see build/signoff/sju16_top/mutants/mutants.csv
   PASS  drc          3 of 3 items passed, 4136 s
           gds/wires pass 0 wires, vias or pins of the database are missing from the GDS
           gds/cells pass 0 cells differ between the GDS and the database
           deck pass ran 258 rules; markers in build/signoff/sju16_top/drc/violations.txt
   PASS  levels       1 of 1 items passed, 0 s
           sju_tile pass build/signoff/sju16_tile/report.json says PASS
   PASS  goals        3 of 3 items passed, 0 s
           bench_elements_per_tile_cycle pass 1.98 (at least 1.9)
           block_elements_per_cycle pass 31.68 (at least 30.4)
           die_area_um2 pass 1.5212e+05 (at most 1.5212e+05)
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=152120 cell_area_um2=13109.4 power_mw=390.786 period_ns=0.68 setup_slack_ns=0.011613 hold_slack_ns=0.006304 ...
   SIGNOFF PASS sju16_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Survivors 6, 20, 23 and 24 of the whole draw and 100 and 103 of the control draw are
those of the first pass; runs/survivor_proofs.rst, section "Survivors of the 16-tile
block", answers each, and ``make prove-survivors16`` gave the same verdicts on this
commit (6, 24 and 100 proved, 20 undecided after 840 s, in 916 s in all). The top's slack at
the other corners: hold +10.9 ps at SS and +10.1 ps at TT, setup +97.3 ps at TT and
+142.7 ps at FF in ``func``; hold is the same in ``shift``. The worst hold at FF is a
scan path in column 3's base (``u_settle.q[0]`` to the refill queue's state register),
and the worst setup at SS a response input into column 1's base.

The project's own checks
------------------------

``make CONFIG=sju signoff-checks`` passed on the released layouts (the tile's figures
first, then the top's, at SS in mode ``func``):

.. code-block:: text

   check-clocks: pass  insertion: 169.6 to 184.9 ps from clk to 8160 register clock pins (early arrivals 137.5 to 152.3 ps), target 150 to 190 ps
   check-clocks: pass  skew: 15.3 ps between the earliest and latest register, at most 60 ps
   check-clocks: info  tile_pins: 12 tile clk pins at 283.7 to 306.0 ps, the top's own registers at 401.1 to 428.3 ps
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
   reset_xcheck: 12 passed, 0 failed
   scan_shift: 17 passed, 0 failed
   reset_xcheck: 18 passed, 0 failed
   signoff-checks: PASS

``make CONFIG=sju16 signoff-checks`` passed on the derivative's layouts:

.. code-block:: text

   check-clocks: pass  insertion: 170.2 to 183.2 ps from clk to 8160 register clock pins (early arrivals 139.7 to 152.8 ps), target 150 to 190 ps
   check-clocks: pass  skew: 13.0 ps between the earliest and latest register, at most 60 ps
   check-clocks: info  tile_pins: 16 tile clk pins at 300.6 to 311.1 ps, the top's own registers at 425.7 to 453.1 ps
   check-clocks: pass  block_insertion: 494.3 ps from clk to the latest register, at most 650 ps
   check-clocks: pass  block_skew: 68.6 ps between the earliest (425.7) and latest register of the block, at most 120 ps
   check-clocks: pass  adjacent_pins: 10.5 ps between the clk pins of abutted tiles (column 3, tiles 2 and 3), at most 20 ps
   check-clocks: info  port_groups: responses -6.0 to +11.0, jobs -1.9 to +1.6, fetch -4.9 to +11.0, results -9.3 to +7.4, scan -10.3 to +6.6, ring -4.3 to +0.0 ps from the reference of their clock (port_groups_SS_func.rpt)
   check-clocks: pass  port_groups: 6 groups, furthest 11.0 ps from the reference (fetch, g_column[2].u_base.g_lane[1].u_response_intake.u_outstanding.q[10]$_SDFF_PP0_), at most 15 ps
   check-cells: pass  slvt_share: 11.4% of cells are SLVT, at most 32%
   check-cells: pass  slvt_share: 9.0% of cells are SLVT, at most 32%
   check-cells: pass  hold_cells: 6221 hold cells, 470.3 um2 (BUFx2 2063, HB3xp67 1692, HB2xp67 1137, HB1xp67 1067, HB4xp67 240, BUFx4 22), at most 8500
   check-cells: info  strip: 73.4% of 17728.6 um2 filled: register 47.4%, logic 20.3%, clock 2.8%, hold 2.6%, tap 0.3%, decap 0.0%
   flat-timing: ss setup: 24208 pins compared, 3824 without a path in both runs, worst difference -2.23 ps at g_column[3].g_tile[0].u_tile/n_refill[0], 0 over 10 ps
   flat-timing: ff hold: 24352 pins compared, 3680 without a path in both runs, worst difference +3.99 ps at g_column[0].g_tile[0].u_tile/n_reset, 0 over 10 ps
   scan_shift: 8 passed, 0 failed
   reset_xcheck: 12 passed, 0 failed
   scan_shift: 17 passed, 0 failed
   reset_xcheck: 18 passed, 0 failed
   signoff-checks: PASS

At FF the derivative's block registers lie between 255.3 and 312.8 ps (skew 57.6 ps),
the widest step between abutted tile pins is 7.7 ps, and the port groups lie within
7.7 ps of their reference. The floorplan check passed 9 of 9 rules on each tile and 10
of 10 on the derivative's top, its mesh rule among them (every outer column edge at
least 0.90 um from an M8 strap, the closest column 3's top edge). On the released top
the mesh rule reports and does not judge, as doc/design_review.rst, W1, says.

Hand-off sets
-------------

``make handoff`` wrote the released set and its manifests as in release 1.1 (16 files at
the block, 10 the same on a second build; each GDS differed in its time stamps only and
each SPEF in its ``*DATE`` line). ``make handoff-readback`` timed the block from the set
alone against this run's ``sju_top`` report:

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

``make CONFIG=sju16 handoff`` wrote the derivative's set under build/sju16/handoff/, renamed
as it was copied in: 17 files at the block, of which the LEF, Liberty and SDC files (10)
came out the same on a second build, the two GDS files differed in their time stamps
only and the two SPEF files in their ``*DATE`` lines. The block's hand-off SPEF holds
84,398 nets and 76.2 pF, the tile's 28,601 nets and 28.2 pF. ``make CONFIG=sju16
handoff-readback`` found no old name and timed the block from the set alone against
this run's ``sju16_top`` report:

.. code-block:: text

   handoff-readback: no sju_tile or sju_top in 19 files
   handoff-readback: flat timing: ss setup: 24208 pins compared, 3824 without a path in both runs, worst difference -2.30 ps at g_column[3].g_tile[0].u_tile/n_refill[0], 0 over 10 ps
   handoff-readback: flat timing: ff hold: 24352 pins compared, 3680 without a path in both runs, worst difference +2.31 ps at g_column[3].g_tile[0].u_tile/n_refill[0], 0 over 10 ps
   handoff-readback: sju16_tile_ff.lib was renamed from the view that sign-off read (build/sju16/sju16_tile/views/sju_tile_ff.lib)
   handoff-readback: sju16_tile_ss.lib was renamed from the view that sign-off read (build/sju16/sju16_tile/views/sju_tile_ss.lib)
   handoff-readback: sju16_tile_tt.lib was renamed from the view that sign-off read (build/sju16/sju16_tile/views/sju_tile_tt.lib)
   handoff-readback: item                   read-back ps  sign-off ps  difference ps
   handoff-readback: setup/func/SS          +11.75        +11.61       +0.13          ok
   handoff-readback: output_setup/func/SS   +89.12        +89.26       -0.13          ok
   handoff-readback: hold/func/SS           +10.92        +10.92       +0.00          ok
   handoff-readback: output_hold/func/SS    +99.74        +99.79       -0.05          ok
   handoff-readback: setup/func/FF          +142.69       +142.71      -0.03          ok
   handoff-readback: output_setup/func/FF   +226.00       +225.97      +0.03          ok
   handoff-readback: hold/func/FF           +6.30         +6.30        +0.00          ok
   handoff-readback: output_hold/func/FF    +42.43        +42.41       +0.02          ok
   handoff-readback: setup/shift/SS         +5169.09      +5169.00     +0.09          ok
   handoff-readback: output_setup/shift/SS  +5433.47      +5433.60     -0.13          ok
   handoff-readback: hold/shift/SS          +10.92        +10.92       +0.00          ok
   handoff-readback: output_hold/shift/SS   +99.74        +99.79       -0.05          ok
   handoff-readback: PASS, 12 items within 10 ps of build/signoff/sju16_top/report.json

``make CONFIG=sju16 test-handoff-readback`` passed 4 of 4 cases: the copies without the
tile's FF view and with a changed SDC stopped at the files stage, the copy with the late
responses failed at the timing stage, and the copy whose block netlist instantiates its
first tile as ``sju_tile`` stopped before timing (``sju16_top.v holds sju_tile once``).

The derivative top's view sessions, which time without the SDC's driving cells, report
worst hold slacks of -3.1, -1.5 and -2.2 ps at SS, TT and FF. The FF session's five
worst ends were traced afterwards in a scratch session of the same script on the same
layout: each is a response input with an ideal edge through one hold cell into a
response intake register of column 3 or column 2 (-2.2 ps for ``rsp_data[1611]`` into
column 3's lane 1 port register ``q[197]``, then -1.4 to -0.7 ps). The released block's
FF session read -1.5 ps in release 1.1, on ``job_data[57]``. With the SDC's ``BUFx4``
driver sign-off's worst hold at FF is +6.3 ps. The derivative
tile's view sessions read +13.4, +8.8 and +4.8 ps of hold.

Test command
------------

The test command (``scripts/run_tests.sh``, through ``.ci/run``) was run in fresh
clones with an empty home folder, twice:

* at 7344b57 it passed 16 of 17 steps in 1,481 s. The flow step failed at the derivative
  top's clock tree gate, which read -0.7 ps of setup at SS with the stock wire estimate
  where the stage itself, estimating from the extraction rules, reads +5.2 ps
  (``gate: FAIL  setup: worst setup slack -0.7 ps at SS``). Commit c455c29 makes that
  gate estimate as the stage does; it changes no input of any flow stage or sign-off run.
* at c455c29 it passed 17 of 17 steps in 1,330 s, 768 s of it for ``make ci`` with both
  configurations side by side; the derivative's clock tree gate read +3.7 ps. The first
  run was made while the derivative top's sign-off run shared the machine, the second
  beside its own checks and read-backs.

.. code-block:: text

   === bench-top: pass (81 s)        === bench-tile: pass (73 s)
   === bench-top16: pass (83 s)      === bench-tile16: pass (87 s)
   === bench-sim: pass (34 s)        === bench-sim16: pass (48 s)
   === take-check: pass (0 s)        === kill-survivors16: pass (1 s)
   === rename-handoff: pass (1 s)    === flow: pass (768 s)
   === power-sources: pass (3 s)     === mesh-edges: pass (17 s)
   === scan-shift: pass (48 s)       === reset-xcheck: pass (6 s)
   === scan-shift16: pass (73 s)     === reset-xcheck16: pass (7 s)
   === mutants-top: pass (0 s)
   failed steps: none
   17 passed, 0 failed

The mutants step runs beside the flow and is counted once the flow is done, so its own
time reads 0 s. The commits after c455c29 change documents and records only.

Not run
-------

``make prove-survivors`` (the released top's survivors) was not run on this commit: the
RTL, the testbench and the released top's draw are those of release 1.1. The read-back
with the set's own tile SPEF in the flat run was not repeated: release 1.1's set read up
to 13.2 ps there, and the derivative's first pass up to 12.1 ps (doc/integration.rst).
