Throughput of sju16 at four tiles a column
==========================================

The derivative ``sju16`` builds the released ``sju_top`` RTL with ``TILES_PER_COLUMN`` = 4,
16 tiles in four columns. The parameter's default comes from the define
``SJU_TILES_PER_COLUMN``, which designs/sju16_top.json and designs/sju16_tile.json set to 4.
designs/sju_top.json sets no define, so the released block keeps its default of 3. The
testbench instantiates ``sju_top`` with no override, so the tile count of every run below
comes from the define alone.

At a response time of ``L`` = 4 the sign-off bench measures 1.980 elements per tile and
cycle at four tiles, 31.68 elements a cycle for the block. The goal is 1.9 per tile, 30.4
for 16 tiles. Every position and every single tile is above 1.9, and every run ended in
``BENCH PASS``. No run fell short, so no RTL change was made.

Runs
----

The bench run at four tiles and the run of the released configuration were made on the
same RTL and testbench (the input sums in both reports agree for every RTL file,
tb/sju_tb.sv and tb/sju_model_pkg.sv):

.. code-block:: text

   signoff run signoff/sju16_top.toml --only lock,design,bench -j 4 --out build/so16_bench
   signoff run signoff/sju_top.toml --only lock,design,bench -j 4 --out build/so_bench3

.. code-block:: text

   signoff 1.6d: sju16_top (block, asap7); logs in /var/cache/sju-r2/so16_bench
   PASS  bench        16 of 16 items passed, 82 s
   figures: bench_elements_per_tile_cycle=1.98 bench_elements_per_tile_cycle_latency_8=1.821 bench_elements_per_tile_cycle_latency_12=1.529

   signoff 1.6d: sju_top (block, asap7); logs in /var/cache/sju-r2/so_bench3
   PASS  bench        16 of 16 items passed, 114 s
   figures: bench_elements_per_tile_cycle=1.985 bench_elements_per_tile_cycle_latency_8=1.861 bench_elements_per_tile_cycle_latency_12=1.556

Both end in ``SIGNOFF PARTIAL``, since only lock, design and bench were asked for. The
bench build of build/so16_bench carries ``-DSJU_TILES_PER_COLUMN=4`` and that of
build/so_bench3 carries no define.

Four runs were also made in the four-state simulator, with the command lines of the
``bench-sim`` target in tools/sim.mk run by hand into build/sju16/bench_sim. They add the
define to the simulator's command line, and run at 4 threads with a limit of 600 s each.
Each run's exact command line is kept beside its log (``NAME.log.cmd``). These runs were
``test=sustained``, ``test=lanes``, ``test=reset_core`` and ``test=directed``. All four
exited 0 with ``BENCH PASS``, and in each the take check attached to all 48 merge nodes:

.. code-block:: text

   bench-sim16: test=sustained exit 0, BENCH PASS, 8 s, take check: judging the take of 48 merge nodes from t=108000
   bench-sim16: test=lanes exit 0, BENCH PASS, 5 s, take check: judging the take of 48 merge nodes from t=106000
   bench-sim16: test=reset_core exit 0, BENCH PASS, 5 s, take check: judging the take of 48 merge nodes from t=108000
   bench-sim16: test=directed exit 0, BENCH PASS, 5 s, take check: judging the take of 48 merge nodes from t=108000

At the time of these runs the ``bench-sim`` target expected the start line for 36 merge
nodes, the count of 12 tiles, so these four were judged on the line for 48. The target
now expects three merge nodes a tile and passes the configuration's defines, and the
test command runs all twelve runs at four tiles with ``make CONFIG=sju16 bench-sim``
(12 of 12 passed in the test command's run of commit 8080356).

Sustained rate
--------------

The figures below come from ``test=sustained``: four long streams a job, every lane ready
and ``L`` = 4. A position's figure is the mean of its four tiles. The bench fails the run
when any tile is below 1.9.

.. list-table:: Sustained rate at ``L`` = 4 (elements per tile and cycle)
   :header-rows: 1

   * - Figure
     - Goal
     - 16 tiles, build/so16_bench
     - 16 tiles, build/sju16/bench_sim
     - 12 tiles, build/so_bench3
   * - Tiles built
     -
     - 16 (4 a column)
     - 16 (4 a column)
     - 12 (3 a column)
   * - Per tile
     - 1.9
     - 1.980
     - 1.980
     - 1.985
   * - Block, elements a cycle
     - 30.4 for 16 tiles, 22.8 for 12
     - 31.68
     - 31.68
     - 23.82
   * - Position 0
     - 1.9
     - 1.991
     - 1.991
     - 1.988
   * - Position 1
     - 1.9
     - 1.988
     - 1.988
     - 1.991
   * - Position 2
     - 1.9
     - 1.976
     - 1.976
     - 1.978
   * - Position 3
     - 1.9
     - 1.964
     - 1.964
     -
   * - Slowest tile
     - 1.9
     - 1.953, tile (2,3)
     - 1.953, tile (2,3)
     - 1.969, tile (2,2)

The simulator gives exactly the sign-off bench's figures. The rate falls slightly with
position because the fetch round trip grows by a cycle a position. Position 3 has a round
trip of 13 cycles at ``L`` = 4, within the 16 that two chunks in flight per stream cover.
The specification's 32 elements a cycle is 16 tiles at the full 2.0, and the measured
31.68 is 99% of it.

.. code-block:: text

   L=4 position 3: 1.964 elements per tile and cycle
   tiles built: 16 (4 a column)
   FIGURE elements_per_tile_cycle 1.980
   slowest tile (2,3): 1.953 elements per cycle
   sju_tb: 250 rows checked, 4691 cycles
   BENCH PASS

Longer response times
---------------------

``test=latency`` runs the same workload at ``L`` = 8 and 12. The plan sets no goal there.

.. list-table:: Rate at longer response times (elements per tile and cycle)
   :header-rows: 1

   * - Figure
     - 16 tiles, build/so16_bench
     - 12 tiles, build/so_bench3
   * - ``L`` = 8, per tile
     - 1.821
     - 1.861
   * - ``L`` = 8, positions 0 to 3
     - 1.912, 1.869, 1.768, 1.738
     - 1.901, 1.904, 1.779
   * - ``L`` = 12, per tile
     - 1.529
     - 1.556
   * - ``L`` = 12, positions 0 to 3
     - 1.646, 1.567, 1.478, 1.423
     - 1.636, 1.569, 1.463

The added position 3 is the slowest at both response times, which lowers the mean. At
``L`` = 8 its round trip is 17 cycles, one more than two chunks in flight cover, so it
gives 1.738. Positions 0 to 2 stay close to their three-tile figures.

Run list
--------

Every run of the sign-off bench passed in both configurations. The simulator ran only
the four runs marked.

.. list-table::
   :header-rows: 1

   * - Run
     - 16 tiles, build/so16_bench
     - Simulator, 16 tiles
     - 12 tiles, build/so_bench3
   * - ``sustained``
     - pass, 250 rows
     - pass, 250 rows
     - pass, 192 rows
   * - ``latency``
     - pass, 322 rows
     - not run
     - pass, 250 rows
   * - ``single_stream``
     - pass, 0.354 per tile over short rows
     - not run
     - pass, 0.413 per tile over short rows
   * - ``random`` seed 1
     - pass, 264 rows
     - not run
     - pass, 264 rows
   * - ``random`` seed 2
     - pass, 227 rows
     - not run
     - pass, 227 rows
   * - ``directed``
     - pass, 252 rows
     - pass, 252 rows
     - pass, 252 rows
   * - ``lanes``
     - pass, 4 positions seen, 255 lane drops
     - pass, 4 positions seen, 255 lane drops
     - pass, 3 positions seen, 217 lane drops
   * - ``reset_core``
     - pass, 32 lane-edges held into a reset
     - pass, 32 lane-edges held into a reset
     - pass, 17 lane-edges held into a reset
   * - ``reset_ring``
     - pass, 192 window edges checked
     - not run
     - pass, 192 window edges checked
   * - ``reset_both``
     - pass, 4 rounds
     - not run
     - pass, 4 rounds
   * - ``ring``
     - pass, 232 rows
     - not run
     - pass, 232 rows
   * - ``refill_order``
     - pass, 16 built tiles tested
     - not run
     - pass, 12 built tiles tested

At four tiles ``lanes`` reports "all four tile positions are built, so no tag names a
position not built". The drop of a response whose tag names an unbuilt position is
therefore not exercised at four tiles. It is exercised at three.

Reset length
------------

The specification's minimum core reset is 96 ``clk`` cycles. It must cover the
synchronizer (3 cycles), the longest response time (64) and the reset chain up a column
(``TILES_PER_COLUMN`` + 1). That is 71 cycles at three tiles and 72 at four, so the
minimum leaves 24 cycles to spare at four tiles.

The bench holds each core reset for a fixed time, the same at any tile count:

.. list-table::
   :header-rows: 1

   * - Where
     - Core reset held
   * - Power-on reset of every run but ``reset_both``
     - 124 cycles (120, then 4 after the ring reset's release)
   * - ``reset_core``, three rounds in mid-traffic
     - 96 cycles (48 and 48)
   * - ``reset_core``, test mode, ``job_enable`` 0, and 31 resets across a control transfer
     - 96 cycles each
   * - ``reset_core``, STATUS read during a reset
     - 150 cycles, a ring read, then 20 cycles
   * - ``reset_both``, first reset and four rounds
     - 96 cycles (95 and 1), whichever reset is released first

The logs give no single reset's length. The probe line ``SIGNOFF reset HIGH END`` gives the
time ``rst_n`` was high and the end of the run, in ns, and the difference is the run's
total time in reset. The lines of build/so16_bench agree with the list above:

.. list-table::
   :header-rows: 1

   * - Run
     - Log line
     - In reset
     - From the list
   * - ``sustained``
     - ``SIGNOFF reset 3105.730 3190.050``
     - 84.320 ns, 124.0 cycles
     - the power-on reset alone
   * - ``reset_ring``
     - ``SIGNOFF reset 7245.730 7330.050``
     - 84.320 ns, 124.0 cycles
     - the power-on reset alone
   * - ``reset_both``
     - ``SIGNOFF reset 4576.726 4903.526``
     - 326.800 ns, 480.6 cycles
     - 5 x 96, the first started 0.4 ns late to clear a ``ring_clk`` edge
   * - ``reset_core``
     - ``SIGNOFF reset 13162.190 15735.050``
     - 2,572.860 ns, 3,783.6 cycles
     - 124 + 36 x 96, leaving 203.6 for the reset with the STATUS read

The shortest core reset in any run is therefore 96 cycles (65.28 ns), against the 72
cycles (48.96 ns) that the chain needs at four tiles. At three tiles build/so_bench3 shows
the same totals (``reset_core`` 2,572.820 ns, ``reset_both`` 326.800 ns).

The bench checks the following at the block's ports during and after a core reset:

- ``job_ready``, every ``fetch_valid`` and every ``out_valid`` are low at every ``clk``
  edge from the third after ``rst_n`` falls (the first in test mode) until release.
- A word already valid stays unchanged until that edge (32 lane-edges at four tiles).
- Requests outstanding at the reset (53, 50 and 60 in the three rounds, with 32 or 33
  jobs in flight) are answered inside the reset, 20 to 64 cycles after the request and
  40% of them at 56 to 64. After release no fetch may name a forgotten job, and
  ``DROP_LANE``, ``DROP_UNSOLICITED`` and ``ROWS_DONE`` must equal the bench's own
  counts, which restart at the reset.
- STATUS reads 0x0007 during a reset, and the control value is sent to the core again
  after release.
- In ``reset_both``, random words arrive on ``rsp_valid`` from the third edge of the
  reset until one cycle before release.

The bench does not check the bound itself:

- No core reset is shorter than 96 cycles, so the 72 cycles that the chain needs are
  never approached and the margin of 24 cycles is not measured.
- The reset lengths are fixed in the bench and do not follow ``TILES_PER_COLUMN``.
- The chain inside a column is not observed, so the cycle at which position 3 enters or
  leaves reset is not seen.
- The last response to an outstanding request lands at most 64 cycles after the fall,
  so no response arrives in the last 32 cycles of a reset.

The ring reset in ``reset_ring`` and ``reset_both`` is 4 ``ring_clk`` cycles, the
specification's minimum. ``reset_ring`` leaves ``rst_n`` alone after the power-on reset.

Released configuration at three tiles
-------------------------------------

The run in build/so_bench3 builds the released configuration from the current sources.
Its sustained run prints ``tiles built: 12 (3 a column)``, so the define leaves the
released block at three tiles. Its figures (1.985 at ``L`` = 4, 1.861 at 8 and 1.556 at 12)
equal those recorded for release 1.1 in runs/release_1.1.rst and the README.

Not run
-------

No sign-off check beyond lock, design and bench was run for this record. Gate-level
simulation, coverage, mutants, power, timing and layout at four tiles come from the
whole sign-off runs of runs/sju16_first_pass.rst.

Released configuration's layouts
--------------------------------

The derivative changes the released sources only where ``sju_top``'s parameter default
reads the define, and its flow values only through the derivative's own settings files.
The test command's run of commit 8080356 built both configurations from an empty build
folder in a fresh clone, and the released configuration's files came out byte for byte
as the release run of 0e25cba left them (``cmp`` against that build):

.. list-table::
   :header-rows: 1

   * - File
     - Against release 1.1
   * - ``sju_tile/synth/synth.v``
     - identical
   * - ``sju_tile/route/route.def``
     - identical
   * - ``sju_top/synth/synth.v``
     - identical
   * - ``sju_top/route/route.def``
     - identical
   * - ``sju_top/eco/eco.def``, ``sju_top/eco/eco.v``
     - identical

The same run's test command passed the released configuration's bench at both levels,
its twelve runs in the simulator, its flow with every stage gate, the checks' own test
cases, the equivalence proofs and the early sign-off, and its scan shift and reset
checks.
