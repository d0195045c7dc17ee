Proofs of the top's surviving mutants
=====================================

The last whole sign-off run of ``sju_top`` (commit 281e543, runs/signoff_excerpts.rst,
section "Signed-off whole run of sju_top before the release") caught 27 of 30 mutants and left 11, 19 and 25 as
survivors. Its own proof of each on the whole top had ended without an answer, so the
bench alone stood behind them. Each is proved again here on the smallest module that
holds it, within a bound of about 20 minutes, and gets one of three verdicts: proved,
counterexample or undecided. An undecided mutant stays listed as a survivor.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Module
     - Assumptions
     - Verdict
     - Time
   * - 25
     - ``u_status_counters.u_drop_unsolicited.enable`` held at 1
     - ``sju_status_counters``
     - none beyond the reset at the start
     - proved
     - 5 s
   * - 11
     - ``own_slot`` held at 1 as the condition of ``north_own_valid`` in tile (1,1)
     - ``sju_tile``
     - ``s_tile_id`` = 1
     - proved
     - under 1 s
   * - 19
     - ``first[34]`` held at 0 in the ``high`` output of ``u_back.u_lower01`` in tile (0,0)
     - ``sju_leaf_pair``
     - the leaf network's inputs, listed below
     - undecided
     - 933 s

All figures come from one run of ``make prove-survivors`` on the RTL of 281e543 (unchanged
since), which took 15 min 45 s. The trial runs named below were made outside the
target, in a scratch folder that is not kept.

Running the proofs
------------------

You run all three with ``make prove-survivors``; ``SURVIVOR_BUILD`` sets the work folder
(``build/survivors`` by default). The target runs ``scripts/prove_survivors.sh``, which
prints a line for each step and ends with the verdicts and the survivors still listed:

.. code-block:: text

   prove-survivors: 11 proved, 19 undecided, 25 proved
   prove-survivors: still listed as survivors: 19

The target exits 0 when every survivor got a verdict, including undecided or
counterexample, and 1 when one got none. Each mutated module is a copy of the RTL module
with exactly the one change, in ``tests/cases/survivors/mutant*.sv``. Where a change sits
in a submodule, the copy holds renamed copies of every module down to it.

Before any verdict counts, the target checks both kinds of proof on inputs that must
fail, and stops if either passes:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Result
   * - ``broken_status_counters.sv``, ``drop_unsolicited[0]`` held at 1 at the port
     - not equal
     - not equal at ``drop_unsolicited[0]``, 5 s
   * - ``survivor11.sby``, task ``wrong_position``: the tile tied to position 0
     - assertion fails
     - ``a_own_slot`` fails at step 1, 1 s

Proofs between two modules use the equivalence checker through
``tools/prove_survivor.sh``. It synthesizes the mutated copy and proves it against its
own RTL and then against the original RTL, both from a reset held for 8 clock cycles.
Where the checker cannot serve, SBY with ABC's PDR or with smtbmc and Z3 does the proof.
The checker's own lines are in tools/survivor_proof_excerpts.rst.

Survivor 25
-----------

The drop counter's bank loads ``drop_unsolicited_sum`` whenever its gate is open. With
the enable held at 1 it also loads in cycles whose step is 0, and the sum is then the
counter itself (0xFFFF stays 0xFFFF, since bit 16 of the sum is 0). The mutant therefore
only loads the value it holds. The equivalence checker proved ``sju_status_counters``
equal to the mutated copy, with ``core_reset`` held for 8 cycles at the start and no
other assumption, in 5 s. In the block the counters are cleared by the core reset,
which lasts at least 96 cycles.

Survivor 11
-----------

The mutant is tile (1,1). Its column stop takes ``n_result_valid[1]`` as the slot that
arrives from the north, where the original takes ``own_slot ? n_result_valid[1] :
n_result_valid[0]`` and ``own_slot`` is bit 0 of the registered position. The proof
holds ``s_tile_id`` at 1. The block guarantees this from its first clock edge: the
column base ties ``s_tile_id`` of tile (1,0) to 0, and every column stop registers
``s_tile_id + 1`` onto ``n_tile_id`` ("Giresun-SJU interface", section "Tile
interface": own position in, position plus one out).

The equivalence checker took the tie but found no answer on the tile in three trial runs,
each ended by its budget after 984 s, 551 s and 450 s. Even the job that compares the
mutated copy with its own synthesized netlist found no relation between the registers,
so the search and not the mutant was the limit.

``tests/cases/survivors/survivor11.sby`` proves instead, on the whole tile with every
other input free and no reset, that ``own_slot`` is 1 and that the original
``north_own_valid`` equals ``n_result_valid[1]`` in every cycle after the first clock
edge. ABC's PDR proved both in under a second. The mutant is the original with the
driver of that one net replaced by ``n_result_valid[1]``, so from any state that the two
share after that edge they pass through the same states and drive the same outputs.

The cycles before the second clock edge are not covered, because until then the
position of tile (1,1) comes from two registers without reset (``n_tile_id`` of tile
(1,0) and its own position). In the block they fall inside the core reset, which sets
all control state of the tile, and the registers that no reset sets hold arbitrary data
in the original as well. The mutated copy ``tests/cases/survivors/mutant11_tile.sv`` was
used by the equivalence checker's trial runs. The formal proof needs no second copy,
because the mutant differs from the original in the driver of one net alone.

Survivor 19
-----------

The mutant is ``u_leaves.u_back.u_lower01`` of tile (0,0). It clears bit 34 (bit 17 of
the value) of ``high`` when the pair swaps, so it shows only in a cycle where
``mid_lower[0]`` has a higher key than ``mid_lower[1]``. Its cone is ``sju_leaf_pair``,
the leaf network with both leaves' controls.

Without assumptions the cone is not equal: the equivalence checker found the difference
at ``out_elements[83]`` (element 1, bit 34), the only point that differs with the
registers paired by name. The mutation therefore reaches no register, and the leaf
network's output differs only in cycles where the pair swaps with that bit set. Whether
the block reaches such a cycle with the chunk written is what the proof with
assumptions asks.

``tests/cases/survivors/survivor19_formal.sv`` drives the network from free inputs under
these assumptions:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Assumption
     - Why the block guarantees it
   * - The reset is held for the first three cycles
     - The core reset lasts at least 96 cycles and reaches the tile through the column
       stops
   * - ``scan_en`` is 0
     - Function is defined in mode ``func``. In shift mode the outputs carry the chains
   * - Bit 16 of every element key of a head is 0
     - The column stop inserts a 0 there (``chunk_elements``). Pads get 0x1FFFF only as
       the leaf takes the chunk
   * - The real keys of a head rise strictly
     - The specification: a chunk's elements are strictly ascending
   * - A head that does not end its stream is full
     - The specification: only the last chunk of a stream holds fewer than four real
       elements
   * - The first key of a head is above the last key taken from the same stream, unless
       that chunk ended the stream
     - The specification: a stream is strictly ascending across its chunks, which are
       requested in address order and read from the buffer slots in request order
   * - A head stays unchanged until taken, and the stream has no head in the cycle after
       a take. Pads and ``head_last`` follow from the fill as in the stream buffer
     - Proved on ``sju_stream_buffer`` (``survivor19_stream.sby``, PDR, 2 s)
   * - A job is written only while each leaf has at most one job ahead of it
     - The specification: the base gives a tile at most two jobs, and a job counts until
       its row's last word reaches the base, after both leaves have passed it
   * - ``space`` is free
     - No assumption: the queues' space only delays steps

The job table is the RTL's own. The checks are that no chunk is written while
``u_lower01`` swaps (``a_no_swap``) and that the written chunk equals the mutant's
(``a_same_chunk``, in the bounded run only). The environment is not empty: two cover
statements reached a written merge of leaf A at step 17 and of leaf B at step 19
(smtbmc and Z3, 82 s). Each clock cycle takes two steps, because the clock gates are
modelled with their latches.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Bound
     - Result
   * - ``survivor19.sby``, task ``prove``, ``a_no_swap``
     - ABC PDR
     - 840 s
     - TIMEOUT after 841 s, no counterexample
   * - ``survivor19.sby``, task ``bmc`` (trial run)
     - smtbmc, Z3
     - 600 s
     - no failure in steps 0 to 17, TIMEOUT in step 18
   * - ``survivor19_network.sby``, task ``lemma``
     - smtbmc, Z3
     - 120 s
     - proved, 1 s

The proof did not finish, so survivor 19 is undecided and stays a survivor. The bounded
run reaches only the first written merge of leaf A, which says little.

Does ``u_lower01`` swap when the streams ascend?
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Not in a step whose chunk is written, by the argument below. It can swap in other
cycles, for example on the contents that the held registers have before any row was
loaded, but nothing is written then.

A leaf writes a chunk in two kinds of step. A flush step passes its held four
(``active``) through level 3 alone. The held four are sorted, so the pair keeps its
order. A merge step passes its held four and the chunk taken through levels 1 to 3.
Both are sorted, and the held four start no higher than the chunk: the held four are
the four largest elements that the node has taken in the row. By the argument for the
node's rule in the plan (section "Merge tree"), at most three of the elements taken
exceed the first key of the chunk that it takes next, and those belong to the other
input's last chunk. So the lowest held key is at or below the chunk's first key.

Given sorted fours where the held four start no higher than the chunk, the merge's
lowest key reaches ``mid_lower[0]`` in level 2, and ``u_lower01`` compares it with a key
that is not lower. The network lemma proves this on ``sju_merge_front`` and
``sju_merge_back`` for every 49-bit input under those three conditions, together with
sorted outputs. Without the condition on the first keys the same run fails at
``a_merge_no_swap`` (a trial run), so the
condition is what carries it.

What stays unproved is the sequential step: that the held four are sorted and start no
higher than every chunk that the leaf takes, in every reachable state of the leaf
network. It rests on the plan's argument, not on a proof, and the 840 s of PDR found
neither a proof nor a counterexample.

Not checked and weak points
---------------------------

* Survivor 19 is undecided. Its counterexample at the cone's outputs is not reachable
  from the block's legal inputs by the argument above, but no proof shows that.
* The proofs of 11 and 19 rest on a model of the kit's clock gate written for the formal
  runs (``tests/cases/survivors/formal_clock_gate.sv``). Survivor 25 uses the kit's own
  Liberty cell.
* The proof of 11 does not cover the first two clock edges after power-up, which the
  block's reset covers.
* The assumptions of survivor 19 on job order and stream order come from the
  specification and were not proved on the column base or the refill logic. Its model
  applies the reset once, at the start, and no later core reset.
* The RTL's own assertions were removed from the formal models of 11 and 19, because
  they are no part of the claim and the model of 11 applies no reset. The bench checks
  them.

Survivors of the 16-tile block
------------------------------

The derivative's whole sign-off run of ``sju16_top`` (runs/sju16_first_pass.rst,
``build/signoff/sju16_top``, file ``mutants/mutants.csv``) left six survivors: 6, 20, 23
and 24 of the whole draw, and 100 and 103 of the control draw. Each one is answered here
on the smallest module that holds it. Survivors 6, 24 and 100 cannot be observed and
are proved equivalent. Survivor 20 is the released block's 19 and stays undecided.
Survivors 23 and 103 can be observed and get a bench that passes on the RTL and fails on
a mutated copy. The bench of 23 drives the whole block, because only the job sequencer
can put the two jobs that it needs on one lane. No RTL file of these modules has changed
since the released block's proofs above.

.. list-table::
   :header-rows: 1
   :widths: 7 27 16 16 10 8 16

   * - Survivor
     - Change
     - Module
     - Method
     - Verdict
     - Time
     - Command
   * - 6
     - ``n_result_valid[0]`` held at 0 in ``own_slot ? n_result_valid[1] :
       n_result_valid[0]`` (``north_own_valid``) in tile (3,2)
     - two ``sju_column_stop``, tiles (c,2) and (c,3)
     - SBY, ABC PDR
     - proved
     - under 1 s
     - ``make prove-survivors16``
   * - 20
     - ``first[34]`` held at 0 in the ``high`` output of ``u_leaves.u_back.u_lower01``
       in tile (0,0)
     - ``sju_leaf_pair``
     - SBY, ABC PDR, with the assumptions of survivor 19
     - undecided
     - 841 s
     - ``make prove-survivors16``
   * - 23
     - clock inverted at pin ``CLK`` of ``u_column_stop.u_job_gate.u_icg`` in tile (0,2)
     - ``sju_top``
     - bench ``sju16_job_lane_tb``
     - killed
     - 1 s a run
     - ``make kill-survivors16``
   * - 24
     - ``u_status_counters.u_drop_unsolicited.enable`` held at 1
     - ``sju_status_counters``
     - equivalence checker
     - proved
     - 4 s
     - ``make prove-survivors16``
   * - 100
     - ``result_insert`` inverted in ``!own_slot & result_insert`` in tile (3,3)
     - two ``sju_column_stop``, tiles (c,2) and (c,3)
     - SBY, ABC PDR
     - proved
     - under 1 s
     - ``make prove-survivors16``
   * - 103
     - ``eligible[earlier_code[1]]`` held at 0 in ``earlier_servable`` of the refill
       queue of column 2, lane 1
     - ``sju_refill_queue``
     - bench ``sju16_refill_queue_tb``
     - killed
     - under 1 s
     - ``make kill-survivors16``

All figures come from one run of each target on the working tree of commit 52dd657
(RTL unchanged since 22db511), with ``SURVIVOR16_BUILD`` set to a scratch folder.
``make prove-survivors16`` took 15 min 16 s, nearly all of it in survivor 20, and
``make kill-survivors16`` took about a second. Other work kept the machine at a load of
8 to 9 during the proofs, and ABC's own clock read 316 s when the bound of 840 s ended
the PDR run.

Running the proofs and benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You run the proofs with ``make prove-survivors16`` and the benches with ``make
kill-survivors16``. ``SURVIVOR16_BUILD`` sets the work folder (``build/survivors16`` by
default, ``build/sju16/survivors16`` with ``CONFIG=sju16``). The proofs run ``scripts/prove_survivors16.sh``, which ends like this:

.. code-block:: text

   prove-survivors16: 6 proved, 20 undecided, 24 proved, 100 proved
   prove-survivors16: still listed as survivors: 20

It exits 0 when every proof got a verdict, and 1 when one got none or a case that must
fail passed. The benches are the
simulator targets ``test-job-lane16`` and ``test-refill-queue`` (tools/sim.mk). Each
runs its bench on the RTL, where it must end in ``BENCH PASS`` with exit 0, and again
with one RTL file replaced by its mutated copy, where it must end in ``BENCH FAIL`` with
a nonzero exit. A mutant run that ends in no verdict, such as a build error, fails the
target. ``scripts/run_tests.sh`` runs ``make kill-survivors16`` as step
``kill-survivors16``.

Before any verdict counts, each kind of proof is run on an input that must fail:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Result
   * - ``broken_status_counters.sv``, ``drop_unsolicited[0]`` held at 1 at the port
     - not equal
     - not equal at ``drop_unsolicited[0]``, 4 s
   * - ``sju16_column_top.sby``, task ``open_north``: the north result inputs of tile
       (c,3) left free
     - ``a_mutant6`` fails
     - fails at step 5, under 1 s
   * - ``sju16_column_top.sby``, task ``wrong_position``: tile (c,2) held at position 1,
       so the upper stop sits at 2
     - ``a_mutant100`` fails
     - fails at step 5, under 1 s
   * - ``test-job-lane16`` with ``sju16_mutant23_column_stop.sv``
     - ``BENCH FAIL``
     - ``job B on tile (0,3), one cycle ahead of C: row 101 did not return within 500
       cycles``
   * - ``test-refill-queue`` with ``sju16_mutant103_refill_queue.sv``
     - ``BENCH FAIL``
     - 4 errors, the first ``lone choice of tile 1 stream 2 was not issued in its
       arrival cycle``

Survivors 6 and 100
~~~~~~~~~~~~~~~~~~~

Neither can be observed. Results travel south, and a tile inserts into slot ``k mod 2``
alone, so slot 0 is written only by tiles at positions 0 and 2. Tile (c,3) is the top
of its column, where the top ties the north result inputs to 0, and at position 3 it
never writes slot 0. Slot 0 therefore arrives empty at tile (c,2) in every cycle, which
is what the mutant of 6 reads. In tile (3,3) ``own_slot`` is 1, so ``!own_slot &
result_insert`` is 0 whatever the mutant of 100 does to its second term.

``tests/cases/survivors/sju16_column_top_formal.sv`` joins two column stops as the tiles
abut, the lower one held at position 2 and the north inputs of the upper one tied to 0.
Every other input is free, scan enable included, and no reset is applied. From the
third clock edge on, ``a_mutant6`` checks that ``north_own_valid`` of the lower stop
equals the mutant's value ``own_slot ? n_result_valid[1] : 0``, and ``a_mutant100``
checks that bit 0 of ``result_insert_slot`` of the upper stop equals the mutant's value
``!own_slot & !result_insert``. ABC's PDR proved both in under a second. Each mutant
differs from the original in the driver of one net alone, so no mutated copy is needed,
as for survivor 11.

The first three clock edges are not covered. In the block, tile (c,2) has position 2
from the second edge after power-up (the base ties tile (c,0) to 0, and each stop
registers its position plus one), so the proof covers the block from its fifth edge.
The earlier cycles fall inside the core reset, which clears the result valid bits and
the output queue that these nets drive.

Survivor 24
~~~~~~~~~~~

This is the released block's survivor 25: the same change in the same module, which
does not depend on the tile count. Its mutated copy ``mutant25_status_counters.sv``
therefore serves unchanged, and the equivalence checker proved it equal to
``sju_status_counters`` again in 4 s, from a reset held for 8 cycles.

Survivor 20
~~~~~~~~~~~

This is the released block's survivor 19 in the same tile (0,0), on the same unchanged
``sju_leaf_pair``. The tile does not depend on the tile count, so the argument and the
model of survivor 19 apply as they stand. The target reruns them on the current RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Bound
     - Result
   * - ``survivor19.sby``, task ``cover``
     - smtbmc, Z3
     - 240 s
     - merges of leaf A at step 17 and of leaf B at step 19, 65 s
   * - ``survivor19.sby``, task ``prove``, ``a_no_swap``
     - ABC PDR
     - 840 s
     - TIMEOUT after 841 s, no counterexample
   * - ``sju16_survivor20.sby``, task ``induction`` (trial run, not in the target)
     - smtbmc, Z3, k-induction to depth 24
     - 900 s
     - no failure in steps 0 to 18 of the base case; the induction step fails at
       ``a_no_swap``, so the property is not inductive at that depth; TIMEOUT after
       901 s

Survivor 20 stays a survivor, for the reason given for 19: the sequential step (the
held four are sorted and start no higher than every chunk that the leaf takes) rests on
the plan's argument and not on a proof. You run the trial with ``sby -f -d DIR
sju16_survivor20.sby induction`` in ``tests/cases/survivors``.

Survivor 23
~~~~~~~~~~~

This one can be observed. The job gate of a column stop opens in each cycle that has a
job at the south pins and loads ``n_job_data``, which the tile above reads. With the
clock inverted at the cell, the register loads on the falling edge in the middle of the
cycle instead of the rising edge at its end. A lone job still reaches the tile above one
cycle later, which is why no run of the bench saw a difference. When a second job
follows on the lane in the next cycle, the register takes it halfway through the cycle
in which the tile above must take the first one. Tile (0,3) then reads the second job's
position at its clock edge and never takes the first job, whose row never returns.

Two jobs reach one column's lane in consecutive cycles only when the sequencer picks the
same column twice in a row. It takes tiles in the order ``4k + c`` from the tile after
the last one chosen and prefers idle tiles, so that happens only when every tile in
between is busy. ``tests/cases/survivors/sju16_job_lane_tb.sv`` builds that case from
the block's pins:

#. With ``fetch_ready`` low on every lane, 16 jobs of one stream each go to the 16 tiles
   in turn. Those of tiles (0,2) and (0,3) are empty and finish, and the other 14 wait
   for their chunks.
#. Job A, empty, goes to (0,2), the first idle tile, and finishes.
#. Jobs B and C, both empty, are offered back to back. B goes to (0,3), the first idle
   tile after (0,2), and C in the next cycle to (0,2), because tiles (1,3) to (3,3) are
   busy and the turn wraps.
#. ``fetch_ready`` rises, and every waiting row is checked against the reference model
   of tb/sju_model_pkg.sv.

The bench fails unless B and C are taken at consecutive edges and every row returns on
the lane and with the ``source`` of the tile named above, so it cannot pass without
reaching the case. The mutated copy ``sju16_mutant23_column_stop.sv`` inverts the job
gate's clock only in the instance whose path is tile (0,2) of this bench, because a
column stop does not know its column, and it prints the path it changed. The bench
passed on the RTL and failed on the copy in the simulator and in Verilator.

It was also run by hand on the sign-off run's own mutated netlist
(``mutants/mutated.v`` with ``models.sv``, ``rtl32.sv`` and ``nets.v`` from the same
folder), built in Verilator with the options of sign-off's bench build. That build
leaves out ``rtl/top/sju_top.sv``. With it listed first, Verilator built the RTL's
``sju_top`` and dropped the mutated one with only a MODDUP warning, and every mutant
passed unseen.

.. list-table::
   :header-rows: 1

   * - ``+signoff_mutant``
     - Result
   * - 150 (none)
     - ``BENCH PASS``
   * - 23
     - ``BENCH FAIL``, ``row 101 did not return within 500 cycles``
   * - 6, 20, 24, 100, 103
     - ``BENCH PASS``

Survivor 103
~~~~~~~~~~~~

This one can be observed, but only as timing. The refill queue of lane 1 in column 2
serves tiles (2,1) and (2,3). A new choice in the second arrival position (tile (2,3)'s
while ``favor_far`` is 0, tile (2,1)'s while it is 1) never goes straight to the port
in the mutant. It waits in the queue and is issued one cycle later, still in arrival
order, so the requests of each tile keep their order and only the fetch request on
lane 5 leaves a cycle late. The interface fixes no such cycle, but the plan does
(section "Column base": a new choice goes straight to the fetch port register when
nothing older can be served).

``tests/cases/survivors/sju16_refill_queue_tb.sv`` drives ``sju_refill_queue`` with
``TILES_ON_LANE`` = 2 and marks a stream busy in the cycle after its issue, as the
fetch state does. It checks the plan's rules of the queue:

* After reset the queue holds two choices a stream, and all 16 are issued.
* A lone choice of either tile is issued in its arrival cycle when nothing older can be
  served, before and after the order of the two tiles flips.
* Choices of both tiles in one cycle are issued in alternating order.
* A newer choice goes ahead of an older one whose stream has no chunks left.

The bench leaves a free cycle after each issue, because the queue holds a tile's
choices in the cycle after one of its issues. It passed on the RTL and failed four of
its checks on ``sju16_mutant103_refill_queue.sv``, in the simulator and in Verilator.

Not checked and weak points of the 16-tile survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Survivor 20 is undecided, as 19 was.
* The sign-off count does not change. The draw and the bench in tb/ are fixed, and the
  new benches are not sign-off benches, so sign-off still lists all six.
* The mutant copy of 23 finds its instance by path in this bench alone. The run on the
  sign-off netlist was made by hand and is not part of any target.
* Survivor 103 is killed at the unit only. At the block the mutant delays some requests
  by a cycle, which no bench measures.
* The proofs of 6 and 100 rest on the formal model of the clock gate
  (``formal_clock_gate.sv``) and leave out the first clock edges after power-up, as the
  proof of 11 does.
