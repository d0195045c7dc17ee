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
