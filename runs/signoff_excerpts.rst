Sign-off report excerpts
========================

Lines of the sign-off command's output. The final whole runs are those of release 1.1,
commit 0e25cba, made with ``--release`` from a fresh clone and an empty build folder
(section "Release 1.1", and runs/release_1.1.rst). Release 1.0's runs follow (commit
ff2c461, runs/release_1.0.rst). The later sections are earlier runs,
kept for their findings: the trial whole runs on the layouts of c4cfa75, whose drc
failure led the tile to route from M2, the signed-off runs of 182030f (tile) and
281e543 (top) and the rebuild of ff0dc65, the top's runs of commits 182030f and
fe21bc7, the tile's run of commit 7b3bee4, the whole runs on the layouts of e876496,
c063c9c, 37315f5 and d1a80f4, the test runs of commits 48f6b4d, 9134170 and 3458e49
(``scripts/run_tests.sh`` in a fresh clone), the mutant run of commit eaf4735, and the
bench, coverage and mutant runs of commit 4b4a184.

Release 1.1
-----------

Commit 0e25cba, in a fresh clone with an empty build folder, ``make -k signoff
SIGNOFF_FLAGS=--release`` (runs/release_1.1.rst). The tile:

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

The top:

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

Release 1.0
-----------

Commit ff2c461, in a fresh clone with an empty build folder, ``make -k signoff
SIGNOFF_FLAGS=--release`` (runs/release_1.0.rst). The tile:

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

Then the top, whose levels check reads the tile's run above:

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

Trial whole runs on the layouts of c4cfa75
------------------------------------------

Both levels were run whole with ``--record`` on the layouts that the flow of commit
42cda80 builds (the flow of c4cfa75, where every stage reads the SDC after its wires and
the views time by their tables alone), from a clone with no lock folder beside it, so
the lock check had nothing to compare. The tile passed and the top failed one check:

.. code-block:: text

   SIGNOFF PASS sju_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=4999.4 ... power_mw=19.338 period_ns=0.68 setup_slack_ns=0.022136 hold_slack_ns=0.007488 ...

   PASS  slack        36 of 36 items passed, 311 s
   PASS  ir           2 of 2 items passed, 905 s
   FAIL  drc          3 of 4 items passed, 2717 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (214.14, 246.37) in sju_top; stock blocks have none
           note: the deck ran on 238 of the die's 1189 windows; --seed draws others
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... cell_area_um2=10505 wire_length_um=3.9314e+05 power_mw=271.71 period_ns=0.68 setup_slack_ns=0.004693 hold_slack_ns=0.007136 ...
   SIGNOFF FAIL sju_top (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The marker lies inside tile (2,2), at (8.51, 49.81) um in the tile, on the A2 pin of
the OAI21x1 ``_31779_``. The tile's router had reached that pin with two M1 patches
7 nm wide beside the cell's V0 (net ``net1194``), which leaves the V0 narrower than the
M1 over it. The tile's own deck had not drawn a window there (36 of its 80). The top
had met the same rule earlier and routes from M2 (section "Whole run of the top on the
layout of commit c063c9c" below). The tile's detailed router now starts at M2 as well, so it
draws no M1 at all, and the layouts were rebuilt.

Signed-off whole run of ``sju_tile`` before the release
-------------------------------------------------------

Commit 182030f, on the tile's layout of e64ec4a, which its flow builds again unchanged:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 12 s
   PASS  slack        30 of 30 items passed, 126 s
           setup/func/SS pass 0.021437 ns (at least 0), u_fold.current[81]$_DFF_P_/QN to u_fold.sum_entry[183]$_DFF_P_/D
   PASS  lvs          7 of 7 items passed, 128 s
   PASS  routing      6 of 6 items passed, 299 s
   PASS  coverage     3 of 3 items passed, 310 s
           lines pass 100 % (at least 90), 350 of 350 covered; branches pass 100 %, 176 of 176 covered
   PASS  bench        15 of 15 items passed, 554 s
   PASS  power        3 of 3 items passed, 676 s
           total pass 18.97 mW on the run test=sustained, mode func, corner TT
   PASS  drc          3 of 3 items passed, 733 s
   PASS  gatesim      24 of 24 items passed, 797 s
   PASS  ir           2 of 2 items passed, 806 s
           drop/VDD pass 0.824 % (at most 1), 5.77 mV; drop/VSS pass 0.73514 %, 5.15 mV
   PASS  mutants      2 of 2 items passed, 877 s
           all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: survivor 16 (all): rtl/tile/sju_merge_control.sv:69: u_leaves.g_leaf[0].u_control.first_below_bound stuck at 0
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=18.971 period_ns=0.68 setup_slack_ns=0.021437 hold_slack_ns=0.008557 ...
   SIGNOFF PASS sju_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The run of fe21bc7 on the same layout had two survivors, 16 and 98 (control). Mutant 98
holds the condition of the fold's row-state update at 1 for ``previous_valid`` alone, so
that the flag rises while a row's first chunk waits for its next one, and the row's first
element is then compared with the last row's last key. test=directed now sends 24 rows
ending at coordinate 1000 and then 24 rows starting there, and fails if no tile runs
both. With mutant 98 it fails (tile (0,0) gave row 191 without coordinate 1000), and
without it every run passes at both levels.

Survivor 16 changes no output. It stops leaf A from taking stream 0's head while stream
1's next chunk is in flight, when that head starts at or below the last key taken from
stream 1 ("Giresun-SJU design plan", section "Merge tree"). The leaf then waits for
stream 1's chunk and makes the same choice later. In the mutant bench of the run of fe21bc7 the
rates with it were 1.983 elements per tile and cycle at L = 4 (1.985 without), 1.850 at
L = 8 (1.861) and 1.544 at L = 12 (1.556), all above every bar that the specification
gives. No test was written for it, since a bar that tells these rates apart would come
from the RTL's own cycle counts and not from the specification, so it stays a survivor.

Signed-off whole run of ``sju_top`` before the release
------------------------------------------------------

Commit 281e543, whose ECO reads the SDC after its extracted wires, after the tile's run
above (runs/sju_top_closure.rst, section "Constraints read after the wires"):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 219 s
   PASS  slack        36 of 36 items passed, 236 s
           setup/func/SS pass 0.004988 ns (at least 0), rsp_data[484] to g_column[1].u_base.g_lane[0].u_response_intake.u_port.q[80]$_DFF_P_/D
           hold/func/SS pass 0.017675 ns (at least 0), ... u_entry.valid$_SDFFE_PP0P_/QN to ... u_fetch_state.written[2]$_SDFF...
   PASS  coverage     3 of 3 items passed, 363 s
           lines pass 100 % (at least 90), 665 of 665 covered; branches pass 100 %, 313 of 313 covered
   PASS  routing      6 of 6 items passed, 528 s
   PASS  power        4 of 4 items passed, 663 s
           total pass 266.4 mW on the run test=sustained, mode func, corner TT
   PASS  lvs          7 of 7 items passed, 670 s
   PASS  ir           2 of 2 items passed, 889 s
           drop/VDD pass 1.5257 % (at most 2), 10.7 mV; drop/VSS pass 1.5863 %, 11.1 mV
   PASS  gatesim      24 of 24 items passed, 929 s
   PASS  mutants      2 of 2 items passed, 2092 s
           all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
           control 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
           note: survivors 11, 19 and 25 (u_status_counters.u_drop_unsolicited.enable stuck at 1)
   PASS  drc          3 of 3 items passed, 2319 s
   PASS  clocks       16 of 16 items passed, 2645 s
   PASS  sdc          21 of 21 items passed, 2650 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=10490 power_mw=266.41 period_ns=0.68 setup_slack_ns=0.004988 hold_slack_ns=0.00651 ...
   SIGNOFF PASS sju_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check of this run found its figures within 2% of those that the runs of
fe21bc7 had written to runs/signoff.csv with ``--record`` (setup 0.004988 ns against
0.005219 ns, cell area 10,490 against 10,502 um2).

Rebuild of commit ff0dc65
-------------------------

``make -k signoff`` from an empty build folder rebuilt both levels to GDS, ran the
sign-off command whole on the tile and then on the top, and ran the project's own
checks. Both runs ended in ``SIGNOFF PASS`` (27 and 30 checks) with the figures of the
final runs above, digit for digit, and ``make signoff-checks`` passed:

.. code-block:: text

   SIGNOFF PASS sju_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   figures: ... power_mw=18.971 period_ns=0.68 setup_slack_ns=0.021437 hold_slack_ns=0.008557 ...
   SIGNOFF PASS sju_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=10490 power_mw=266.41 period_ns=0.68 setup_slack_ns=0.004988 hold_slack_ns=0.00651 ...
   reset_xcheck: 18 passed, 0 failed
   signoff-checks: PASS

Both levels were then run whole again with ``--record`` on the same build (``SIGNOFF
PASS``, 26 and 29 checks, the record check not applicable), so runs/signoff.csv now
holds the figures of this rebuild. The tile's rows did not change. The top's changed in
setup slack (0.004988 ns, was 0.005219), cell area (10,490.4 um2, was 10,502), power
(266.41 mW, was 266.451) and wire length (398,752 um, was 398,868).

``scripts/run_tests.sh`` in a fresh clone of ff0dc65, with an empty home folder, passed
its 7 steps (the flow step in 773 s, the top's mutants 27 of 30 and 20 of 20).

Whole run of ``sju_top`` on commit 182030f
------------------------------------------

The layout of b6ce145, whose ECO read the SDC before its wires, after the tile's run above:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 253 s
   PASS  slack        36 of 36 items passed, 297 s
           setup/func/SS pass 0.005219 ns (at least 0), rsp_data[484] to g_column[1].u_base.g_lane[0].u_response_intake.u_port.q[80]$_DFF_P_/D
           note: timed by the project's Liberty views as given, not flat: sju_tile
   PASS  coverage     3 of 3 items passed, 392 s
           lines pass 100 % (at least 90), 665 of 665 covered; branches pass 100 %, 313 of 313 covered
   PASS  crossings    7 of 7 items passed, 393 s
   PASS  gatesim      24 of 24 items passed, 570 s
   PASS  routing      6 of 6 items passed, 646 s
   PASS  power        4 of 4 items passed, 677 s
           total pass 266.5 mW on the run test=sustained, mode func, corner TT
           note: each sju_tile counts with the 18.97 mW of its own run
   PASS  lvs          7 of 7 items passed, 755 s
   PASS  ir           2 of 2 items passed, 845 s
           drop/VDD pass 1.5253 % (at most 2), 10.7 mV; drop/VSS pass 1.5869 %, 11.1 mV
   PASS  mutants      2 of 2 items passed, 1890 s
           all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
           control 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
           note: survivors 11, 19 and 25 (u_status_counters.u_drop_unsolicited.enable stuck at 1)
   PASS  drc          3 of 3 items passed, 2365 s
   PASS  clocks       16 of 16 items passed, 2873 s
   PASS  sdc          21 of 21 items passed, 2876 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
           bench_elements_per_tile_cycle pass 1.985 (at least 1.9)
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=10502 power_mw=266.45 period_ns=0.68 setup_slack_ns=0.005219 hold_slack_ns=0.00651 ...
   SIGNOFF PASS sju_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Whole run of ``sju_top`` on commit fe21bc7
------------------------------------------

The same layout, before the bench's rows at coordinate 1000, gave the same slack, power
and drop figures and the same three survivors. It passed 29 checks, because it ran with
``--record``, which writes the figures to runs/signoff.csv instead of comparing them.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1700 s
           all 90 % (27 of 30, 2 set aside), control 100 % (20 of 20)
           survivors 11, 19, 25 (status counter load enable stuck at 1)
   figures: ... cell_area_um2=10502 power_mw=266.45 period_ns=0.68 setup_slack_ns=0.005219 hold_slack_ns=0.00651 ...
   SIGNOFF PASS sju_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutant 31, which survived the run on the layouts of e876496, is caught. It holds the
test-mode input of the top's core reset mux (``u_core_reset_sync.u_bypass.u_mux``, pin
A1, on the net that the netlist names after tile (0,0)'s ``n_test_mode``) at 1, so that
``rst_n`` reaches the core registers without the synchronizer. The bench now checks that a
word held on a lane when ``rst_n`` falls stays unchanged until the third ``clk`` edge,
where the reset takes effect, and that every output is low from the first edge in test
mode. A copy of the RTL with that input tied to 1 fails ``test=reset_core`` (fetch lane 1
dropped a request one edge after the fall), and one with it tied to 0 fails the test-mode
reset. Survivors 11, 19 and 25 are explained at the end of this file.

Run of ``sju_tile`` on commit 7b3bee4
-------------------------------------

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 1009 s
           fail synth/test=sustained: fails from seed1: BENCH FAIL fetch lane 0 dropped or changed a
           request 2 edges after rst_n fell, before the reset takes effect ...
   SIGNOFF FAIL sju_tile (not signed off): 25 passed; failed: gatesim

The first version of the held-word check also judged the power-on reset, at time 0,
when the netlist's registers hold random values. Commit fe21bc7 leaves that reset out.

Whole run of ``sju_tile`` on the layouts of e876496
---------------------------------------------------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 15 s
   PASS  lvs          7 of 7 items passed, 84 s
   PASS  electrical   13 of 13 items passed, 132 s
   PASS  slack        30 of 30 items passed, 132 s
   PASS  routing      6 of 6 items passed, 485 s
   PASS  bench        15 of 15 items passed, 599 s
   PASS  coverage     3 of 3 items passed, 648 s
   PASS  power        3 of 3 items passed, 756 s
   PASS  ir           2 of 2 items passed, 959 s
           (solver) Percentage drop : 0.82 % (VDD), 0.74 % (VSS)
   PASS  gatesim      24 of 24 items passed, 968 s
   PASS  drc          3 of 3 items passed, 986 s
   PASS  mutants      2 of 2 items passed, 1083 s
           all 96.667 %, control 95 %
   PASS  clocks       10 of 10 items passed, 1246 s
   figures: ... power_mw=18.971 period_ns=0.68 setup_slack_ns=0.021437 hold_slack_ns=0.008557 ...
   SIGNOFF PASS sju_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The drop is fed where the top's six M6 rows cross the tile's straps
(flow/sju_tile_power.toml, 126 points a rail). The tile's two survivors are those of
the run below.

Whole run of ``sju_top`` on the layouts of e876496
--------------------------------------------------

.. code-block:: text

   PASS  structure    6 of 6 items passed, 50 s
   PASS  crossings    7 of 7 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  rtl          6 of 6 items passed, 362 s
   PASS  electrical   13 of 13 items passed, 385 s
   PASS  slack        36 of 36 items passed, 390 s
   PASS  routing      6 of 6 items passed, 557 s
   PASS  power        4 of 4 items passed, 696 s
           note: each sju_tile counts with the 18.97 mW of its own run
   PASS  lvs          7 of 7 items passed, 717 s
   PASS  ir           2 of 2 items passed, 955 s
           (solver) Percentage drop : 1.53 % (VDD), 1.59 % (VSS)
   PASS  gatesim      24 of 24 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1974 s
           all 86.667 % (26 of 30, 2 set aside), control 100 %
           survivors 11, 19, 25 (status counter load enable stuck at 1),
           31 (n_test_mode stuck at 1 at the core reset bypass mux of tile (0,0))
   PASS  drc          3 of 3 items passed, 2331 s
   PASS  clocks       16 of 16 items passed, 2915 s
   PASS  sdc          21 of 21 items passed, 2918 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... cell_area_um2=10566 power_mw=266.48 period_ns=0.68 setup_slack_ns=0.005507 hold_slack_ns=0.006142
   SIGNOFF PASS sju_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Survivors 11, 19 and 25 are those explained at the end of this file (25 is the counter
load enable that was 26 in that draw). Survivor 31 was described here as the test mode
held at 1 on one tile's reset mux. It is the top's own core reset mux, on a net that the
netlist names after tile (0,0)'s ``n_test_mode``. No run of the bench of that commit told
it apart. The final run above catches it.

Whole run of ``sju_top`` on the layout of commit d1a80f4
--------------------------------------------------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 732 s
           note: each sju_tile counts with the 18.97 mW of its own run
   FAIL  ir           0 of 2 items passed, 1008 s
           fail drop/VDD: 2.2751 % (at most 2), 15.9 mV at g_column[1].g_tile[2].u_tile (150.096, 235.71)
           fail drop/VSS: 2.467 % (at most 2), 17.3 mV at g_column[3].g_tile[2].u_tile (350.352, 210.71)
   SIGNOFF FAIL sju_top (not signed off): 28 passed; failed: ir

The named nodes lie halfway between two of the M6 rows over the tiles, 26.1 um apart,
which alone fed the tiles' pins (runs/sju_top_closure.rst).

Earlier whole run of ``sju_tile``
---------------------------------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 11 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  electrical   13 of 13 items passed, 95 s
   PASS  slack        30 of 30 items passed, 97 s
           setup/func/SS pass 0.021437 ns, u_fold.current[81] to u_fold.sum_entry[183]
   PASS  lvs          7 of 7 items passed, 106 s
   PASS  routing      6 of 6 items passed, 280 s
   PASS  bench        15 of 15 items passed, 389 s
   PASS  rtl          5 of 5 items passed, 598 s
   PASS  equiv        5 of 5 items passed, 616 s
   PASS  coverage     3 of 3 items passed, 738 s
           lines 100 % (at least 90), 350 of 350 covered; branches 100 %, 176 of 176
   PASS  power        3 of 3 items passed, 761 s
           total 18.97 mW on the run test=sustained, mode func, corner TT
   PASS  drc          3 of 3 items passed, 822 s
   PASS  clocks       10 of 10 items passed, 837 s
   PASS  ir           2 of 2 items passed, 868 s
           drop/VDD 0.78029 % (at most 1), 5.46 mV; drop/VSS 0.76671 %, 5.37 mV
   PASS  gatesim      24 of 24 items passed, 872 s
   PASS  mutants      2 of 2 items passed, 952 s
           all 96.667 % (at least 85), 29 of 30 caught; control 95 %, 19 of 20
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sju_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The drop is fed at the top's M6 and M8 straps over the tile (flow/sju_tile_power.toml);
the points under M8 were later found to have no via (runs/sju_top_closure.rst).
Fed at the M8 straps alone, 21.6 um apart, an earlier whole run of the same layout
dropped 1.73% on VDD at the column stop band along the south edge; with the mesh at
10.8 um, 1.38%. The M6 straps over the band were added at the top for that
(runs/sju_top_route.rst). That earlier run also failed ``structure`` on the unread
north refill lane 3, which is now allowed with its reason.

Whole run of ``sju_top`` on the layout of commit 37315f5
--------------------------------------------------------

On the top built by the flow of commit 37315f5, the tile's whole run above in place:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 113 s
   FAIL  electrical   12 of 13 items passed, 240 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: rsp_data[1006], rsp_data[1008]
   PASS  slack        36 of 36 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 488 s
   PASS  power        4 of 4 items passed, 489 s
   PASS  routing      6 of 6 items passed, 797 s
   FAIL  ir           0 of 2 items passed, 805 s
           fail drop/VDD: 3.0444 % (at most 2), 21.3 mV at g_column[1].g_tile[0].u_tile (150.096, 79.11)
           fail drop/VSS: 3.1729 % (at most 2), 22.2 mV at g_column[3].g_tile[1].u_tile (350.352, 132.41)
   PASS  gatesim      24 of 24 items passed, 1017 s
   PASS  clocks       16 of 16 items passed, 2345 s
   PASS  mutants      2 of 2 items passed, 2642 s
   PASS  drc          3 of 3 items passed, 2743 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... power_mw=272.34 period_ns=0.68 setup_slack_ns=0.00977 hold_slack_ns=0.003449 ...
   SIGNOFF FAIL sju_top (not signed off): 27 passed; failed: ir, electrical

The stacks' 8 rows of cuts cleared M6.W.2 and the router's start at M2 cleared
V0.M1.AUX.3, but the stacks' resistance took the drop at the tiles' pins from the trial's
1.31% and 1.60% to 3.04% and 3.17%. The trial's figures were later found to leave out the
tiles' power (runs/sju_top_closure.rst).

Whole run of ``sju_top`` on the layout of commit c063c9c
--------------------------------------------------------

On the top built by the flow of commit c063c9c, with 0.12 um M5 straps in the strip and
20 rows of cuts in the stacks from the mesh:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 169 s
   PASS  electrical   13 of 13 items passed, 527 s
   PASS  slack        36 of 36 items passed, 531 s
           setup/func/SS pass 0.002803 ns, rsp_data[818] to g_column[2].u_base...u_port.q[10]
   PASS  routing      6 of 6 items passed, 550 s
   PASS  lvs          7 of 7 items passed, 628 s
   PASS  power        4 of 4 items passed, 710 s
   FAIL  ir           1 of 2 items passed, 871 s
           fail drop/VSS: 2.0321 % (at most 2), 14.2 mV at clkbuf_leaf_88_clk (263.628, 15.12)
           drop/VDD pass 1.8003 %
   PASS  gatesim      24 of 24 items passed, 988 s
   PASS  clocks       16 of 16 items passed, 2808 s
   PASS  mutants      2 of 2 items passed, 3015 s
           all 86.667 % (at least 85), 26 of 30 caught (2 set aside); control 100 %, 20 of 20
   FAIL  drc          3 of 5 items passed, 3067 s
           fail rule/M6.W.2: 504 of 'Max. vertical width of M6 : 640nm' at (248.59, 9.68) ...
           fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...' at (35.08, 11.48) ...
   PASS  levels       1 of 1 items passed, 0 s
           sju_tile pass build/signoff/sju_tile/report.json says PASS
   PASS  goals        1 of 1 items passed, 0 s
           bench_elements_per_tile_cycle pass 1.985 (at least 1.9)
   SIGNOFF FAIL sju_top (not signed off): 27 passed; failed: ir, drc

The VSS drop peaked halfway between two of the mesh's M8 straps in the strip, with half
of it along the 0.12 um M5 straps. A trial with 0.312 um straps in the strip dropped
1.31% (VDD) and 1.60% (VSS) (``--only power,ir``). The M6.W.2 markers are the stacks'
landings on M6 under the 2 um M8 straps, 1.6 um tall with 20 rows of cuts; the stacks
now keep 8 rows (0.64 um). The three V0.M1.AUX.3 markers sit in cells whose M1 pins the
detailed router reached with M1 jogs; the top's router now starts at M2.

Test run of commit 48f6b4d
--------------------------

The same in a fresh clone of 48f6b4d, whose stage gates load both corners and whose
signoff/pending is gone (about 26 minutes):

.. code-block:: text

   === bench-top: pass (77 s)
   === bench-tile: pass (81 s)
   === flow: pass (613 s)
   === scan-shift: pass (38 s)
   === reset-xcheck: pass (9 s)
   === mutants-top: pass (218 s)
   PASS  mutants      2 of 2 items passed, 876 s
   failed steps: none
   6 passed, 0 failed

Test run of commit 9134170
--------------------------

``.ci/run`` in a fresh clone with an empty home folder, which rebuilt both levels from
the committed files (about 26 minutes):

.. code-block:: text

   === bench-top: pass (79 s)
   === bench-tile: pass (68 s)
   === flow: pass (601 s)
   === scan-shift: pass (32 s)
   === reset-xcheck: pass (7 s)
   === mutants-top: pass (234 s)
   PASS  mutants      2 of 2 items passed, 872 s
   failed steps: none
   6 passed, 0 failed

The mutant run starts beside the flow, so its step counts only the 234 s of waiting
after the flow. It caught 27 of 30 mutants (2 set aside) and 20 of 20 in control logic,
with the survivors 11, 19 and 25 of the final whole run.

Testbench, both levels
----------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 58 s
   figures: bench_elements_per_tile_cycle=1.985 bench_elements_per_tile_cycle_latency_8=1.861 bench_elements_per_tile_cycle_latency_12=1.556
   SIGNOFF PARTIAL sju_top (not signed off): 3 passed

   PASS  bench        15 of 15 items passed, 56 s
   SIGNOFF PARTIAL sju_tile (not signed off): 3 passed

Early runs on the placed DEFs
-----------------------------

.. code-block:: text

   sju_tile:  PASS  exceptions   3 of 3     PASS  constrained  19 of 19   PASS  sdc  20 of 20
              figures: timed_endpoints=34400 exceptions=4 excepted_endpoints=0
   sju_top:   PASS  exceptions   3 of 3     PASS  sdc  21 of 21   PASS  constrained  12 of 12
              figures: exceptions=11 excepted_endpoints=2693 max_delays_ns=13.4

Mutants (commit eaf4735, the top's bench over the whole design)
---------------------------------------------------------------

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 908 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivor 2 (all): rtl/tile/sju_merge_node.sv:88: ... u_root.a_valid stuck at 1
           note: survivor 11 (all): rtl/tile/sju_column_stop.sv:165: ... own_slot stuck at 1
           note: survivor 19 (all): rtl/tile/sju_compare_exchange.sv:13: ... first[34] stuck at 0
           note: survivor 20 (all): rtl/top/sju_job_port.sv:81: u_job_port.empty stuck at 1
           note: survivor 24 (all): rtl/common/sju_clock_gate.sv:9: ... test_enable stuck at 0
           note: survivor 26 (all): rtl/top/sju_status_counters.sv:53: ... enable stuck at 1

The control-logic draw passed (20 caught, 2 proved equivalent). The main draw is
listed in signoff/pending with the cause of each survivor.

A second mutant run, on commit c813f35, with the layout entries included (which
hold ``scan_en`` at 0 as inserted scan), set aside survivors 2 and 24 and redrew them:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
   control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   survivors: 11 (own_slot stuck at 1), 19 (a compare-exchange value bit stuck at 0),
              20 (job port empty stuck at 1), 26 (a counter load enable stuck at 1)

Bench, coverage and mutants on commit 4b4a184
---------------------------------------------

Commit 4b4a184 adds a sequence to the ring run. It hands 200 one-word rows over
with no gap, so each row's descriptor is taken at the edge where the row before it
leaves, and reads STATUS back to back meanwhile. Every read must return 0000,
because the block is never without a job. The job port's empty flag stuck at 1
(survivor 20) lets ``idle`` rise for one cycle at such a handover, and the status
copy sampled it.

.. code-block:: text

   sju_top:   PASS  bench        16 of 16 items passed, 74 s
              figures: bench_elements_per_tile_cycle=1.985 bench_elements_per_tile_cycle_latency_8=1.861 bench_elements_per_tile_cycle_latency_12=1.556
   sju_tile:  PASS  bench        15 of 15 items passed, 70 s
   sju_top:   PASS  coverage     3 of 3 items passed, 86 s
                    lines 100 % (at least 90), 666 of 666 covered; branches 100 % (at least 90), 315 of 315 covered
                    note: 4 points in constant functions, or in code that constants switch off, are not counted
   sju_tile:  PASS  coverage     3 of 3 items passed, 89 s
                    lines 100 % (at least 90), 351 of 351 covered; branches 100 % (at least 90), 178 of 178 covered
   sju_top:   PASS  mutants      2 of 2 items passed, 884 s
                    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
                    control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   20,all,caught,test=ring,rtl/top/sju_job_port.sv:81: u_job_port.empty stuck at 1
   ERROR t=9425000: STATUS read 97 while rows hand over without a gap came back as 4001 0002, expected 0000

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit fae2179
     - Commit 4b4a184
   * - Lines covered, top
     - 100% (666 of 666)
     - 100% (666 of 666)
   * - Branches covered, top
     - 100% (315 of 315)
     - 100% (315 of 315)
   * - Lines covered, tile
     - 100% (351 of 351)
     - 100% (351 of 351)
   * - Branches covered, tile
     - 100% (178 of 178)
     - 100% (178 of 178)
   * - Mutants caught, all
     - 26 of 30 (run of c813f35)
     - 27 of 30
   * - Sum of the top's twelve run times
     - not measured
     - 18.3 s

The coverage runs of fae2179 left nothing uncovered, so no exclusion is needed.
The run times are the simulator's wall times in the top's bench run, with four
runs at a time.

The three survivors change no output for any input that the interface allows, and
their proofs did not finish:

- 11 holds ``own_slot`` at 1 in tile (1,1), whose own slot is 1 (``k mod 2``).
- 19 clears one value bit of the leaf network's level 3 exchange of positions 0 and
  1, on its swap path. That exchange swaps only if the held four's smallest key is
  above the incoming chunk's third key. The leaf takes chunks in order of first
  key, so for ascending streams the held four's smallest key is never above the
  incoming chunk's first key, and the exchange never swaps. Only streams that are
  not ascending reach it, and their row is unspecified. A copy of the leaf with a
  monitor on this exchange, run outside the repository through all twelve runs,
  saw no swap.
- 26 holds the load enable of ``DROP_UNSOLICITED`` at 1, which reloads the same
  value whenever no drop arrives.
