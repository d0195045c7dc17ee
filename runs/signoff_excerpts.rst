Sign-off report excerpts
========================

Lines of the sign-off command's output from the test run of commit 3458e49
(``scripts/run_tests.sh`` in a fresh clone), and of the mutant run of commit
eaf4735. No whole sign-off run of either level has been made yet.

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
